# TAP SIMULATION
# poppy runs the TAP bench on the routed netlists that the finish stage writes, the top with the
# routed slice netlist under each of its eight slice blocks, with the kit's cell models, the SRAM
# models and no timing. The bench reads the chain lists of the stitching, as the scan runs do. A
# run passes when poppy exits 0 and its last line is TAP PASS.

TAP_DIR ?= $(BUILD)/tap_sim
TAP_SEED ?= 1

# The wrong-code run holds bit 2 of the instruction register at 0 in a copy of the routed top
# netlist, so that 0x4 selects BYPASS and 0x5 to 0x7 select IDCODE, MODE and MBIST_CTRL. It must
# fail on the length of the register behind 0x4, so that a wrong instruction code is known to be
# caught.

TAP_BENCH := tb/top/kva_tap_driver.sv tb/kva_scan_shifter.sv tb/kva_top_tap_tb.sv
tap_files = $(SCAN_CELLS) $(SCAN_DIR)/netlist/kva_top_vt_cells.v $(SCAN_MODELS) $(SCAN_ROUTED_kva_slice) $(1) $(TAP_BENCH)
TAP_FILES := $(call tap_files,$(SCAN_ROUTED_kva_top))
TAP_WRONG_FILES := $(call tap_files,$(TAP_DIR)/wrong_code/kva_top.v)

# 1 run, 2 files. Prints the run, the verdict, the time and the bench's summary lines.
tap_run = \
  printf '%s\n' $(2) > $(TAP_DIR)/$(1).f; \
  start=$$(date +%s.%N); \
  $(SIM) sim -f $(TAP_DIR)/$(1).f --top kva_top_tap_tb -nospecify --seed $(TAP_SEED) \
    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
    +seed=$(TAP_SEED) +top_chains=$(SCAN_ROUTED_CHAINS_kva_top) +slice_chains=$(SCAN_ROUTED_CHAINS_kva_slice) \
    > $(TAP_DIR)/$(1).log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(tail -n 1 $(TAP_DIR)/$(1).log); \
  if [ $$status -eq 0 ] && [ "$$last" = "TAP PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
  printf '%-10s %-10s %-5s %6.1f s  %s\n' kva_top $(1) $$verdict $$seconds "$$last"

.PHONY: tap-sim-routed
tap-sim-routed: $(filter-out $(SCAN_CELLS),$(TAP_FILES)) $(SCAN_ROUTED_CHAINS_kva_slice) $(SCAN_ROUTED_CHAINS_kva_top)
	@mkdir -p $(TAP_DIR)/wrong_code; \
	failed=0; \
	$(call tap_run,routed,$(TAP_FILES)); \
	grep -E '^(power-up|instructions|MODE|MBIST|scan mode|rst_n|after|functional)' $(TAP_DIR)/routed.log | sed 's/^/  /'; \
	if [ $$verdict = FAIL ]; then \
	  failed=1; \
	  grep -E '^(ERROR|FATAL)' $(TAP_DIR)/routed.log | head -n 12; \
	  echo "  full log: $(TAP_DIR)/routed.log"; \
	fi; \
	awk -v cell='\u_tap.instruction[2]$$' 'index($$0, cell) && $$1 ~ /^DFF/ {found = 1} found && sub(/\.D\([^)]*\)/, ".D(1'"'"'b0)") {found = 0; tied++} {print} \
	  END {exit tied != 1}' $(SCAN_ROUTED_kva_top) > $(TAP_DIR)/wrong_code/kva_top.v \
	  || { echo "kva_top wrong code: not exactly one data input of the flop u_tap.instruction[2] in $(SCAN_ROUTED_kva_top)"; exit 1; }; \
	$(call tap_run,wrong_code,$(TAP_WRONG_FILES)); \
	if [ $$verdict = FAIL ] && grep -q -F 'instruction 0x4 (MBIST_STATUS) selects a register of 1 bits' $(TAP_DIR)/wrong_code.log; then \
	  echo "  instruction register bit 2 held at 0: code 0x4 selects a 1-bit register, and the run fails, as it must"; \
	else \
	  failed=1; \
	  echo "  instruction register bit 2 held at 0: the run did not fail on the register behind code 0x4"; \
	  echo "  full log: $(TAP_DIR)/wrong_code.log"; \
	fi; \
	exit $$failed
