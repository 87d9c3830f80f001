# Fossano-KVA block build

LEVELS := kva_slice kva_top
BUILD := build

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include flow/analysis.mk
include tools/scan.mk
include tools/tap.mk
include tools/bist.mk
include tb/tb.mk
include tools/activity.mk
include model/model.mk
include scripts/checks.mk
include scripts/flat.mk

.PHONY: all ci clean-build
all: place

clean-build:
	rm -rf $(BUILD)/kva_slice $(BUILD)/kva_top

# LANDING CHECK
# Function checks at both levels, the flow at full size through detailed routing and the
# finish stage at both levels (the slice through GDS), the early sign-off on each placed
# layout, then the project's own checks. The parts that do not wait for each other run side by
# side: the function checks beside the flow, and each level's early sign-off as soon as that
# level is placed, beside the top's routing. Each stage keeps its own pinned thread count.
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= 8
CI_JOBS ?= 4
CI_SIGNOFF_JOBS ?= 4

.PHONY: ci ci-parallel ci-function ci-flow ci-early ci-early-kva_slice ci-early-kva_top ci-checks
ci: tool-check
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-parallel SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

ci-parallel: ci-function ci-flow ci-early ci-checks

ci-function:
	signoff run signoff/kva_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kva_slice_function
	signoff run signoff/kva_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/kva_top_function

ci-flow: final-kva_slice views-kva_slice place-kva_top final-kva_top

ci-early: ci-early-kva_slice ci-early-kva_top

ci-early-kva_slice: place-kva_slice
	signoff run signoff/kva_slice.toml --early $(BUILD)/kva_slice/placed.def --out $(CI_OUT)/kva_slice_early

ci-early-kva_top: place-kva_top
	signoff run signoff/kva_top.toml --early $(BUILD)/kva_top/placed.def --out $(CI_OUT)/kva_top_early

ci-checks: ci-flow
	$(MAKE) -j 1 xcheck scan-sim scan-sim-routed tap-sim-routed check-floorplan-kva_slice check-floorplan-kva_top \
	  check-slack-kva_slice check-slack-kva_top check-routed-kva_slice check-routed-kva_top equiv-kva_slice \
	  equiv-kva_top bist-sim check-targets

# PLACED SLACK
# Negative setup slack at placement fails unless signoff/pending lists it under the level's
# own key (LEVEL_placed_setup).
.PHONY: check-slack-kva_slice check-slack-kva_top
check-slack-kva_slice check-slack-kva_top: check-slack-%:
	@report=$(BUILD)/$*/reports/timing_placed.rpt; \
	  wns=$$(awk '/^worst slack max/ {print $$4; exit}' $$report); \
	  if [ -z "$$wns" ]; then echo "$*: no worst slack in $$report"; exit 1; fi; \
	  echo "$*: placed worst setup slack $$wns ps"; \
	  if awk -v w="$$wns" 'BEGIN {exit !(w < 0)}'; then \
	    grep -q "^$*_placed_setup " signoff/pending || { echo "$*: negative slack not listed in signoff/pending"; exit 1; }; \
	    echo "$*: listed in signoff/pending"; \
	  fi

# ROUTED LEVELS
# An unrouted net, a router violation, a layout that extraction refuses, or negative setup or
# hold slack in any mode and corner of the routed and extracted level, fails unless
# signoff/pending lists it (LEVEL_routed).
.PHONY: check-routed-kva_slice check-routed-kva_top
check-routed-kva_slice check-routed-kva_top: check-routed-%:
	@drc=$(BUILD)/$*/reports/droute.rpt; final=$(BUILD)/$*/reports/final.rpt; \
	  violations=$$(awk '/^router violations:/ {count = $$3} END {print count}' $$drc); \
	  unrouted=$$(awk '/^unrouted nets:/ {count = $$3} END {print count}' $$drc); \
	  worst=$$(awk '/ WNS / {print $$4}' $$final | sort -g | head -n 1); \
	  if grep -q '^extraction refused' $$final; then worst=none; fi; \
	  if [ -z "$$violations" ] || [ -z "$$unrouted" ] || [ -z "$$worst" ]; then echo "$*: no routed figures in $$drc or $$final"; exit 1; fi; \
	  echo "$*: router violations $$violations, unrouted nets $$unrouted, worst routed slack $$worst ps"; \
	  if [ "$$violations" != 0 ] || [ "$$unrouted" != 0 ] || [ "$$worst" = none ] || awk -v w="$$worst" 'BEGIN {exit !(w < 0)}'; then \
	    grep -q "^$*_routed " signoff/pending || { echo "$*: routed misses not listed in signoff/pending"; exit 1; }; \
	    echo "$*: listed in signoff/pending"; \
	  fi

# SIGN-OFF
# Both levels through their flows, the sign-off command on the slice and then on the top, then
# the project's own checks.
.PHONY: signoff
signoff: ci-flow views-kva_top
	signoff run signoff/kva_slice.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/kva_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) xcheck scan-sim scan-sim-routed tap-sim-routed check-routed-kva_slice check-routed-kva_top \
	  check-floorplan-kva_slice check-floorplan-kva_top bist-sim check-targets flat-timing
