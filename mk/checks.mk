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
# The flow rewrites the chain report when it reorders the chains after the
# clock tree, so each level is read from its newest stage database unless
# SCAN_ODB_<level> names one.
scan_odb = $(or $(SCAN_ODB_$(1)),$$(ls -t $(foreach stage,3_place 4_cts 5_route final,$(BUILD)/$(1)/$(stage).odb) 2> /dev/null | head -n 1))
scan_netlist = SCAN_LEVEL=$(1) SCAN_ODB=$(call scan_odb,$(1)) SCAN_NETLIST=$(SCAN_OUT)/$(1)/netlist.v \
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

# CLOCK TREE REPORT
# One corner and mode a session, because with several corners loaded the
# clock latencies mix. The three corners of a mode run side by side on one
# thread each.
CLOCK_OUT := $(CHECKS_OUT)/clock
CLOCK_CORNERS := SS TT FF
CLOCK_MODES := func shift
ODB ?= $(BUILD)/$(LEVEL)/final.odb
CLOCK_SELFTEST_ODB ?= $(BUILD)/rsq_slice/4_cts.odb
# $(1) level, $(2) database, $(3) corner, $(4) mode, $(5) report without its extension
clock_report = FLOW_HOME=$(FLOW_HOME) LIB_CACHE=$(FLOW_LIB_CACHE) THREADS=1 LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) \
  CLOCK_ODB=$(2) CLOCK_CORNER=$(3) CLOCK_MODE=$(4) CLOCK_REPORT=$(5).txt \
  openroad -no_init -exit -threads 1 scripts/clock_report.tcl > $(5).log 2>&1

.PHONY: clock-report clock-report-selftest
clock-report: $(BUILD)/flow/lib/.done
	@out=$(CLOCK_OUT)/$(LEVEL); mkdir -p $$out; rm -f $$out/*.txt $$out/*.log; \
	failed=0; \
	for mode in $(CLOCK_MODES); do \
	  pids=""; \
	  for corner in $(CLOCK_CORNERS); do \
	    $(call clock_report,$(LEVEL),$(ODB),$$corner,$$mode,$$out/$${corner}_$$mode) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    part=$$out/$${corner}_$$mode; \
	    if [[ -f $$part.txt ]]; then cat $$part.txt; else echo "FAIL  $$corner $$mode: no report, see $$part.log"; tail -n 5 $$part.log; failed=1; fi; \
	    echo; \
	  done; \
	done > $$out/clock_report.txt; \
	cat $$out/clock_report.txt; \
	test $$failed -eq 0 && ! grep -q '^FAIL' $$out/clock_report.txt

# Each bad case must make the check fail at SS with a finding that the
# database as it stands does not give.
clock-report-selftest: $(BUILD)/flow/lib/.done
	@out=$(CLOCK_OUT)/selftest; mkdir -p $$out; rm -f $$out/*; \
	export CLOCK_SKEW_PS= CLOCK_INSERTION_PS=; \
	for case in base tests/cases/clock_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  { CLOCK_CASE=$${case#base} $(call clock_report,rsq_slice,$(CLOCK_SELFTEST_ODB),SS,func,$$out/$$name); \
	    echo $$? > $$out/$$name.status; } & \
	done; \
	wait; \
	failed=0; \
	if ! grep -q '^rsq_slice SS func:' $$out/base.txt 2> /dev/null; then \
	  echo "the check did not finish on $(CLOCK_SELFTEST_ODB), see $$out/base.log"; tail -n 5 $$out/base.log; failed=1; \
	fi; \
	for case in tests/cases/clock_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  name=$$(basename $$case .tcl); \
	  if [[ -z "$$expected" ]] || grep -q "$$expected" $$out/base.log; then \
	    echo "$$case: the finding '$$expected' is empty or also given without the case"; failed=1; \
	  elif [[ "$$(cat $$out/$$name.status)" == 0 ]]; then \
	    echo "$$case: the check passed a bad case"; failed=1; \
	  elif ! grep -q "$$expected" $$out/$$name.log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$out/$$name.log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$out/$$name.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# FLAT TIMING
# The sign-off command's netlists and parasitics of both levels, with the top
# linked flat. One mode and corner a session, the corners side by side.
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_OUT := $(CHECKS_OUT)/flat
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift

.PHONY: flat-timing
flat-timing: $(BUILD)/flow/lib/.done
	@out=$(FLAT_OUT); mkdir -p $$out; rm -f $$out/*.txt $$out/*.log; \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  pids=""; \
	  for corner in $(FLAT_CORNERS); do \
	    FLOW_HOME=$(FLOW_HOME) LIB_CACHE=$(FLOW_LIB_CACHE) FLAT_SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$$out/$${corner}_$$mode.txt sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
	      > $$out/$${corner}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    part=$$out/$${corner}_$$mode; \
	    if [[ -f $$part.txt ]]; then cat $$part.txt; else echo "FAIL  $$corner $$mode: no report, see $$part.log"; tail -n 5 $$part.log; failed=1; fi; \
	    echo; \
	  done; \
	done > $$out/flat_timing.txt; \
	cat $$out/flat_timing.txt; \
	test $$failed -eq 0 && ! grep -q '^FAIL' $$out/flat_timing.txt

# Each bad case must make the check fail at SS in func mode with its finding.
# The inputs it starts from must all be there, so that the finding is the
# case's own.
.PHONY: flat-timing-selftest
flat-timing-selftest: $(BUILD)/flow/lib/.done
	@out=$(FLAT_OUT)/selftest; mkdir -p $$out; rm -f $$out/*; \
	failed=0; \
	for file in rsq_slice/layout/final.v rsq_top/layout/final.v rsq_slice/parasitics/SS.spef rsq_top/parasitics/SS.spef; do \
	  test -f $(SIGNOFF_OUT)/$$file || { echo "the self-test needs $(SIGNOFF_OUT)/$$file"; failed=1; }; \
	done; \
	test $$failed -eq 0 || exit 1; \
	for case in tests/cases/flat_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  name=$$(basename $$case .tcl); \
	  if FLAT_CASE=$$case FLOW_HOME=$(FLOW_HOME) LIB_CACHE=$(FLOW_LIB_CACHE) FLAT_SIGNOFF_OUT=$(SIGNOFF_OUT) FLAT_MODE=func FLAT_CORNER=SS \
	       FLAT_REPORT=$$out/$$name.txt sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $$out/$$name.log 2>&1; then \
	    echo "$$case: the check passed a bad case"; failed=1; \
	  elif [[ -z "$$expected" ]] || ! grep -q "$$expected" $$out/$$name.log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$out/$$name.log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$out/$$name.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# SLICE BUDGETS
# The slice's register latency behind its clock pin, then each slice port
# group's worst paths through the top, at SS and FF in both modes. One corner
# and mode a session, the two corners of a mode side by side.
BUDGET_OUT := $(CHECKS_OUT)/budgets
BUDGET_TOP_ODB ?= $(BUILD)/rsq_top/5_route.odb
BUDGET_TOP_SPEF ?= $(BUILD)/rsq_top/5_route.spef
BUDGET_SLICE_ODB ?= $(BUILD)/rsq_slice/final.odb
BUDGET_SLICE_SPEF ?= $(BUILD)/rsq_slice/final.spef
BUDGET_VIEWS ?= $(BUILD)/rsq_slice/views
BUDGET_MODES := func shift
# $(1) level, $(2) corner, $(3) mode, $(4) report without its extension
budget_run = FLOW_HOME=$(FLOW_HOME) LIB_CACHE=$(FLOW_LIB_CACHE) BUDGET_LEVEL=$(1) BUDGET_CORNER=$(2) BUDGET_MODE=$(3) \
  BUDGET_ODB=$(if $(filter rsq_top,$(1)),$(BUDGET_TOP_ODB),$(BUDGET_SLICE_ODB)) \
  BUDGET_SPEF=$(if $(filter rsq_top,$(1)),$(BUDGET_TOP_SPEF),$(BUDGET_SLICE_SPEF)) BUDGET_VIEWS=$(BUDGET_VIEWS) \
  BUDGET_REPORT=$(4).txt openroad -no_init -exit -threads 1 scripts/slice_budgets.tcl > $(4).log 2>&1
budget_latency = sed -n 's/^slice register latency from the clock pin, late \([0-9.]*\), early \([0-9.]*\)$$/\1 \2/p' $(1).txt

.PHONY: slice-budgets slice-budgets-selftest
slice-budgets: $(BUILD)/flow/lib/.done
	@out=$(BUDGET_OUT); mkdir -p $$out; rm -f $$out/*.txt $$out/*.log; \
	failed=0; \
	for mode in $(BUDGET_MODES); do \
	  pids=""; \
	  for corner in SS FF; do \
	    { $(call budget_run,rsq_slice,$$corner,$$mode,$$out/rsq_slice_$${corner}_$$mode) && \
	      BUDGET_SLICE_LATENCY="$$($(call budget_latency,$$out/rsq_slice_$${corner}_$$mode))" \
	      $(call budget_run,rsq_top,$$corner,$$mode,$$out/rsq_top_$${corner}_$$mode); } & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	done; \
	for mode in $(BUDGET_MODES); do \
	  for corner in SS FF; do \
	    for level in rsq_slice rsq_top; do \
	      part=$$out/$${level}_$${corner}_$$mode; \
	      if [[ -f $$part.txt ]]; then cat $$part.txt; else echo "BUDGETS FAIL: no report $$part.txt"; failed=1; fi; \
	      echo; \
	    done; \
	  done; \
	done > $$out/slice_budgets.txt; \
	cat $$out/slice_budgets.txt; \
	test $$failed -eq 0 && ! grep -q '^BUDGETS FAIL' $$out/slice_budgets.txt

# Each bad case must make the top's run fail at SS in func mode with its
# finding, before any database is read. The inputs must all be there, so
# that the finding is the case's own.
slice-budgets-selftest: $(BUILD)/flow/lib/.done
	@out=$(BUDGET_OUT)/selftest; mkdir -p $$out; rm -f $$out/*; \
	failed=0; \
	for file in $(BUDGET_TOP_ODB) $(BUDGET_TOP_SPEF) $(BUDGET_VIEWS)/rsq_slice_ss.lib; do \
	  test -f $$file || { echo "the self-test needs $$file"; failed=1; }; \
	done; \
	test $$failed -eq 0 || exit 1; \
	for case in tests/cases/budgets_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  name=$$(basename $$case .tcl); \
	  if BUDGET_CASE=$$case BUDGET_SLICE_LATENCY="466.0 408.6" $(call budget_run,rsq_top,SS,func,$$out/$$name); then \
	    echo "$$case: the run passed a bad case"; failed=1; \
	  elif [[ -z "$$expected" ]] || ! grep -q "$$expected" $$out/$$name.log; then \
	    echo "$$case: the run failed without the finding '$$expected'"; tail -n 5 $$out/$$name.log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$out/$$name.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# SLVT SHARE
VT_SLICE_ODB ?= $(BUILD)/rsq_slice/final.odb
VT_TOP_ODB ?= $(BUILD)/rsq_top/final.odb
vt_share = VT_SLICE_ODB=$(VT_SLICE_ODB) VT_TOP_ODB=$(VT_TOP_ODB) openroad -no_init -exit -threads 1 scripts/vt_share.tcl

.PHONY: vt-share vt-share-selftest
vt-share:
	@$(vt_share)

# Each bad case must make the check fail with a finding that the databases as
# they stand do not give.
vt-share-selftest:
	@out=$(CHECKS_OUT)/vt; mkdir -p $$out; \
	$(vt_share) > $$out/base.log 2>&1; \
	grep -q '^VT SHARE' $$out/base.log || { echo "the check did not finish, see $$out/base.log"; exit 1; }; \
	failed=0; \
	for case in tests/cases/vt_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$$out/$$(basename $$case .tcl).log; \
	  if [[ -z "$$expected" ]] || grep -q "$$expected" $$out/base.log; then \
	    echo "$$case: the finding '$$expected' is empty or also given without the case"; failed=1; \
	  elif VT_CASE=$$case $(vt_share) > $$log 2>&1; then \
	    echo "$$case: the check passed a bad case"; failed=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $$log)"; \
	  fi; \
	done; \
	test $$failed -eq 0
