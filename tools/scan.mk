# SCAN SHIFT SIMULATION
# The router writes a Verilog netlist of each level's placed database, and the simulator shifts
# a known stream through every chain of it with the kit's cell models and no timing. The routed
# netlists, which the finish stage writes, run the same way. The top runs with the slice netlist
# of the same stage linked under each of its eight slice blocks. A run passes when the simulator
# exits 0 and its last line is SCAN PASS. Every run of a target goes ahead even when one fails.

SCAN_DIR ?= $(BUILD)/scan_sim
SCAN_SEED ?= 1
SCAN_DB_kva_slice ?= $(BUILD)/kva_slice/6_dplace.odb
SCAN_DB_kva_top ?= $(BUILD)/kva_top/6_dplace.odb
SCAN_NETLIST_kva_slice ?= $(SCAN_DIR)/netlist/kva_slice.v
SCAN_NETLIST_kva_top ?= $(SCAN_DIR)/netlist/kva_top.v
SCAN_CHAINS_kva_slice ?= $(BUILD)/kva_slice/reports/chains.txt
SCAN_CHAINS_kva_top ?= $(BUILD)/kva_top/reports/chains.txt

# The routed netlists carry the chains of the same stitching, so they share its chain lists.
SCAN_ROUTED_kva_slice ?= $(BUILD)/kva_slice/final.v
SCAN_ROUTED_kva_top ?= $(BUILD)/kva_top/final.v
SCAN_ROUTED_CHAINS_kva_slice ?= $(SCAN_CHAINS_kva_slice)
SCAN_ROUTED_CHAINS_kva_top ?= $(SCAN_CHAINS_kva_top)

# The broken run ties the scan input of one flop of one chain low in a copy of the routed slice
# netlist, and must fail on that chain alone.
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_FLOP ?= 100

# The unknown run feeds the data input of one flop from a read data bit of bank 0's key SRAM in
# another copy, as the slice was wired before the SRAM wrappers' scan bypass. The SRAM is not
# enabled in scan mode, so its output stays unknown, and the capture check must fail on that flop
# alone while every chain still shifts.
SCAN_UNKNOWN_CHAIN ?= 9
SCAN_UNKNOWN_FLOP ?= 300
SCAN_UNKNOWN_RAM ?= u_banks.g_bank[0].u_key.u_ram

SCAN_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
SCAN_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# NETLISTS
# The netlist script also writes the modules that map the low and super-low threshold cells
# onto the kit's regular threshold models. They depend on the kit alone, so the routed runs
# read them too.
define scan_netlist
$(SCAN_DIR)/netlist/$(1).v: $(SCAN_DB_$(1)) flow/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)/logs
	env NETLIST_DB=$(SCAN_DB_$(1)) NETLIST_DIR=$(SCAN_DIR)/netlist NETLIST_LEVEL=$(1) \
	  $(PNR) -exit -no_init flow/write_netlist.tcl > $(SCAN_DIR)/logs/write_$(1).log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/logs/write_$(1).log; exit 1; }

$(SCAN_DIR)/netlist/$(1)_vt_cells.v: $(SCAN_DIR)/netlist/$(1).v
endef
$(foreach level,kva_slice kva_top,$(eval $(call scan_netlist,$(level))))

SCAN_BENCH_kva_slice := tb/kva_scan_shifter.sv tb/kva_slice_scan_tb.sv
SCAN_BENCH_kva_top := tb/top/kva_tap_driver.sv tb/kva_scan_shifter.sv tb/kva_top_scan_tb.sv

# 1 level, 2 netlists
scan_files = $(SCAN_CELLS) $(SCAN_DIR)/netlist/$(1)_vt_cells.v $(SCAN_MODELS) $(2) $(SCAN_BENCH_$(1))
SCAN_FILES_kva_slice := $(call scan_files,kva_slice,$(SCAN_NETLIST_kva_slice))
SCAN_FILES_kva_top := $(call scan_files,kva_top,$(SCAN_NETLIST_kva_slice) $(SCAN_NETLIST_kva_top))
SCAN_ROUTED_FILES_kva_slice := $(call scan_files,kva_slice,$(SCAN_ROUTED_kva_slice))
SCAN_ROUTED_FILES_kva_top := $(call scan_files,kva_top,$(SCAN_ROUTED_kva_slice) $(SCAN_ROUTED_kva_top))
SCAN_BROKEN_FILES := $(call scan_files,kva_slice,$(SCAN_DIR)/broken/kva_slice.v)
SCAN_UNKNOWN_FILES := $(call scan_files,kva_slice,$(SCAN_DIR)/unknown/kva_slice.v)

# 1 slice chain list, 2 top chain list
scan_args_kva_slice = +chains=$(1)
scan_args_kva_top = +top_chains=$(2) +slice_chains=$(1)

# RUNS
# 1 level, 2 run, 3 files, 4 plusargs. Prints the level, the run, the verdict, the time and the
# summary line, and on a failure the first chains that failed with the delay and polarity that
# their outputs follow.
scan_run = \
  printf '%s\n' $(3) > $(SCAN_DIR)/$(1)_$(2).f; \
  start=$$(date +%s.%N); \
  $(SIM) sim -f $(SCAN_DIR)/$(1)_$(2).f --top $(1)_scan_tb -nospecify --seed $(SCAN_SEED) \
    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
    $(4) +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1)_$(2).log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(tail -n 1 $(SCAN_DIR)/$(1)_$(2).log); \
  if [ $$status -eq 0 ] && echo "$$last" | grep -q '^SCAN PASS'; then verdict=pass; else verdict=FAIL; fi; \
  printf '%-10s %-7s %-5s %6.1f s  %s\n' $(1) $(2) $$verdict $$seconds "$$last"

scan_report = \
  if [ $$verdict = FAIL ]; then \
    failed=1; \
    grep -E '^ERROR|^  the output' $(SCAN_DIR)/$(1)_$(2).log | head -n 12; \
    echo "full log: $(SCAN_DIR)/$(1)_$(2).log"; \
  fi

.PHONY: scan-sim scan-sim-routed
scan-sim: $(filter-out $(SCAN_CELLS),$(SCAN_FILES_kva_slice) $(SCAN_FILES_kva_top)) \
          $(SCAN_CHAINS_kva_slice) $(SCAN_CHAINS_kva_top)
	@mkdir -p $(SCAN_DIR); \
	failed=0; \
	$(call scan_run,kva_slice,placed,$(SCAN_FILES_kva_slice),$(call scan_args_kva_slice,$(SCAN_CHAINS_kva_slice))); \
	$(call scan_report,kva_slice,placed); \
	$(call scan_run,kva_top,placed,$(SCAN_FILES_kva_top),$(call scan_args_kva_top,$(SCAN_CHAINS_kva_slice),$(SCAN_CHAINS_kva_top))); \
	$(call scan_report,kva_top,placed); \
	exit $$failed

# 1 chain, 2 place on it, 3 chain list. The name of the flop as the chain list writes it.
scan_listed_flop = awk -v chain=$(1) -v place=$(2) \
  '/^chain / {count = 0; on = ($$2 == chain); next} on && $$1 !~ /^scan_lockup_/ && ++count == place {print $$1; exit}' $(3)

# Both routed runs go through the shift and the captures. The broken run must fail on the broken
# chain and on no other, and the unknown run on the capture of its flop alone, so that the shift
# and the capture check on the routed netlists are known to be able to fail.
scan-sim-routed: $(filter-out $(SCAN_CELLS),$(SCAN_ROUTED_FILES_kva_slice) $(SCAN_ROUTED_FILES_kva_top)) \
                 $(SCAN_ROUTED_CHAINS_kva_slice) $(SCAN_ROUTED_CHAINS_kva_top)
	@mkdir -p $(SCAN_DIR)/broken $(SCAN_DIR)/unknown; \
	failed=0; \
	$(call scan_run,kva_slice,routed,$(SCAN_ROUTED_FILES_kva_slice),$(call scan_args_kva_slice,$(SCAN_ROUTED_CHAINS_kva_slice))); \
	$(call scan_report,kva_slice,routed); \
	$(call scan_run,kva_top,routed,$(SCAN_ROUTED_FILES_kva_top),$(call scan_args_kva_top,$(SCAN_ROUTED_CHAINS_kva_slice),$(SCAN_ROUTED_CHAINS_kva_top))); \
	$(call scan_report,kva_top,routed); \
	flop=$$(awk -v chain=$(SCAN_BREAK_CHAIN) -v place=$(SCAN_BREAK_FLOP) \
	  '/^chain / {count = 0; on = ($$2 == chain); next} on && $$1 !~ /^scan_lockup_/ && ++count == place {gsub(/\\/, "", $$1); print $$1; exit}' \
	  $(SCAN_ROUTED_CHAINS_kva_slice)); \
	awk -v cell="\\$$flop " 'index($$0, cell) {found = 1} found && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") {found = 0; tied++} {print} \
	  END {exit tied != 1}' $(SCAN_ROUTED_kva_slice) > $(SCAN_DIR)/broken/kva_slice.v \
	  || { echo "kva_slice broken: no scan input of $$flop in $(SCAN_ROUTED_kva_slice)"; exit 1; }; \
	$(call scan_run,kva_slice,broken,$(SCAN_BROKEN_FILES),$(call scan_args_kva_slice,$(SCAN_ROUTED_CHAINS_kva_slice))); \
	wrong=$$(grep -c -E '^ERROR.*chain scan_in\[' $(SCAN_DIR)/kva_slice_broken.log); \
	if [ $$verdict = FAIL ] && [ "$$wrong" = 1 ] && grep -q -E '^ERROR.*chain scan_in\[$(SCAN_BREAK_CHAIN)\]' $(SCAN_DIR)/kva_slice_broken.log; then \
	  echo "  scan input of $$flop tied low: chain scan_in[$(SCAN_BREAK_CHAIN)] fails alone, as it must"; \
	else \
	  failed=1; \
	  echo "  scan input of $$flop tied low: $$wrong chains failed, where only scan_in[$(SCAN_BREAK_CHAIN)] must"; \
	  echo "full log: $(SCAN_DIR)/kva_slice_broken.log"; \
	fi; \
	listed=$$($(call scan_listed_flop,$(SCAN_UNKNOWN_CHAIN),$(SCAN_UNKNOWN_FLOP),$(SCAN_ROUTED_CHAINS_kva_slice))); \
	flop=$$(printf '%s' "$$listed" | tr -d '\\'); \
	ram=$$(awk -v cell='\$(SCAN_UNKNOWN_RAM) ' 'index($$0, cell) && match($$0, /\.rd_out\(\{[^,]*/) {print substr($$0, RSTART + 9, RLENGTH - 9); exit}' \
	  $(SCAN_ROUTED_kva_slice)); \
	[ -n "$$listed" ] && [ -n "$$ram" ] && \
	awk -v cell="\\$$flop " -v net="$$ram" 'index($$0, cell) {found = 1} found && sub(/\.D\([^)]*\)/, ".D(" net ")") {found = 0; fed++} {print} \
	  END {exit fed != 1}' $(SCAN_ROUTED_kva_slice) > $(SCAN_DIR)/unknown/kva_slice.v \
	  || { echo "kva_slice unknown: no data input of $$flop or no read data of $(SCAN_UNKNOWN_RAM) in $(SCAN_ROUTED_kva_slice)"; exit 1; }; \
	$(call scan_run,kva_slice,unknown,$(SCAN_UNKNOWN_FILES),$(call scan_args_kva_slice,$(SCAN_ROUTED_CHAINS_kva_slice))); \
	named=$$(grep -c 'captured an unknown: ' $(SCAN_DIR)/kva_slice_unknown.log); \
	ours=$$(grep -c -F "captured an unknown: $$listed" $(SCAN_DIR)/kva_slice_unknown.log); \
	wrong=$$(grep -c -E '^ERROR.*chain scan_in\[' $(SCAN_DIR)/kva_slice_unknown.log); \
	if [ $$verdict = FAIL ] && [ "$$ours" -ge 1 ] && [ "$$ours" = "$$named" ] && [ "$$wrong" = 0 ]; then \
	  echo "  data input of $$flop fed by $(SCAN_UNKNOWN_RAM) read data $$ram: its capture alone is unknown, as it must be"; \
	else \
	  failed=1; \
	  echo "  data input of $$flop fed by $(SCAN_UNKNOWN_RAM) read data $$ram: $$ours of $$named unknown captures name it, $$wrong chains failed the shift, where it alone must fail"; \
	  echo "full log: $(SCAN_DIR)/kva_slice_unknown.log"; \
	fi; \
	exit $$failed
