PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
OPENROAD ?= openroad

# SETTINGS BY LEVEL
# Cell growth from the synthesized netlist to the routed slice (tree, repair and taps) sizes
# the slice outline for 63% routed utilization.
FLOW_SETTINGS_kva_slice := FLOW_CELL_GROWTH=0.18 FLOW_ROUTING_LAYERS=M2-M6 FLOW_PLACE_DENSITY=0.68 \
  FLOW_CHAINS=16 FLOW_CHAIN_FIRST=0 FLOW_LOCKUP_AT_END=1 \
  FLOW_CLOCK_LAYERS=M4-M6 FLOW_LAYER_ADJUSTMENT=0.25 FLOW_MODES=func,mbist,shift
FLOW_SETTINGS_kva_top := FLOW_ROUTING_LAYERS=M2-M7 FLOW_PLACE_DENSITY=0.40 \
  FLOW_CHAINS=8 FLOW_CHAIN_FIRST=128 FLOW_LOCKUP_AT_END=0 \
  FLOW_CLOCK_LAYERS=M6-M7 FLOW_LAYER_ADJUSTMENT=0.1 FLOW_MODES=func,mbist,tap,shift FLOW_ROUTER_ROUNDS=12 \
  FLOW_GROUTE_HOLD=0 FLOW_ROUTER_SPREAD=1 FLOW_ROUTER_PASSES=4 FLOW_ECO_ROUNDS=8 \
  FLOW_ECO_HOLD_AIM=10 FLOW_ECO_PORT_SETUP_MARGIN=0 FLOW_ECO_PORT_INPUT_HOLD_MARGIN=13 FLOW_ECO_PORT_HOLD_MARGIN=30 FLOW_ECO_SLEW_LIMIT=186 \
  FLOW_SLEW_AIM=186 FLOW_AREA_PER_PERIOD=20 FLOW_NOISE_REPAIR=0 \
  SLICE_LEF=$(BUILD)/kva_slice/views/kva_slice.lef SLICE_LIB=$(BUILD)/kva_slice/views/kva_slice_slow.lib

FLOW_SDC_kva_slice := constraints/kva_slice_func.sdc
FLOW_SDC_kva_top := constraints/kva_top_func.sdc
FLOW_KIT := flow/kit.tcl flow/lef.tcl

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, not its time: each input
# has a checksum under stamps/, rewritten only when it differs.
stamp = $(BUILD)/$(1)/stamps/$(2).md5
stamps = $(foreach file,$(2),$(call stamp,$(1),$(file)))

$(BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@src=$$(echo $* | sed 's|^[^/]*/stamps/||'); \
	  md5sum $$src > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

.PHONY: FORCE
FORCE:

# The router reads the stage script with the level's settings in its environment.
flow_run = @mkdir -p $(BUILD)/$(1)/logs && \
  env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_BUILD=$(BUILD)/$(1) \
  FLOW_NETLIST=$(BUILD)/$(1)/synth.v FLOW_SDC=$(FLOW_SDC_$(1)) $(FLOW_SETTINGS_$(1)) \
  $(PNR) -exit -no_init flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }

# STAGES
define flow_level
$(BUILD)/$(1)/stamps/$(BUILD)/$(1)/synth.v.md5: $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/1_floorplan.odb: $(call stamps,$(1),$(BUILD)/$(1)/synth.v constraints/$(1)_func.sdc constraints/$(1)_common.sdc flow/floorplan_$(2).tcl $(FLOW_KIT)) $(3)
	$$(call flow_run,$(1),floorplan_$(2))

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/1_floorplan.odb $(call stamps,$(1),flow/pdn_$(2).tcl $(FLOW_KIT))
	$$(call flow_run,$(1),pdn_$(2))

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_pdn.odb $(call stamps,$(1),flow/scan_swap.tcl $(FLOW_KIT))
	$$(call flow_run,$(1),scan_swap)

$(BUILD)/$(1)/4_gplace.odb: $(BUILD)/$(1)/3_scan.odb $(call stamps,$(1),flow/place_global.tcl $(FLOW_KIT))
	$$(call flow_run,$(1),place_global)

$(BUILD)/$(1)/5_stitch.odb: $(BUILD)/$(1)/4_gplace.odb $(call stamps,$(1),flow/scan_stitch.tcl $(FLOW_KIT))
	$$(call flow_run,$(1),scan_stitch)

$(BUILD)/$(1)/6_dplace.odb: $(BUILD)/$(1)/5_stitch.odb $(call stamps,$(1),flow/place_detail.tcl $(FLOW_KIT)) $(4)
	$$(call flow_run,$(1),place_detail)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/6_dplace.odb

# The router draws no picture, so the open tool draws it from the DEF.
$(BUILD)/$(1)/reports/placed.png: $(BUILD)/$(1)/placed.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$$< FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_RESOLUTION=$(5) FLOW_IMAGE_DENSITY=$(6) $(FLOW_SETTINGS_$(1)) \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_pdn.odb
place-$(1): $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/reports/placed.png check-floorplan-$(1)
picture-$(1): $(BUILD)/$(1)/reports/placed.png

check-floorplan-$(1): $(BUILD)/$(1)/placed.def
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_LEVEL=$(1) FLOW_DEF=$$< \
	  $(FLOW_SETTINGS_$(1)) \
	  $(PNR) -exit -no_init scripts/check_floorplan.tcl
endef

$(eval $(call flow_level,kva_slice,slice,,,0.12,0))
$(eval $(call flow_level,kva_top,top,$(call stamp,kva_top,$(BUILD)/kva_slice/views/kva_slice.lef),$(BUILD)/kva_slice/views/kva_slice_slow.lib,0.6,1))

# SLICE ABSTRACT
# The LEF comes from the routed slice, and the timing views (flow/views.mk) too.
$(BUILD)/kva_slice/views/kva_slice.lef: $(BUILD)/kva_slice/10_final.odb $(call stamps,kva_slice,flow/abstract_slice.tcl $(FLOW_KIT))
	$(call flow_run,kva_slice,abstract_slice)

$(BUILD)/kva_top/stamps/$(BUILD)/kva_slice/views/kva_slice.lef.md5: $(BUILD)/kva_slice/views/kva_slice.lef

.PHONY: floorplan place abstract-kva_slice
abstract-kva_slice: $(BUILD)/kva_slice/views/kva_slice.lef
floorplan: floorplan-kva_slice floorplan-kva_top
place: place-kva_slice place-kva_top

# ROUTING STAGES
# The slice goes on from detailed placement to its clock tree, routes, fill and GDS. The GDS
# takes the cells' layouts from the kit and the SRAMs' shapes from their LEF.
FLOW_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
FLOW_ROUTE_SCRIPTS := flow/corners.tcl flow/report_stage.tcl $(FLOW_KIT) $(PNR_HOOKS)

# The top's GDS draws each slice from the slice's own GDS.
FLOW_BLOCK_LEFS_kva_top := $(BUILD)/kva_slice/views/kva_slice.lef
FLOW_BLOCKS_kva_top := $(BUILD)/kva_slice/views/kva_slice.gds

define flow_route
$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/6_dplace.odb $(call stamps,$(1),flow/cts_$(2).tcl $(FLOW_ROUTE_SCRIPTS) constraints/$(1)_func.sdc constraints/$(1)_common.sdc)
	$$(call flow_run,$(1),cts_$(2))

$(BUILD)/$(1)/8_groute.odb: $(BUILD)/$(1)/7_cts.odb $(call stamps,$(1),flow/route_global.tcl $(FLOW_ROUTE_SCRIPTS))
	$$(call flow_run,$(1),route_global)

$(BUILD)/$(1)/9_droute.odb: $(BUILD)/$(1)/8_groute.odb $(call stamps,$(1),flow/route_detail.tcl $(FLOW_ROUTE_SCRIPTS))
	$$(call flow_run,$(1),route_detail)

$(BUILD)/$(1)/9_mended.odb: $(BUILD)/$(1)/9_droute.odb $(call stamps,$(1),flow/route_mend.tcl $(FLOW_KIT) $(PNR_HOOKS))
	$$(call flow_run,$(1),route_mend)

$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/9_mended.odb $(call stamps,$(1),flow/route_eco.tcl $(FLOW_ROUTE_SCRIPTS))
	$$(call flow_run,$(1),route_eco)

$(BUILD)/$(1)/10_final.odb: $(BUILD)/$(1)/9_eco.odb $(call stamps,$(1),flow/finish.tcl $(FLOW_ROUTE_SCRIPTS))
	$$(call flow_run,$(1),finish)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/10_final.odb

# The finish stage writes the DEF beside its database, so the GDS and the picture follow the
# database.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/10_final.odb flow/gds_merge.py $(FLOW_BLOCKS_$(1))
	klayout -zz -r flow/gds_merge.py -rd platform=$(PLATFORM_DIR) -rd def_path=$(BUILD)/$(1)/final.def -rd gds="$(FLOW_GDS)" \
	  -rd lefs="$(FLOW_BLOCK_LEFS_$(1))" -rd blocks="$(FLOW_BLOCKS_$(1))" \
	  -rd out=$$@ > $(BUILD)/$(1)/logs/gds_merge.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/gds_merge.log; exit 1; }

$(BUILD)/$(1)/reports/routed.png: $(BUILD)/$(1)/10_final.odb flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DEF=$(BUILD)/$(1)/final.def FLOW_IMAGE=$$@ \
	  FLOW_IMAGE_RESOLUTION=$(3) FLOW_IMAGE_DENSITY=0 $(FLOW_SETTINGS_$(1)) \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1

.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/7_cts.odb
route-$(1): $(BUILD)/$(1)/9_mended.odb
final-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/reports/routed.png
endef

$(eval $(call flow_route,kva_slice,slice,0.12))
$(eval $(call flow_route,kva_top,top,0.6))

# The top's tree and repair read the slices' views at both corners.
$(BUILD)/kva_top/7_cts.odb: $(BUILD)/kva_slice/views/kva_slice_fast.lib
