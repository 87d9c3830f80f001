# TESTBENCHES IN VERILATOR
# Sources, bench files and runs come from the design descriptions, so these targets build and run
# what the sign-off runs. Each run gets the first clock's period last, as the sign-off adds it.

FLOW_HOME ?= /opt/orfs/flow
SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 4
SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

SIM_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --build-jobs $(SIM_JOBS)

description_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(eval(sys.argv[2])))' $(1) '$(2)')
description_value = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(eval(sys.argv[2]))' $(1) '$(2)')

TOP_SIM_FILES := $(call description_field,design.json,d["files"] + d["bench"]["files"])
TOP_SIM_BENCH := $(call description_value,design.json,d["bench"]["top"])
TOP_SIM_PERIOD := $(call description_value,design.json,d["clocks"][0]["period_ns"])
SLICE_SIM_FILES := $(call description_field,designs/kva_slice.json,d["files"] + d["bench"]["files"])
SLICE_SIM_BENCH := $(call description_value,designs/kva_slice.json,d["bench"]["top"])
SLICE_SIM_PERIOD := $(call description_value,designs/kva_slice.json,d["clocks"][0]["period_ns"])

# BUILD
# 1 folder, 2 bench top, 3 files
sim_build = mkdir -p $(1) && \
  verilator $(SIM_FLAGS) --top-module $(2) -Mdir $(1)/obj -o $(2) $(SIM_CELLS) $(3) \
  > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -n 40; exit 1; }

$(SIM_DIR)/kva_top/obj/$(TOP_SIM_BENCH): $(TOP_SIM_FILES) design.json
	$(call sim_build,$(SIM_DIR)/kva_top,$(TOP_SIM_BENCH),$(TOP_SIM_FILES))

$(SIM_DIR)/kva_slice/obj/$(SLICE_SIM_BENCH): $(SLICE_SIM_FILES) designs/kva_slice.json
	$(call sim_build,$(SIM_DIR)/kva_slice,$(SLICE_SIM_BENCH),$(SLICE_SIM_FILES))

# RUNS
# 1 description, 2 folder, 3 bench top, 4 period. A run passes when its last line is BENCH PASS and
# it printed no BENCH FAIL or simulator error; a table of runs, times and figures ends the target.
sim_runs = python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) | \
  { failed=0; total_start=$$(date +%s.%N); \
  while read -r args; do \
    name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
    start=$$(date +%s.%N); \
    $(2)/obj/$(3) $$args +period_ns=$(4) > $(2)/$$name.log 2>&1; \
    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
    last=$$(grep -v '^- \|^$$' $(2)/$$name.log | tail -n 1); \
    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(2)/$$name.log; then \
      verdict=pass; else verdict=FAIL; failed=1; fi; \
    printf '%-28s %-5s %6.1f s  %s\n' "$$name" $$verdict $$seconds \
      "$$(grep '^FIGURE' $(2)/$$name.log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
  done; \
  printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
  exit $$failed; }

.PHONY: sim-top sim-slice sim
sim-top: $(SIM_DIR)/kva_top/obj/$(TOP_SIM_BENCH)
	@$(call sim_runs,design.json,$(SIM_DIR)/kva_top,$(TOP_SIM_BENCH),$(TOP_SIM_PERIOD))

sim-slice: $(SIM_DIR)/kva_slice/obj/$(SLICE_SIM_BENCH)
	@$(call sim_runs,designs/kva_slice.json,$(SIM_DIR)/kva_slice,$(SLICE_SIM_BENCH),$(SLICE_SIM_PERIOD))

sim: sim-slice sim-top
