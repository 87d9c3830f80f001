# SLICE TIMING VIEWS
# One view a corner, each written in a session of its own from the routed slice.
slice_view = @mkdir -p $(BUILD)/kva_slice/logs && \
  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_BUILD=$(BUILD)/kva_slice \
  FLOW_SDC=$(FLOW_SDC_kva_slice) FLOW_VIEW_NAME=$(1) FLOW_VIEW_PROCESS=$(2) \
  $(PNR) -exit -no_init flow/timing_view.tcl > $(BUILD)/kva_slice/logs/timing_view_$(1).log 2>&1 \
  || { tail -n 30 $(BUILD)/kva_slice/logs/timing_view_$(1).log; exit 1; }

SLICE_VIEW_INPUTS := $(BUILD)/kva_slice/views/kva_slice.lef $(BUILD)/kva_slice/10_final.odb \
  $(call stamps,kva_slice,flow/timing_view.tcl $(FLOW_KIT))

$(BUILD)/kva_slice/views/kva_slice_slow.lib: $(SLICE_VIEW_INPUTS)
	$(call slice_view,slow,SS)

$(BUILD)/kva_slice/views/kva_slice_typical.lib: $(SLICE_VIEW_INPUTS)
	$(call slice_view,typical,TT)

$(BUILD)/kva_slice/views/kva_slice_fast.lib: $(SLICE_VIEW_INPUTS)
	$(call slice_view,fast,FF)

# The slice's layout goes with its views for the top.
$(BUILD)/kva_slice/views/kva_slice.gds: $(BUILD)/kva_slice/final.gds
	cp $< $@

.PHONY: views-kva_slice
views-kva_slice: $(BUILD)/kva_slice/views/kva_slice_slow.lib $(BUILD)/kva_slice/views/kva_slice_typical.lib \
  $(BUILD)/kva_slice/views/kva_slice_fast.lib $(BUILD)/kva_slice/views/kva_slice.gds

# TOP HAND-OFF VIEWS
# The top's LEF, its constraints without set_driving_cell and one timing view a corner, each in
# a session of its own from the routed and extracted top with the slices' view of that corner.
# Its netlist, SPEF and GDS are the finish stage's.
top_view = @mkdir -p $(BUILD)/kva_top/logs && \
  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_BUILD=$(BUILD)/kva_top \
  FLOW_SDC=$(FLOW_SDC_kva_top) FLOW_VIEW_NAME=$(1) FLOW_VIEW_PROCESS=$(2) \
  SLICE_LIB=$(BUILD)/kva_slice/views/kva_slice_slow.lib \
  $(PNR) -exit -no_init flow/timing_view.tcl > $(BUILD)/kva_top/logs/timing_view_$(1).log 2>&1 \
  || { tail -n 30 $(BUILD)/kva_top/logs/timing_view_$(1).log; exit 1; }

$(BUILD)/kva_top/views/kva_top.lef: $(BUILD)/kva_top/10_final.odb $(call stamps,kva_top,flow/abstract_top.tcl $(FLOW_KIT))
	$(call flow_run,kva_top,abstract_top)

TOP_VIEW_INPUTS := $(BUILD)/kva_top/views/kva_top.lef $(BUILD)/kva_top/10_final.odb \
  $(call stamps,kva_top,flow/timing_view.tcl $(FLOW_KIT))

$(BUILD)/kva_top/views/kva_top_slow.lib: $(TOP_VIEW_INPUTS) $(BUILD)/kva_slice/views/kva_slice_slow.lib
	$(call top_view,slow,SS)

$(BUILD)/kva_top/views/kva_top_typical.lib: $(TOP_VIEW_INPUTS) $(BUILD)/kva_slice/views/kva_slice_typical.lib
	$(call top_view,typical,TT)

$(BUILD)/kva_top/views/kva_top_fast.lib: $(TOP_VIEW_INPUTS) $(BUILD)/kva_slice/views/kva_slice_fast.lib
	$(call top_view,fast,FF)

.PHONY: views-kva_top
views-kva_top: $(BUILD)/kva_top/views/kva_top_slow.lib $(BUILD)/kva_top/views/kva_top_typical.lib \
  $(BUILD)/kva_top/views/kva_top_fast.lib
