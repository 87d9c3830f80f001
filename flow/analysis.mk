# STATIC IR DROP
# Each level is analysed on its routed database with the activity of its bench's workload run
# on that database's netlist. The top takes each slice's power and own drop from the slice's
# run, since the drops of the two levels add up.
IR_DIR ?= $(BUILD)/ir
IR_DB_kva_slice ?= $(BUILD)/kva_slice/10_final.odb
IR_DB_kva_top ?= $(BUILD)/kva_top/10_final.odb
IR_SLICE_VIEWS ?= $(BUILD)/kva_slice/views
ACTIVITY_DIR ?= $(BUILD)/activity
IR_VIEWS_kva_top = SLICE_LEF=$(IR_SLICE_VIEWS)/kva_slice.lef SLICE_LIB=$(IR_SLICE_VIEWS)/kva_slice_slow.lib

# The report is kept when a share is missed, so that the top can be analysed whatever the
# slice's figure. A report line that ends in MISS fails the level's target unless
# signoff/pending lists the level's own key (LEVEL_ir).
define ir_level
$(IR_DIR)/$(1)/ir_$(2).rpt: $(IR_DB_$(1)) $(ACTIVITY_DIR)/$(1)/workload.saif \
  $(call stamps,$(1),flow/ir_$(2).tcl flow/activity.tcl $(FLOW_KIT)) $(3)
	@mkdir -p $(IR_DIR)/$(1)
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC_$(1)) $(FLOW_SETTINGS_$(1)) \
	  $(IR_VIEWS_$(1)) IR_DB=$(IR_DB_$(1)) IR_ACTIVITY=$(ACTIVITY_DIR)/$(1)/workload.saif IR_REPORTS=$(IR_DIR)/$(1) \
	  IR_SLICE_REPORT=$(IR_DIR)/kva_slice/ir_slice.rpt \
	  $(PNR) -exit -no_init flow/ir_$(2).tcl > $(IR_DIR)/$(1)/ir_$(2).log 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(IR_DIR)/$(1)/ir_$(2).log | head -n 5; rm -f $$@; exit 1; }

.PHONY: ir-$(1)
ir-$(1): $(IR_DIR)/$(1)/ir_$(2).rpt
	@cat $$<
	@if grep -q 'MISS$$$$' $$<; then \
	  grep -q '^$(1)_ir ' signoff/pending || { echo "$(1): a share of the IR drop is missed and signoff/pending does not list it"; exit 1; }; \
	  echo "$(1): listed in signoff/pending"; \
	fi
endef

$(eval $(call ir_level,kva_slice,slice,))
$(eval $(call ir_level,kva_top,top,$(IR_DIR)/kva_slice/ir_slice.rpt))

# GLOBAL ROUTE
define groute_level
$(BUILD)/$(1)/reports/groute_$(2).rpt: $(BUILD)/$(1)/6_dplace.odb $(call stamps,$(1),flow/groute_$(2).tcl flow/groute_use.tcl $(FLOW_KIT))
	@mkdir -p $(BUILD)/$(1)/reports
	$$(call flow_run,$(1),groute_$(2))

$(BUILD)/$(1)/reports/groute.def: $(BUILD)/$(1)/reports/groute_$(2).rpt

# The router draws no picture, so the open tool routes the DEF again and draws its heat map.
$(BUILD)/$(1)/reports/groute_congestion.png: $(BUILD)/$(1)/reports/groute.def flow/groute_picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_DEF=$$< FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_RESOLUTION=$(3) $(FLOW_SETTINGS_$(1)) \
	  $(OPENROAD) -exit -no_init -no_splash flow/groute_picture.tcl > $(BUILD)/$(1)/logs/groute_picture.log 2>&1

.PHONY: groute-$(1)
groute-$(1): $(BUILD)/$(1)/reports/groute_$(2).rpt $(BUILD)/$(1)/reports/groute_congestion.png
endef

$(eval $(call groute_level,kva_slice,slice,0.12))
$(eval $(call groute_level,kva_top,top,0.6))

.PHONY: ir groute
ir: ir-kva_slice ir-kva_top
groute: groute-kva_slice groute-kva_top
