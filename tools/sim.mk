# FOUR-STATE RESET CHECK
# Both levels run from X with the kit's cell models and the SRAM models. A run passes when poppy
# exits 0 and its last line is BENCH PASS. Both runs go ahead even when the first fails.

XCHECK_DIR := $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
XCHECK_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

$(XCHECK_DIR)/kva_top_xcheck.f: $(TOP_RTL) design.json tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) $(XCHECK_CELLS) $(XCHECK_MODELS) tb/kva_top_xcheck_tb.sv > $@

$(XCHECK_DIR)/kva_slice_xcheck.f: $(SLICE_RTL) designs/kva_slice.json tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_RTL) $(XCHECK_CELLS) $(XCHECK_MODELS) tb/kva_slice_xcheck_tb.sv > $@

.PHONY: xcheck
xcheck: $(XCHECK_DIR)/kva_slice_xcheck.f $(XCHECK_DIR)/kva_top_xcheck.f tb/kva_slice_xcheck_tb.sv tb/kva_top_xcheck_tb.sv
	@failed=0; \
	for level in kva_slice kva_top; do \
	  start=$$(date +%s.%N); \
	  $(SIM) sim -f $(XCHECK_DIR)/$${level}_xcheck.f --top $${level}_xcheck_tb --seed $(XCHECK_SEED) \
	    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) > $(XCHECK_DIR)/$$level.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_DIR)/$$level.log)" = "BENCH PASS" ]; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; \
	    failed=1; \
	  fi; \
	  printf '%-10s %-5s %6.1f s\n' $$level $$verdict $$seconds; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -i 'error' $(XCHECK_DIR)/$$level.log; fi; \
	done; \
	exit $$failed
