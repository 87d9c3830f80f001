CHECK_OUT := $(BUILD)/checks
CHECK_THREADS ?= 2

# INPUTS BY LEVEL
# The top is read from its placed database for its pins, channels and SLVT share until it
# is routed.
CHECK_FINAL_kva_slice := $(BUILD)/kva_slice/10_final.odb
CHECK_FINAL_kva_top := $(BUILD)/kva_top/10_final.odb
CHECK_PLACED_kva_slice := $(CHECK_FINAL_kva_slice)
CHECK_PLACED_kva_top := $(if $(wildcard $(CHECK_FINAL_kva_top)),$(CHECK_FINAL_kva_top),$(BUILD)/kva_top/6_dplace.odb)
CHECK_HOLD_LIST_kva_slice := $(BUILD)/kva_slice/reports/hold_buffers.txt
CHECK_HOLD_LIST_kva_top := $(BUILD)/kva_top/reports/hold_buffers.txt
CHECK_ABSTRACT := $(BUILD)/kva_slice/views/kva_slice.lef

# CHECK RUN
# $(1) check, $(2) level, $(3) database, $(4) other inputs, $(5) settings, $(6) log
# The inputs are not prerequisites, so that a check never starts a flow stage. A missing one
# fails the check.
check_run = for input in $(3) $(4); do \
    test -f $$input || { echo "FAIL $(1) $(2): $$input is missing"; exit 1; }; \
  done; \
  mkdir -p $(CHECK_OUT); \
  env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=$(2) CHECK_DB=$(3) $(5) \
    $(PNR) -exit -no_init scripts/check_$(1).tcl > $(6) 2>&1; \
  status=$$?; \
  grep -E '^(kva_|  |PASS|FAIL)' $(6); \
  grep -q -E '^kva_[a-z]+: [0-9]+ passed' $(6) || { tail -n 20 $(6); echo "FAIL $(1) $(2): the check did not finish"; exit 1; }; \
  exit $$status

# LEVEL CHECKS
define check_level
.PHONY: check-slvt-$(1) check-hold-$(1) check-chains-$(1) check-outline-$(1) check-pins-$(1)
check-slvt-$(1):
	@$$(call check_run,slvt,$(1),$(CHECK_PLACED_$(1)),,,$(CHECK_OUT)/$$@.log)

check-hold-$(1):
	@$$(call check_run,hold,$(1),$(CHECK_FINAL_$(1)),$(CHECK_HOLD_LIST_$(1)),CHECK_HOLD_LIST=$(CHECK_HOLD_LIST_$(1)),$(CHECK_OUT)/$$@.log)

check-chains-$(1):
	@$$(call check_run,chains,$(1),$(CHECK_FINAL_$(1)),,,$(CHECK_OUT)/$$@.log)

check-outline-$(1):
	@$$(call check_run,outline,$(1),$(CHECK_PLACED_$(1)),,,$(CHECK_OUT)/$$@.log)

check-pins-$(1):
	@$$(call check_run,pins,$(1),$(CHECK_PLACED_$(1)),,,$(CHECK_OUT)/$$@.log)
endef

$(eval $(call check_level,kva_slice))
$(eval $(call check_level,kva_top))

# Skew inside a slice and the ceded M6 band are targets of the slice alone.
.PHONY: check-skew-kva_slice check-band-kva_slice
check-skew-kva_slice:
	@$(call check_run,skew,kva_slice,$(CHECK_FINAL_kva_slice),,,$(CHECK_OUT)/$@.log)

check-band-kva_slice:
	@$(call check_run,band,kva_slice,$(CHECK_FINAL_kva_slice),$(CHECK_ABSTRACT),CHECK_ABSTRACT=$(CHECK_ABSTRACT),$(CHECK_OUT)/$@.log)

# The clock multiplexer's select and the memory test request are targets of the top alone.
.PHONY: check-select-kva_top
check-select-kva_top:
	@$(call check_run,select,kva_top,$(CHECK_PLACED_kva_top),,,$(CHECK_OUT)/$@.log)

# ALL TARGETS
# Every check runs, whatever an earlier one found.
CHECK_TARGETS := $(foreach check,slvt hold skew chains outline pins band,check-$(check)-kva_slice) \
  $(foreach check,slvt hold chains outline pins select,check-$(check)-kva_top)

.PHONY: check-targets
check-targets:
	@failed=""; \
	  for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "target checks failed:$$failed"; exit 1; fi; \
	  echo "every target check passed"

# SELF-TEST
# Each check runs on a copy of a database with a fault planted for it, with no open items
# listed, and must fail with the lines that the fault writes to its .expect file.
SELFTEST_OUT := $(CHECK_OUT)/selftest

# $(1) fault, $(2) check, $(3) level, $(4) source database
define check_fault
.PHONY: selftest-$(1)
selftest-$(1):
	@mkdir -p $(SELFTEST_OUT)
	@env CHECK_DB=$(4) CHECK_FAULT=$(1) CHECK_OUT=$(SELFTEST_OUT)/$(1).odb CHECK_ABSTRACT=$(CHECK_ABSTRACT) \
	  $(PNR) -exit -no_init scripts/check_faults.tcl > $(SELFTEST_OUT)/$(1).build.log 2>&1 \
	  || { tail -n 20 $(SELFTEST_OUT)/$(1).build.log; echo "FAIL selftest $(1): the fault was not planted"; exit 1; }
	@env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_THREADS=$(CHECK_THREADS) CHECK_LEVEL=$(3) CHECK_DB=$(SELFTEST_OUT)/$(1).odb \
	  CHECK_PENDING=/dev/null CHECK_HOLD_LIST=$(CHECK_HOLD_LIST_$(3)) CHECK_ABSTRACT=$(SELFTEST_OUT)/$(1).lef \
	  $(PNR) -exit -no_init scripts/check_$(2).tcl > $(SELFTEST_OUT)/$(1).log 2>&1; \
	  status=$$$$?; \
	  grep -E '^FAIL' $(SELFTEST_OUT)/$(1).log; \
	  if [ $$$$status -eq 0 ]; then echo "FAIL selftest $(1): check_$(2) passed a bad copy"; exit 1; fi; \
	  while IFS= read -r line; do \
	    grep -q -F -- "$$$$line" $(SELFTEST_OUT)/$(1).log || { echo "FAIL selftest $(1): no '$$$$line' from check_$(2)"; exit 1; }; \
	  done < $(SELFTEST_OUT)/$(1).expect; \
	  echo "PASS selftest $(1): check_$(2) fails on the bad copy"
endef

$(eval $(call check_fault,slvt,slvt,kva_top,$(BUILD)/kva_top/6_dplace.odb))
$(eval $(call check_fault,hold,hold,kva_slice,$(CHECK_FINAL_kva_slice)))
$(eval $(call check_fault,skew,skew,kva_slice,$(CHECK_FINAL_kva_slice)))
$(eval $(call check_fault,chains,chains,kva_slice,$(CHECK_FINAL_kva_slice)))
$(eval $(call check_fault,chains_multiplexer,chains,kva_top,$(BUILD)/kva_top/6_dplace.odb))
$(eval $(call check_fault,outline_slice,outline,kva_slice,$(CHECK_FINAL_kva_slice)))
$(eval $(call check_fault,outline_top,outline,kva_top,$(BUILD)/kva_top/6_dplace.odb))
$(eval $(call check_fault,pins,pins,kva_top,$(BUILD)/kva_top/6_dplace.odb))
$(eval $(call check_fault,band,band,kva_slice,$(CHECK_FINAL_kva_slice)))
$(eval $(call check_fault,select,select,kva_top,$(BUILD)/kva_top/6_dplace.odb))

SELFTEST_FAULTS := slvt hold skew chains chains_multiplexer outline_slice outline_top pins band select

.PHONY: check-targets-selftest
check-targets-selftest:
	@failed=""; \
	  for fault in $(SELFTEST_FAULTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) selftest-$$fault || failed="$$failed $$fault"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "self-test failed:$$failed"; exit 1; fi; \
	  echo "every target check failed on its bad copy"
