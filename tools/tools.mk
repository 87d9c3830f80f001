SYNTH := gatesyn
PNR := laypnr
PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy
EQUIV := eqcheck

TOOL_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The flop library comes first and sets the units. Flops and the hand-placed clock and test
# cells are RVT, logic is LVT, and the SRAMs come last since their Liberty is in ns and pF.
SYNTH_LIBS := \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/fakeram_256x64.lib \
  $(ASAP7_LIB)/fakeram_256x128.lib

# Timing repair in the layout adds SLVT cells and other flavours of flop, so the equivalence
# check of a netlist from the flow reads them too.
EQUIV_LIBS := $(SYNTH_LIBS) \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz

# SOURCES
# Both file lists come from the design descriptions, so synthesis reads what the sign-off reads.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/kva_slice.json)
TOP_RTL := $(call design_files,design.json)

# The top is synthesized against the hardened slice's slow view, so a clean build lays out the
# slice first and every build of the top reads the same view.
SLICE_VIEW := $(BUILD)/kva_slice/views/kva_slice_slow.lib

# SYNTHESIS
synth_run = mkdir -p $(BUILD)/$(1) && \
  SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SDC=$(2) SYNTH_BLACKBOX="$(3)" \
  SYNTH_LIBS="$(SYNTH_LIBS) $(4)" SYNTH_FILES="$(5)" SYNTH_THREADS=$(TOOL_THREADS) \
  $(SYNTH) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/synth.log; exit 1; }

$(BUILD)/kva_slice/synth.v: $(SLICE_RTL) designs/kva_slice.json tools/synth.tcl constraints/kva_slice_func.sdc constraints/kva_slice_common.sdc
	$(call synth_run,kva_slice,constraints/kva_slice_func.sdc,,,$(SLICE_RTL))

$(BUILD)/kva_top/synth.v: $(TOP_RTL) design.json tools/synth.tcl constraints/kva_top_func.sdc constraints/kva_top_common.sdc $(SLICE_VIEW)
	$(call synth_run,kva_top,constraints/kva_top_func.sdc,kva_slice,$(SLICE_VIEW),$(TOP_RTL))

.PHONY: synth synth-kva_slice synth-kva_top
synth-kva_slice: $(BUILD)/kva_slice/synth.v
synth-kva_top: $(BUILD)/kva_top/synth.v
synth: synth-kva_slice synth-kva_top

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so each job runs
# in the resolved build folder with its inputs one folder below.
# Each level is proved on its routed netlist, the last of its flow, with the stitched scan
# outputs taken off both sides.
EQUIV_NETLIST_kva_slice ?= $(BUILD)/kva_slice/final.v
EQUIV_PORTS_OFF_kva_slice ?= scan_out
EQUIV_NETLIST_kva_top ?= $(BUILD)/kva_top/final.v
EQUIV_PORTS_OFF_kva_top ?= scan_out
EQUIV_CLOCKS_kva_slice := clk
EQUIV_CLOCKS_kva_top := clk tck scan_clk
EQUIV_BLACKBOX_kva_top := kva_slice

.PHONY: equiv-kva_slice equiv-kva_top
equiv-kva_slice: $(EQUIV_NETLIST_kva_slice)
	EQUIV_REMOVE_PORTS="$(EQUIV_PORTS_OFF_kva_slice)" tools/equiv.sh kva_slice $(EQUIV_NETLIST_kva_slice) $(BUILD)/kva_slice/stages "$(EQUIV_CLOCKS_kva_slice)" "" "$(EQUIV_LIBS)" $(SLICE_RTL)

# The top's repairs rebuild logic cones, which leaves the checker no relation between the RTL's
# registers and the routed netlist's. So the top is proved in two steps, the RTL against the
# synthesized netlist and that netlist against the routed one. Each step shows that the
# netlist acts as its reference does, so the routed netlist acts as the RTL does.
equiv-kva_top: $(EQUIV_NETLIST_kva_top) $(BUILD)/kva_top/synth.v
	EQUIV_WORK=equiv_synth EQUIV_REMOVE_PORTS="$(EQUIV_PORTS_OFF_kva_top)" tools/equiv.sh kva_top $(BUILD)/kva_top/synth.v $(BUILD)/kva_top/stages "$(EQUIV_CLOCKS_kva_top)" "$(EQUIV_BLACKBOX_kva_top)" "$(EQUIV_LIBS)" $(TOP_RTL)
	EQUIV_GOLDEN=$(BUILD)/kva_top/synth.v EQUIV_REMOVE_PORTS="$(EQUIV_PORTS_OFF_kva_top)" tools/equiv.sh kva_top $(EQUIV_NETLIST_kva_top) - "$(EQUIV_CLOCKS_kva_top)" "$(EQUIV_BLACKBOX_kva_top)" "$(EQUIV_LIBS)" $(TOP_RTL)

# VERSIONS
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  $$tool --version | head -n 1; \
	done
