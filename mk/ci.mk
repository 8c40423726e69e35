# CONTINUOUS INTEGRATION
comma := ,
CI_OUT := $(BUILD)/ci
CI_SLICE_PLACED ?= $(BUILD)/rsq_slice/3_place_gp.odb
CI_TOP_SYNTH ?= $(BUILD)/rsq_top/synth.v

# Both levels' mutants and coverage run in CI. The top's mutants take about
# 16 minutes, so they have a lane of their own.
CI_TOP_CHECKS := lock,design,bench,coverage
CI_SLICE_CHECKS := lock,design,bench,coverage,mutants

# Every step runs even after an earlier one failed, so that one landing shows every failure and
# every step time. A signoff step passes only on a zero exit and a last line of PASS, OPEN or
# PARTIAL, because a crash can end a run with no verdict at all.
define ci_record
	verdict=$$([[ $$status -eq 0 ]] && echo pass || echo FAIL); \
	printf '%-12s %-4s %5d s\n' $(1) $$verdict $$(( $$(date +%s) - start )) | tee -a $(CI_OUT)/steps.txt; \
	if [[ $$status -ne 0 ]]; then tail -n 30 $(CI_OUT)/$(1).log || true; fi
endef

define ci_signoff
	@start=$$(date +%s); \
	signoff run $(2) -j $(THREADS) --out $(CI_OUT)/$(1) > $(CI_OUT)/$(1).log 2>&1; \
	status=$$?; \
	tail -n 1 $(CI_OUT)/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || status=1; \
	$(call ci_record,$(1))
endef

define ci_make
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > $(CI_OUT)/$(1).log 2>&1; \
	status=$$?; \
	$(call ci_record,$(1))
endef

# Four lanes run side by side: the top's bench and flow steps, the top's
# mutants, the slice's bench with its mutants and then make test with the
# latency probes, and the slice flow. The unpacked Liberty cache is
# made first because the flow steps read it.
.PHONY: ci ci-top-lane ci-slice-lane ci-function-lane ci-mutants-lane
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@date +%s > $(CI_OUT)/start
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(FLOW_LIB_CACHE)/.done > $(CI_OUT)/libraries.log 2>&1; \
	status=$$?; \
	$(call ci_record,libraries)
	@$(MAKE) --no-print-directory -j 4 ci-top-lane ci-slice-lane ci-function-lane ci-mutants-lane
	@printf '%-17s %5d s\n' 'total (wall)' $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) ))
	@passed=$$(grep -c ' pass ' $(CI_OUT)/steps.txt); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/steps.txt); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-top-lane:
	$(call ci_signoff,bench_top,signoff/rsq_top.toml --only $(CI_TOP_CHECKS))
	$(call ci_make,synth_top,synth-top)
	$(call ci_signoff,early_top,signoff/rsq_top.toml --early $(CI_TOP_SYNTH))

ci-mutants-lane:
	$(call ci_signoff,mutants_top,signoff/rsq_top.toml --only mutants)

ci-function-lane:
	$(call ci_signoff,bench_slice,signoff/rsq_slice.toml --only $(CI_SLICE_CHECKS))
	$(call ci_make,latency,test)

ci-slice-lane:
	$(call ci_make,flow_slice,ci-flow)
	$(call ci_signoff,early_slice,signoff/rsq_slice.toml --early $(CI_SLICE_PLACED))
