# STATIC IR DROP AND GLOBAL ROUTE
define analysis_level
$(BUILD)/$(1)/reports/ir_$(2).rpt: $(BUILD)/$(1)/6_dplace.odb $(call stamps,$(1),flow/ir_$(2).tcl $(FLOW_KIT)) $(3)
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call flow_run,$(1),ir_$(2))

$(BUILD)/$(1)/reports/groute_$(2).rpt: $(BUILD)/$(1)/6_dplace.odb $(call stamps,$(1),flow/groute_$(2).tcl flow/groute_use.tcl $(FLOW_KIT))
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call flow_run,$(1),groute_$(2))

$(BUILD)/$(1)/reports/groute.def: $(BUILD)/$(1)/reports/groute_$(2).rpt

# The router draws no picture, so the open tool routes the DEF again and draws its heat map.
$(BUILD)/$(1)/reports/groute_congestion.png: $(BUILD)/$(1)/reports/groute.def flow/groute_picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$$< FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_RESOLUTION=$(4) $(FLOW_SETTINGS_$(1)) \
	  $(OPENROAD) -exit -no_init -no_splash flow/groute_picture.tcl > $(BUILD)/$(1)/logs/groute_picture.log 2>&1

.PHONY: ir-$(1) groute-$(1)
ir-$(1): $(BUILD)/$(1)/reports/ir_$(2).rpt
groute-$(1): $(BUILD)/$(1)/reports/groute_$(2).rpt $(BUILD)/$(1)/reports/groute_congestion.png
endef

# The top takes the slices' workload power from the slice's own IR run.
$(eval $(call analysis_level,kva_slice,slice,,0.12))
$(eval $(call analysis_level,kva_top,top,$(BUILD)/kva_slice/reports/ir_slice.rpt,0.6))

.PHONY: ir groute
ir: ir-kva_slice ir-kva_top
groute: groute-kva_slice groute-kva_top
