# SCAN SHIFT SIMULATION
# The router writes a Verilog netlist of each level's database, and the simulator shifts
# a known stream through every chain of it with the kit's cell models and no timing. The top
# runs with the slice netlist linked under each of its eight slice blocks. A run passes when the
# simulator exits 0 and its last line is SCAN PASS. Both runs go ahead even when the first fails.

SCAN_DIR := $(BUILD)/scan_sim
SCAN_SEED ?= 1
SCAN_DB_kva_slice ?= $(BUILD)/kva_slice/6_dplace.odb
SCAN_DB_kva_top ?= $(BUILD)/kva_top/6_dplace.odb
SCAN_NETLIST_kva_slice ?= $(SCAN_DIR)/netlist/kva_slice.v
SCAN_NETLIST_kva_top ?= $(SCAN_DIR)/netlist/kva_top.v
SCAN_CHAINS_kva_slice := $(BUILD)/kva_slice/reports/chains.txt
SCAN_CHAINS_kva_top := $(BUILD)/kva_top/reports/chains.txt

SCAN_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
SCAN_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# NETLISTS
# The netlist script also writes the modules that map the low and super-low threshold cells
# onto the kit's regular threshold models.
define scan_netlist
$(SCAN_DIR)/netlist/$(1).v: $(SCAN_DB_$(1)) flow/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)/logs
	env NETLIST_DB=$(SCAN_DB_$(1)) NETLIST_DIR=$(SCAN_DIR)/netlist NETLIST_LEVEL=$(1) \
	  $(PNR) -exit -no_init flow/write_netlist.tcl > $(SCAN_DIR)/logs/write_$(1).log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/logs/write_$(1).log; exit 1; }

$(SCAN_DIR)/netlist/$(1)_vt_cells.v: $(SCAN_DIR)/netlist/$(1).v
endef
$(foreach level,kva_slice kva_top,$(eval $(call scan_netlist,$(level))))

SCAN_FILES_kva_slice := $(SCAN_CELLS) $(SCAN_DIR)/netlist/kva_slice_vt_cells.v $(SCAN_MODELS) \
  $(SCAN_NETLIST_kva_slice) tb/kva_scan_shifter.sv tb/kva_slice_scan_tb.sv
SCAN_FILES_kva_top := $(SCAN_CELLS) $(SCAN_DIR)/netlist/kva_top_vt_cells.v $(SCAN_MODELS) \
  $(SCAN_NETLIST_kva_slice) $(SCAN_NETLIST_kva_top) tb/top/kva_tap_driver.sv tb/kva_scan_shifter.sv \
  tb/kva_top_scan_tb.sv
SCAN_ARGS_kva_slice := +chains=$(SCAN_CHAINS_kva_slice)
SCAN_ARGS_kva_top := +top_chains=$(SCAN_CHAINS_kva_top) +slice_chains=$(SCAN_CHAINS_kva_slice)

# RUNS
# 1 level. Prints the level, the verdict, the time and the summary line, and on a failure the
# first chains that failed with the delay and polarity that their outputs follow.
scan_run = \
  printf '%s\n' $(SCAN_FILES_$(1)) > $(SCAN_DIR)/$(1).f; \
  start=$$(date +%s.%N); \
  $(SIM) sim -f $(SCAN_DIR)/$(1).f --top $(1)_scan_tb -nospecify --seed $(SCAN_SEED) \
    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) \
    $(SCAN_ARGS_$(1)) +seed=$(SCAN_SEED) > $(SCAN_DIR)/$(1).log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(tail -n 1 $(SCAN_DIR)/$(1).log); \
  if [ $$status -eq 0 ] && echo "$$last" | grep -q '^SCAN PASS'; then verdict=pass; else verdict=FAIL; failed=1; fi; \
  printf '%-10s %-5s %6.1f s  %s\n' $(1) $$verdict $$seconds "$$last"; \
  if [ $$verdict = FAIL ]; then \
    grep -E '^ERROR|^  the output' $(SCAN_DIR)/$(1).log | head -n 12; \
    echo "full log: $(SCAN_DIR)/$(1).log"; \
  fi

.PHONY: scan-sim
scan-sim: $(filter-out $(SCAN_CELLS),$(SCAN_FILES_kva_slice) $(SCAN_FILES_kva_top)) \
          $(SCAN_CHAINS_kva_slice) $(SCAN_CHAINS_kva_top)
	@failed=0; \
	$(call scan_run,kva_slice); \
	$(call scan_run,kva_top); \
	exit $$failed
