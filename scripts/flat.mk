FLAT_OUT := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_CORNERS := slow fast

# LIMITS
# The specification's clock skew across levels in ps, and how many drivers with loads may lack
# parasitics.
FLAT_SKEW_LIMIT := 120
FLAT_UNANNOTATED_LIMIT := 5

# INPUTS
# Until the top is routed, FLAT_TOP=placed times the top's placed netlist, which has no
# parasitics yet.
FLAT_TOP ?= final
FLAT_SLICE_NETLIST := $(BUILD)/kva_slice/final.v
FLAT_SLICE_SPEF := $(BUILD)/kva_slice/reports/final.spef
FLAT_TOP_NETLIST_final := $(BUILD)/kva_top/final.v
FLAT_TOP_SPEF_final := $(BUILD)/kva_top/reports/final.spef
FLAT_TOP_NETLIST_placed := $(FLAT_OUT)/placed/kva_top.v
FLAT_TOP_SPEF_placed := none
FLAT_PLACED_DB := $(BUILD)/kva_top/6_dplace.odb

# Every mode of the top's constraints, and the functional mode among them.
FLAT_MODES := $(patsubst constraints/kva_top_%.sdc,%,$(filter-out %_common.sdc,$(wildcard constraints/kva_top_*.sdc)))

# One session: corner, mode, output folder, top netlist, top parasitics, slice parasitics.
flat_run = rm -f $(3)/$(1)_$(2)_summary.rpt; \
  env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_TOP_NETLIST=$(4) FLAT_TOP_SPEF=$(5) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(6) \
  FLAT_SDC_DIR=constraints FLAT_PENDING=signoff/pending FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
  $(PNR) -exit -no_init scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# FLAT TIMING
# One session for each corner and mode, each at one corner. The summary begins with the slack of
# every session and goes on with each session's own summary.
.PHONY: flat-timing flat-placed-netlist flat-selftest
flat-timing: $(if $(filter placed,$(FLAT_TOP)),flat-placed-netlist)
	@mkdir -p $(FLAT_OUT); status=0; rm -f $(FLAT_OUT)/summary.rpt $(FLAT_OUT)/sessions.rpt; \
	echo " $(FLAT_MODES) " | grep -q " func " || { echo "FAIL no functional constraints" >> $(FLAT_OUT)/sessions.rpt; status=1; }; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    $(call flat_run,$${corner},$${mode},$(FLAT_OUT),$(FLAT_TOP_NETLIST_$(FLAT_TOP)),$(FLAT_TOP_SPEF_$(FLAT_TOP)),$(FLAT_SLICE_SPEF)) \
	      || status=1; \
	    if [ -f $(FLAT_OUT)/$${corner}_$${mode}_summary.rpt ]; then \
	      cat $(FLAT_OUT)/$${corner}_$${mode}_summary.rpt >> $(FLAT_OUT)/sessions.rpt; \
	    else \
	      tail -n 20 $(FLAT_OUT)/$${corner}_$${mode}.log; \
	      echo "FAIL $$corner $$mode: the session ended without a summary" >> $(FLAT_OUT)/sessions.rpt; \
	    fi; \
	  done; \
	done; \
	{ grep -h "^slack " $(FLAT_OUT)/sessions.rpt; echo; cat $(FLAT_OUT)/sessions.rpt; } > $(FLAT_OUT)/summary.rpt; \
	rm $(FLAT_OUT)/sessions.rpt; \
	sed -n '1,/^$$/p' $(FLAT_OUT)/summary.rpt; \
	grep -h -e "^skew " -e "^LISTED " -e "^FAIL " -e "^run: " $(FLAT_OUT)/summary.rpt; exit $$status

# The placed top's netlist, for runs before the top is routed.
flat-placed-netlist:
	@mkdir -p $(FLAT_OUT)/placed
	@test -f $(FLAT_PLACED_DB) || { echo "missing input $(FLAT_PLACED_DB)"; exit 1; }
	@env FLAT_DATABASE=$(FLAT_PLACED_DB) FLAT_NETLIST=$(FLAT_TOP_NETLIST_placed) \
	  $(PNR) -exit -no_init scripts/flat_netlist.tcl > $(FLAT_OUT)/placed/netlist.log 2>&1 \
	  || { tail -n 20 $(FLAT_OUT)/placed/netlist.log; exit 1; }

# SELF-TEST
# The slow corner on the placed top, once with the slice's parasitics as they are and once with
# one driven net taken out of them. The first run must not miss any parasitics, the second must
# fail on the eight copies of that net. Only the functional mode is timed, to keep the test short.
FLAT_TEST := $(FLAT_OUT)/selftest

flat-selftest: flat-placed-netlist
	@mkdir -p $(FLAT_TEST)/good $(FLAT_TEST)/bad
	@awk -f scripts/flat_drop_net.awk $(FLAT_SLICE_SPEF) > $(FLAT_TEST)/bad/kva_slice.spef 2> $(FLAT_TEST)/bad/dropped.txt
	@echo "net taken out of the slice parasitics: $$(cat $(FLAT_TEST)/bad/dropped.txt)"
	@$(call flat_run,slow,func,$(FLAT_TEST)/good,$(FLAT_TOP_NETLIST_placed),none,$(FLAT_SLICE_SPEF)) || true
	@$(call flat_run,slow,func,$(FLAT_TEST)/bad,$(FLAT_TOP_NETLIST_placed),none,$(FLAT_TEST)/bad/kva_slice.spef) \
	  && { echo "self-test: the run without the net passed"; exit 1; } || true
	@test -f $(FLAT_TEST)/good/slow_func_summary.rpt && test -f $(FLAT_TEST)/bad/slow_func_summary.rpt \
	  || { echo "self-test: a session ended without a summary"; exit 1; }
	@if grep -q "^FAIL .*without parasitics" $(FLAT_TEST)/good/slow_func_summary.rpt; then \
	  echo "self-test: the run with every net already misses parasitics"; exit 1; fi
	@grep "^FAIL .*without parasitics" $(FLAT_TEST)/bad/slow_func_summary.rpt \
	  || { echo "self-test: the run without the net did not fail on its parasitics"; exit 1; }
	@echo "self-test passed"
