# WORKLOAD ACTIVITY
# laypnr writes the netlist of each level's routed database, and poppy runs the bench's workload
# on it with the kit's cell models and no timing, writing the design's switching activity as
# SAIF for the IR analysis (flow/analysis.mk). The top runs with the slice's RTL under its eight
# slice blocks: each slice counts at the power of its own run there, so only the top's cells
# need their activity, and the RTL is proven equal to the slice's routed netlist.

ACTIVITY_SEED ?= 1
ACTIVITY_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
ACTIVITY_BENCH_kva_top := $(call description_field,design.json,d["bench"]["files"])
ACTIVITY_BENCH_kva_slice := $(call description_field,designs/kva_slice.json,d["bench"]["files"])
ACTIVITY_SIM := $(SIM) sim --seed $(ACTIVITY_SEED) --timescale 1ns/1ps --threads $(TOOL_THREADS) \
  --build-threads $(TOOL_THREADS)

# NETLISTS
# Fill and decap cells carry no signal and have no model at the low thresholds, so they are
# dropped from the routed netlist.
define activity_netlist
$(ACTIVITY_DIR)/$(1)/netlist/$(1).v: $(IR_DB_$(1)) flow/write_netlist.tcl
	@mkdir -p $(ACTIVITY_DIR)/$(1)/netlist/written
	env NETLIST_DB=$(IR_DB_$(1)) NETLIST_DIR=$(ACTIVITY_DIR)/$(1)/netlist/written NETLIST_LEVEL=$(1) \
	  $(PNR) -exit -no_init flow/write_netlist.tcl > $(ACTIVITY_DIR)/$(1)/netlist/write.log 2>&1 \
	  || { tail -n 20 $(ACTIVITY_DIR)/$(1)/netlist/write.log; exit 1; }
	cp $(ACTIVITY_DIR)/$(1)/netlist/written/$(1)_vt_cells.v $(ACTIVITY_DIR)/$(1)/netlist/$(1)_vt_cells.v
	grep -vE '^ *(FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$$$' $(ACTIVITY_DIR)/$(1)/netlist/written/$(1).v > $$@

$(ACTIVITY_DIR)/$(1)/netlist/$(1)_vt_cells.v: $(ACTIVITY_DIR)/$(1)/netlist/$(1).v
endef
$(foreach level,kva_slice kva_top,$(eval $(call activity_netlist,$(level))))

ACTIVITY_FILES_kva_slice := $(ACTIVITY_CELLS) $(ACTIVITY_DIR)/kva_slice/netlist/kva_slice_vt_cells.v \
  $(ACTIVITY_DIR)/kva_slice/netlist/kva_slice.v $(ACTIVITY_BENCH_kva_slice)
ACTIVITY_FILES_kva_top := $(ACTIVITY_CELLS) $(ACTIVITY_DIR)/kva_top/netlist/kva_top_vt_cells.v $(SLICE_RTL) \
  $(ACTIVITY_DIR)/kva_top/netlist/kva_top.v $(ACTIVITY_BENCH_kva_top)

# RUN CHECKS
# 1 log. A run fails on an error line or a failing bench.
activity_errors = ! grep -E '^(ERROR|FATAL)|BENCH FAIL|Assertion failed' $(1) | head -n 12 | grep .

# SLICE
# The whole workload run of the slice bench, as the sign-off takes it for the slice's power.
$(ACTIVITY_DIR)/kva_slice/workload.saif: $(filter-out $(ACTIVITY_CELLS),$(ACTIVITY_FILES_kva_slice)) designs/kva_slice.json
	@printf '%s\n' $(ACTIVITY_FILES_kva_slice) > $(ACTIVITY_DIR)/kva_slice/files.f
	@$(ACTIVITY_SIM) -f $(ACTIVITY_DIR)/kva_slice/files.f --top $(SLICE_SIM_BENCH) -nospecify \
	  +test=workload +period_ns=$(SLICE_SIM_PERIOD) --activity $@.new --activity-scope $(SLICE_SIM_BENCH).dut \
	  --status $(ACTIVITY_DIR)/kva_slice/status.txt --status-ended > $(ACTIVITY_DIR)/kva_slice/workload.log 2>&1; \
	  status=$$?; \
	  $(call activity_errors,$(ACTIVITY_DIR)/kva_slice/workload.log) || exit 1; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/kva_slice/workload.log; then \
	    echo "kva_slice: the workload run did not pass, see $(ACTIVITY_DIR)/kva_slice/workload.log"; exit 1; \
	  fi
	@mv $@.new $@
	@echo "kva_slice: activity of the whole workload run in $@"

# TOP
# The window of the workload, where every pipe sends at full rate, comes from a run on the RTL.
# The netlist run then writes the activity from the window's start and is stopped at its end,
# which poppy counts in picoseconds (the bench's precision). The netlist must reach the window
# at the same time as the RTL. The window's end is a whole ns and the run stops at its last
# clock edge before it, which poppy's status gives, so the run must stop within one period of
# the end and the activity must span the window up to that edge.
$(ACTIVITY_DIR)/kva_top/window.log: $(TOP_RTL) $(ACTIVITY_BENCH_kva_top) design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(ACTIVITY_CELLS) $(TOP_RTL) $(ACTIVITY_BENCH_kva_top) > $(ACTIVITY_DIR)/kva_top/rtl.f
	@$(ACTIVITY_SIM) -f $(ACTIVITY_DIR)/kva_top/rtl.f --top $(TOP_SIM_BENCH) \
	  +test=workload +period_ns=$(TOP_SIM_PERIOD) > $@.new 2>&1; \
	  status=$$?; \
	  $(call activity_errors,$@.new) || exit 1; \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $@.new || ! grep -q '^FIGURE workload_end_ns' $@.new; then \
	    echo "kva_top: the workload run on the RTL did not pass, see $@.new"; exit 1; \
	  fi
	@mv $@.new $@

$(ACTIVITY_DIR)/kva_top/workload.saif: $(ACTIVITY_DIR)/kva_top/window.log \
  $(filter-out $(ACTIVITY_CELLS),$(ACTIVITY_FILES_kva_top)) design.json
	@printf '%s\n' $(ACTIVITY_FILES_kva_top) > $(ACTIVITY_DIR)/kva_top/files.f
	@start=$$(awk '/^FIGURE workload_start_ns/ {print $$3}' $<); \
	  end=$$(awk '/^FIGURE workload_end_ns/ {print $$3}' $<); \
	  $(ACTIVITY_SIM) -f $(ACTIVITY_DIR)/kva_top/files.f --top $(TOP_SIM_BENCH) -nospecify \
	    +test=workload +period_ns=$(TOP_SIM_PERIOD) --activity $@.new --activity-scope $(TOP_SIM_BENCH).dut \
	    --activity-from $$((start * 1000)) -timeout $$((end * 1000)) \
	    --status $(ACTIVITY_DIR)/kva_top/status.txt --status-ended > $(ACTIVITY_DIR)/kva_top/workload.log 2>&1; \
	  $(call activity_errors,$(ACTIVITY_DIR)/kva_top/workload.log) || exit 1; \
	  stop=$$(awk '/^timeout / {print $$2}' $(ACTIVITY_DIR)/kva_top/status.txt); \
	  if [ -z "$$stop" ] || ! awk -v stop=$$stop -v end=$$((end * 1000)) -v period=$(TOP_SIM_PERIOD) \
	    'BEGIN {exit !(stop <= end && stop > end - period * 1000)}'; then \
	    echo "kva_top: the netlist run did not reach the window's end at $$end ns, see $(ACTIVITY_DIR)/kva_top/workload.log"; exit 1; \
	  fi; \
	  if ! grep -qx "FIGURE workload_start_ns $$start" $(ACTIVITY_DIR)/kva_top/workload.log; then \
	    echo "kva_top: the netlist run did not start the window at $$start ns as the RTL did"; exit 1; \
	  fi; \
	  if ! grep -qx "(DURATION $$((stop - start * 1000)))" $@.new; then \
	    echo "kva_top: the activity does not span the window from $$start to $$end ns"; exit 1; \
	  fi; \
	  echo "kva_top: activity of the workload window from $$start to $$end ns in $@"
	@mv $@.new $@

.PHONY: activity activity-kva_slice activity-kva_top
activity-kva_slice: $(ACTIVITY_DIR)/kva_slice/workload.saif
activity-kva_top: $(ACTIVITY_DIR)/kva_top/workload.saif
activity: activity-kva_slice activity-kva_top
