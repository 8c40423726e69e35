# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command at each level, then the
# project's own checks. Steps that do not wait for each other run side by
# side, each on the threads set below. Each step runs even after an earlier
# one failed, unless it needs that one's output, and the summary lists every
# step's result.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps.txt
SIGNOFF_JOBS ?= 8
SIGNOFF_COMMAND ?= signoff
# --release applies the release bars at every level: an open item then fails.
SIGNOFF_FLAGS ?=

# THREAD SPLIT
# While the slice is built, its detailed route sets the pace, and the top's
# placement, then its tree and global route (mostly one thread each), run
# beside it. The top's detailed route and routed ECO wait for the routed
# slice's views, and the slice's sign-off run and its own checks run beside
# them. The top's sign-off run then takes the machine but for the top's own
# checks, which run one after another.
SIGNOFF_THREADS_SLICE_FLOW ?= 10
SIGNOFF_THREADS_TOP_PLACE ?= 4
SIGNOFF_THREADS_TOP_GRT ?= 5
SIGNOFF_THREADS_TOP_FLOW ?= 11
SIGNOFF_CORES_SLICE ?= 4
SIGNOFF_CORES_TOP ?= 12

# STEPS
# A step is declared with signoff_step and joins make signoff by itself.
# Steps of another revision (the ECO's flow, its own sign-off runs) go in a
# file under mk/ whose name sorts after this one, for example
# mk/signoff_eco.mk, which may also set the thread split again: the
# variables above are read when a step starts.
# $(1) step, $(2) steps whose success it needs, $(3) steps it only follows,
# $(4) command, $(5) set for a sign-off run, whose verdict line is read
SIGNOFF_ALL_STEPS :=

define signoff_step
SIGNOFF_ALL_STEPS += $(1)
.PHONY: signoff-$(1)
signoff-steps: signoff-$(1)
signoff-$(1): $(foreach step,$(2) $(3),signoff-$(step)) | signoff-start
	@start=$$$$(date +%s); \
	log=$(SIGNOFF_OUT)/$(1).log; \
	failed_needs=""; \
	for need in $(2); do \
	  grep -qx pass $(SIGNOFF_OUT)/$$$$need.status 2> /dev/null || failed_needs="$$$$failed_needs $$$$need"; \
	done; \
	if [[ -n "$$$$failed_needs" ]]; then \
	  echo "not run, since it needs the output of$$$$failed_needs, which failed" > $$$$log; \
	  status=1; \
	else \
	  $(4) > $$$$log 2>&1; \
	  status=$$$$?; \
	  $(if $(5),tail -n 1 $$$$log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1;) \
	fi; \
	result=$$$$([[ $$$$status -eq 0 ]] && echo pass || echo FAIL); \
	echo $$$$result > $(SIGNOFF_OUT)/$(1).status; \
	printf '%-16s %-4s %6d s  from %6d s  %s\n' $(1) $$$$result $$$$(( $$$$(date +%s) - start )) \
	  $$$$(( start - $$$$(cat $(SIGNOFF_OUT)/start) )) "$$$$(tail -n 1 $$$$log)" | tee -a $(SIGNOFF_STEPS)
endef

signoff_make = $(MAKE) --no-print-directory

# SLICE, AND THE TOP'S PLACEMENT BESIDE IT
$(eval $(call signoff_step,slice_place,,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_SLICE_FLOW) place-views-slice))
$(eval $(call signoff_step,top_synth,,,\
  $$(signoff_make) THREADS=1 synth-top))
$(eval $(call signoff_step,reset_xcheck,,,\
  $$(signoff_make) reset-xcheck))
$(eval $(call signoff_step,latency,,,\
  $$(signoff_make) test))
$(eval $(call signoff_step,slice_cts,slice_place,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_SLICE_FLOW) -o place-slice cts-views-slice))
$(eval $(call signoff_step,flow_slice,slice_cts,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_SLICE_FLOW) -o cts-slice views-slice))
$(eval $(call signoff_step,top_place,slice_place top_synth,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_TOP_PLACE) -o place-views-slice -o synth-top place-top))

# TOP'S TREE AND GLOBAL ROUTE BESIDE THE SLICE'S ROUTE, AGAINST THE VIEWS OF
# THE SLICE'S TREE STAGE
$(eval $(call signoff_step,top_grt,top_place slice_cts,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_TOP_GRT) -o place-top -o cts-views-slice grt-top))

# TOP, BESIDE THE SLICE'S SIGN-OFF
$(eval $(call signoff_step,flow_top,top_grt flow_slice,,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_TOP_FLOW) -o grt-top -o views-slice gds-top))
$(eval $(call signoff_step,signoff_slice,flow_slice,,\
  $$(SIGNOFF_COMMAND) run signoff/rsq_slice.toml $$(SIGNOFF_FLAGS) -j $$(SIGNOFF_CORES_SLICE) --out $(SIGNOFF_OUT)/rsq_slice,verdict))
$(eval $(call signoff_step,scan_slice,flow_slice,,\
  $$(signoff_make) THREADS=1 scan-shift LEVEL=rsq_slice))
$(eval $(call signoff_step,floorplan_slice,flow_slice,scan_slice,\
  $$(signoff_make) THREADS=1 check-floorplan-slice CHECK_SLICE_ODB=$(BUILD)/rsq_slice/final.odb))
$(eval $(call signoff_step,clock_slice,flow_slice,floorplan_slice,\
  $$(signoff_make) clock-report LEVEL=rsq_slice ODB=$(BUILD)/rsq_slice/final.odb))

# TOP'S SIGN-OFF, AND ITS OWN CHECKS ONE AFTER ANOTHER
# The top's run follows the slice's, whose verdict its levels check reads.
# The top's scan check writes the slice's scan netlist again, so it follows
# the slice's.
$(eval $(call signoff_step,signoff_top,flow_top,signoff_slice,\
  $$(SIGNOFF_COMMAND) run signoff/rsq_top.toml $$(SIGNOFF_FLAGS) -j $$(SIGNOFF_CORES_TOP) --out $(SIGNOFF_OUT)/rsq_top,verdict))
$(eval $(call signoff_step,bumps,flow_top,,\
  $$(signoff_make) THREADS=1 check-bumps))
$(eval $(call signoff_step,scan_top,flow_top,bumps scan_slice,\
  $$(signoff_make) THREADS=1 scan-shift LEVEL=rsq_top))
$(eval $(call signoff_step,floorplan_top,flow_top,scan_top,\
  $$(signoff_make) THREADS=1 check-floorplan-top CHECK_TOP_ODB=$(BUILD)/rsq_top/final.odb))
$(eval $(call signoff_step,clock_top,flow_top,floorplan_top,\
  $$(signoff_make) clock-report LEVEL=rsq_top ODB=$(BUILD)/rsq_top/final.odb))
$(eval $(call signoff_step,vt_share,flow_slice flow_top,clock_top,\
  $$(signoff_make) vt-share))
$(eval $(call signoff_step,flat_timing,,signoff_slice signoff_top vt_share,\
  $$(signoff_make) flat-timing SIGNOFF_OUT=$(SIGNOFF_OUT)))

# RUN AND SUMMARY
# The liberty cache is made once, ahead of the steps, since several of them
# would otherwise write it at the same time.
.PHONY: signoff signoff-start signoff-steps
signoff-start: $(FLOW_LIB_CACHE)/.done
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_STEPS) $(SIGNOFF_OUT)/*.status
	@date +%s > $(SIGNOFF_OUT)/start

# A step that left no line in the summary did not run, and fails the run.
signoff:
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@printf '%-16s %6d s\n' 'total (wall)' $$(( $$(date +%s) - $$(cat $(SIGNOFF_OUT)/start) )) | tee -a $(SIGNOFF_STEPS)
	@missing=0; \
	for step in $(SIGNOFF_ALL_STEPS); do \
	  grep -q "^$$step " $(SIGNOFF_STEPS) || { echo "$$step: no result"; missing=1; }; \
	done; \
	test $$missing -eq 0 && ! grep -q ' FAIL ' $(SIGNOFF_STEPS)

# The step graph on stand-ins from tests/cases: with the slice's flow
# stopped, the steps that need it must fail unrun while the others run, and
# a sign-off run without a verdict must fail. Either case must fail the run.
SIGNOFF_SELFTEST := $(BUILD)/signoff_selftest
.PHONY: signoff-selftest
signoff-selftest:
	@failed=0; \
	for case in stage_fails no_verdict; do \
	  out=$(SIGNOFF_SELFTEST)/$$case; rm -rf $$out; mkdir -p $$out/flow/lib; touch $$out/flow/lib/.done; \
	  stand_in=$$([[ $$case == stage_fails ]] && echo tests/cases/signoff_stage_fails.sh || echo true); \
	  if $(MAKE) --no-print-directory signoff BUILD=$$out signoff_make=$$stand_in \
	       SIGNOFF_COMMAND=tests/cases/signoff_no_verdict.sh > $$out/make.log 2>&1; then \
	    echo "$$case: make signoff passed"; failed=1; \
	  fi; \
	  steps=$$out/signoff/steps.txt; \
	  expected=$$(sed -n 's/^# expect: //p' tests/cases/signoff_$$case.sh); \
	  grep -Eq "^$$expected" $$steps || { echo "$$case: no '$$expected' in $$steps"; failed=1; }; \
	  if [[ $$case == stage_fails ]]; then \
	    grep -Eq '^flow_top +FAIL .*not run' $$steps || { echo "$$case: flow_top ran without the slice"; failed=1; }; \
	    grep -Eq '^top_place +pass' $$steps || { echo "$$case: top_place did not run"; failed=1; }; \
	  else \
	    grep -Eq '^signoff_top +FAIL' $$steps || { echo "$$case: signoff_top passed without a verdict"; failed=1; }; \
	    grep -Eq '^flat_timing +pass' $$steps || { echo "$$case: flat_timing did not run"; failed=1; }; \
	  fi; \
	  echo "$$case: $$(grep -c ' FAIL ' $$steps) of $$(grep -vc '^total' $$steps) steps failed"; \
	done; \
	test $$failed -eq 0
