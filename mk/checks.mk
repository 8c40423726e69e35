# RESET CHECK
CHECKS_OUT := $(BUILD)/checks

.PHONY: reset-xcheck reset-xcheck-selftest
reset-xcheck:
	@failed=0; \
	RTL_FILES="$(call rtl_files,rsq_slice)" scripts/reset_xcheck.sh rsq_slice $(CHECKS_OUT)/xcheck/rsq_slice || failed=1; \
	RTL_FILES="$(call rtl_files,rsq_top)" scripts/reset_xcheck.sh rsq_top $(CHECKS_OUT)/xcheck/rsq_top || failed=1; \
	test $$failed -eq 0

# Each bad module must make the slice check fail with a finding that the design as it stands
# does not give.
reset-xcheck-selftest:
	@mkdir -p $(CHECKS_OUT)/xcheck; \
	base=$(CHECKS_OUT)/xcheck/selftest_base.log; \
	RTL_FILES="$(call rtl_files,rsq_slice)" scripts/reset_xcheck.sh rsq_slice $(CHECKS_OUT)/xcheck/selftest > $$base 2>&1; \
	failed=0; \
	for case in tests/cases/xcheck_*.sv; do \
	  expected=$$(sed -n 's|^// expect: ||p' $$case); \
	  log=$(CHECKS_OUT)/xcheck/selftest_$$(basename $$case .sv).log; \
	  if [[ -z "$$expected" ]] || grep -q "$$expected" $$base; then \
	    echo "$$case: the finding '$$expected' is empty or also given without the bad module"; failed=1; \
	  elif RTL_FILES="$(call rtl_files,rsq_slice)" scripts/reset_xcheck.sh rsq_slice \
	       $(CHECKS_OUT)/xcheck/selftest $$case > $$log 2>&1; then \
	    echo "$$case: the check passed a bad module"; failed=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# SCAN SHIFT CHECK
# The top's chains through the slices run in the slice's own netlist.
LEVEL ?= rsq_slice
SCAN_OUT := $(CHECKS_OUT)/scan
scan_netlist = SCAN_LEVEL=$(1) SCAN_ODB=$(BUILD)/$(1)/3_place.odb SCAN_NETLIST=$(SCAN_OUT)/$(1)/netlist.v \
  openroad -no_init -exit -threads $(THREADS) scripts/scan_netlist.tcl > $(SCAN_OUT)/$(1)/netlist.log 2>&1 \
  || { grep 'SCAN SHIFT FAIL' $(SCAN_OUT)/$(1)/netlist.log || tail -n 5 $(SCAN_OUT)/$(1)/netlist.log; exit 1; }
SCAN_BLOCKS_rsq_slice :=
SCAN_BLOCKS_rsq_top := rsq_slice
scan_env = FLOW_HOME=$(FLOW_HOME) SCAN_LEVEL=$(1) SCAN_OUT=$(SCAN_OUT)/$(1) SCAN_NETLIST=$(SCAN_OUT)/$(1)/netlist.v \
  SCAN_REPORT=$(BUILD)/$(1)/scan_chains.txt \
  SCAN_BLOCKS="$(foreach block,$(SCAN_BLOCKS_$(1)),$(block) $(SCAN_OUT)/$(block)/netlist.v $(BUILD)/$(block)/scan_chains.txt)"

.PHONY: scan-shift scan-shift-selftest
scan-shift:
	@mkdir -p $(foreach level,$(LEVEL) $(SCAN_BLOCKS_$(LEVEL)),$(SCAN_OUT)/$(level))
	@$(foreach level,$(SCAN_BLOCKS_$(LEVEL)) $(LEVEL),$(call scan_netlist,$(level));)
	@$(call scan_env,$(LEVEL)) tclsh scripts/scan_shift.tcl

# Each broken netlist must make the slice check fail with a finding that the netlist as it stands
# does not give.
scan-shift-selftest:
	@mkdir -p $(SCAN_OUT)/rsq_slice $(SCAN_OUT)/selftest
	@$(call scan_netlist,rsq_slice)
	@base=$(SCAN_OUT)/selftest/base.log; \
	$(call scan_env,rsq_slice) SCAN_OUT=$(SCAN_OUT)/selftest tclsh scripts/scan_shift.tcl > $$base 2>&1; \
	failed=0; \
	for case in tests/cases/scan_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(SCAN_OUT)/selftest/$$(basename $$case .tcl).log; \
	  if [[ -z "$$expected" ]] || grep -q "$$expected" $$base; then \
	    echo "$$case: the finding '$$expected' is empty or also given without the break"; failed=1; \
	  elif $(call scan_env,rsq_slice) SCAN_OUT=$(SCAN_OUT)/selftest SCAN_CASE=$$case \
	       tclsh scripts/scan_shift.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed a broken chain"; failed=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0
