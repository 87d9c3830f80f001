# MEMORY TEST SIMULATION
# laypnr writes each level's netlist from its database and poppy runs it with the kit's cell
# models, the SRAM models and no timing. The top runs with the slice netlist linked under each
# of its eight slice blocks.

BIST_DIR := $(BUILD)/bist_sim
BIST_SEED ?= 1
BIST_DB_kva_slice ?= $(BUILD)/kva_slice/10_final.odb
BIST_DB_kva_top ?= $(BUILD)/kva_top/10_final.odb

# The fault run holds bit 0 of word 77 at 1 in the value SRAM of bank 2, in slice 6 at the top.
BIST_FAULT_MEMORY ?= 5
BIST_FAULT_INDEX ?= 77
BIST_FAULT_SLICE ?= 6
BIST_FAULT_kva_slice := +ram_fault=$(BIST_FAULT_MEMORY) +ram_fault_index=$(BIST_FAULT_INDEX)
BIST_FAULT_kva_top := $(BIST_FAULT_kva_slice) +fault_slice=$(BIST_FAULT_SLICE)

BIST_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
BIST_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# NETLISTS
# Each database gets a folder of its own, named after it, so that a netlist always comes from
# the database named. Fill and decap cells carry no signal and have no model at the low
# thresholds, so they are dropped from the routed netlist.
bist_folder = $(BIST_DIR)/$(1)/$(basename $(notdir $(BIST_DB_$(1))))
BIST_NETLIST_kva_slice := $(call bist_folder,kva_slice)/kva_slice.v
BIST_NETLIST_kva_top := $(call bist_folder,kva_top)/kva_top.v

define bist_netlist
$(BIST_NETLIST_$(1)): $(BIST_DB_$(1)) flow/write_netlist.tcl
	@mkdir -p $(call bist_folder,$(1))/written
	env NETLIST_DB=$(BIST_DB_$(1)) NETLIST_DIR=$(call bist_folder,$(1))/written NETLIST_LEVEL=$(1) \
	  $(PNR) -exit -no_init flow/write_netlist.tcl > $(call bist_folder,$(1))/write.log 2>&1 \
	  || { tail -n 20 $(call bist_folder,$(1))/write.log; exit 1; }
	cp $(call bist_folder,$(1))/written/$(1)_vt_cells.v $(call bist_folder,$(1))/$(1)_vt_cells.v
	grep -vE '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$$$' $(call bist_folder,$(1))/written/$(1).v > $$@

$(call bist_folder,$(1))/$(1)_vt_cells.v: $(BIST_NETLIST_$(1))
endef
$(foreach level,kva_slice kva_top,$(eval $(call bist_netlist,$(level))))

BIST_FILES_kva_slice := $(BIST_CELLS) $(call bist_folder,kva_slice)/kva_slice_vt_cells.v $(BIST_MODELS) \
  $(BIST_NETLIST_kva_slice) tb/kva_slice_bist_tb.sv
BIST_FILES_kva_top := $(BIST_CELLS) $(call bist_folder,kva_top)/kva_top_vt_cells.v $(BIST_MODELS) \
  $(BIST_NETLIST_kva_slice) $(BIST_NETLIST_kva_top) tb/top/kva_tap_driver.sv tb/kva_top_bist_tb.sv

# RUNS
# 1 level, 2 case (pass or fault), 3 plusargs. A run passes when poppy exits 0 and its last line
# is BIST PASS, and the fault run must also have found the stuck bit, so that a fault that was
# never injected cannot pass. Each target runs both cases even when the first fails.
bist_run = \
  printf '%s\n' $(BIST_FILES_$(1)) > $(BIST_DIR)/$(1)/files.f; \
  start=$$(date +%s.%N); \
  $(SIM) sim -f $(BIST_DIR)/$(1)/files.f --top $(1)_bist_tb -nospecify --seed $(BIST_SEED) \
    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(3) > $(BIST_DIR)/$(1)/$(2).log 2>&1; \
  status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(tail -n 1 $(BIST_DIR)/$(1)/$(2).log); \
  verdict=FAIL; \
  if [ $$status -eq 0 ] && [ "$$last" = "BIST PASS" ]; then \
    if [ $(2) = pass ] || grep -q '^stuck bit found' $(BIST_DIR)/$(1)/$(2).log; then verdict=pass; fi; \
  fi; \
  [ $$verdict = pass ] || failed=1; \
  printf '%-10s %-5s %-5s %6.1f s\n' $(1) $(2) $$verdict $$seconds; \
  grep -E '^(memory test|stuck bit|cycles)' $(BIST_DIR)/$(1)/$(2).log | sed 's/^/  /'; \
  if [ $$verdict = FAIL ]; then \
    grep -E '^(ERROR|FATAL)' $(BIST_DIR)/$(1)/$(2).log | head -n 12; \
    echo "  last line: $$last"; \
    echo "  full log: $(BIST_DIR)/$(1)/$(2).log"; \
  fi

.PHONY: bist-sim bist-sim-kva_slice bist-sim-kva_top
define bist_target
bist-sim-$(1): $(filter-out $(BIST_CELLS),$(BIST_FILES_$(1)))
	@failed=0; \
	$$(call bist_run,$(1),pass,); \
	$$(call bist_run,$(1),fault,$(BIST_FAULT_$(1))); \
	exit $$$$failed
endef
$(foreach level,kva_slice kva_top,$(eval $(call bist_target,$(level))))

bist-sim: bist-sim-kva_slice bist-sim-kva_top
