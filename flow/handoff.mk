# HAND-OFF
# One folder a level with what chip integration receives, copied or written from the flow's
# final databases, views and chain lists. Each run empties the level's folder first, so that
# nothing of an older build stays, and every step runs even when one before it failed, so that
# the manifest names every file that is missing or empty.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_MODES_kva_slice := func mbist shift
HANDOFF_MODES_kva_top := func mbist tap shift
HANDOFF_CHAINS_kva_slice := $(BUILD)/kva_slice/reports/chains.txt
HANDOFF_CHAINS_kva_top := $(BUILD)/kva_top/reports/chains.txt
HANDOFF_SCRIPTS := flow/handoff.mk flow/handoff_chains.tcl flow/handoff_constraints.tcl \
  flow/handoff_check_constraints.tcl flow/handoff_manifest.tcl

# The top's constraints are read with the slices' views.
HANDOFF_VIEWS_kva_top := SLICE_LEF=$(BUILD)/kva_slice/views/kva_slice.lef SLICE_LIB=$(BUILD)/kva_slice/views/kva_slice_slow.lib

# FILES
# Pairs of a file's name in the folder and where it comes from. The finish stage writes the
# routed database, its DEF, the netlist without fill and tap cells, and the SPEF of its one
# extraction. The scan stitching writes the chain lists.
handoff_copies = \
  $(1).odb $(BUILD)/$(1)/10_final.odb \
  $(1).def $(BUILD)/$(1)/final.def \
  $(1).gds $(BUILD)/$(1)/final.gds \
  $(1).v $(BUILD)/$(1)/final.v \
  $(1).spef $(BUILD)/$(1)/reports/final.spef \
  $(1).lef $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,slow typical fast,$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner).lib)

handoff_written = \
  $(foreach mode,$(HANDOFF_MODES_$(1)),$(1)_$(mode).sdc "flow/handoff_constraints.tcl from constraints/$(1)_$(mode).sdc") \
  $(1)_chains.txt "flow/handoff_chains.tcl from $(sort $(HANDOFF_CHAINS_$(1)) $(HANDOFF_CHAINS_kva_slice))"

handoff_inputs = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
  $(wildcard constraints/$(1)_*.sdc) $(HANDOFF_SCRIPTS)

# LEVELS
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_inputs,$(1))
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/logs; \
	status=0; \
	set -- $(call handoff_copies,$(1)); \
	while [ $$$$# -gt 0 ]; do \
	  if [ -f $$$$2 ]; then cp $$$$2 $(HANDOFF)/$(1)/$$$$1 || status=1; fi; \
	  shift 2; \
	done; \
	tclsh flow/handoff_chains.tcl $(1) $(HANDOFF_CHAINS_$(1)) $(HANDOFF_CHAINS_kva_slice) $(HANDOFF)/$(1)/$(1)_chains.txt || status=1; \
	for mode in $(HANDOFF_MODES_$(1)); do \
	  tclsh flow/handoff_constraints.tcl constraints/$(1)_$$$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$$$mode.sdc || status=1; \
	done; \
	log=$(BUILD)/$(1)/logs/handoff_constraints.log; \
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SDC="$(foreach mode,$(HANDOFF_MODES_$(1)),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)" $(HANDOFF_VIEWS_$(1)) \
	  $(PNR) -exit -no_init flow/handoff_check_constraints.tcl > $$$$log 2>&1 \
	  && grep -q '^HANDOFF READ END' $$$$log \
	  && ! sed -n '/^HANDOFF READ /,$$$$p' $$$$log | grep -E 'WARNING|ERROR|Error' \
	  && echo "$(1): constraints read on the routed netlist without a message, clocks by mode: $$$$(awk '/^HANDOFF CLOCKS/ {printf " %s %s", $$$$3, $$$$4}' $$$$log)" \
	  || { echo "$(1): the hand-off constraints do not read cleanly on the routed netlist, see $$$$log"; status=1; }; \
	tclsh flow/handoff_manifest.tcl $(HANDOFF)/$(1) "$(HANDOFF_RUN)" $(call handoff_copies,$(1)) $(call handoff_written,$(1)) || status=1; \
	exit $$$$status
endef

$(eval $(call handoff_level,kva_slice))
$(eval $(call handoff_level,kva_top))

# The top's chain list names the slices' chains too.
handoff-kva_top: $(BUILD)/kva_slice/10_final.odb

.PHONY: handoff
handoff: handoff-kva_slice handoff-kva_top
