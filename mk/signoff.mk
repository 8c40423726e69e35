# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command at each level, then the
# project's own checks. Each step runs even after an earlier one failed, and
# the summary lists every step's result.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := $(SIGNOFF_OUT)/steps.txt

define signoff_step
	@start=$$(date +%s); \
	$(2) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	status=$$?; \
	$(if $(3),tail -n 1 $(SIGNOFF_OUT)/$(1).log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1;) \
	printf '%-16s %-4s %6d s  %s\n' $(1) $$([[ $$status -eq 0 ]] && echo pass || echo FAIL) \
	  $$(( $$(date +%s) - start )) "$$(tail -n 1 $(SIGNOFF_OUT)/$(1).log)" | tee -a $(SIGNOFF_STEPS)
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_OUT)/start
	$(call signoff_step,flow_slice,$(MAKE) --no-print-directory views-slice)
	$(call signoff_step,flow_top,$(MAKE) --no-print-directory gds-top)
	$(call signoff_step,bumps,$(MAKE) --no-print-directory check-bumps)
	$(call signoff_step,signoff_slice,signoff run signoff/rsq_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rsq_slice,verdict)
	$(call signoff_step,signoff_top,signoff run signoff/rsq_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/rsq_top,verdict)
	$(call signoff_step,latency,$(MAKE) --no-print-directory test)
	$(call signoff_step,reset_xcheck,$(MAKE) --no-print-directory reset-xcheck)
	$(call signoff_step,scan_slice,$(MAKE) --no-print-directory scan-shift LEVEL=rsq_slice)
	$(call signoff_step,scan_top,$(MAKE) --no-print-directory scan-shift LEVEL=rsq_top)
	$(call signoff_step,floorplan_slice,$(MAKE) --no-print-directory check-floorplan-slice CHECK_SLICE_ODB=$(BUILD)/rsq_slice/final.odb)
	$(call signoff_step,floorplan_top,$(MAKE) --no-print-directory check-floorplan-top CHECK_TOP_ODB=$(BUILD)/rsq_top/final.odb)
	$(call signoff_step,clock_slice,$(MAKE) --no-print-directory clock-report LEVEL=rsq_slice ODB=$(BUILD)/rsq_slice/final.odb)
	$(call signoff_step,clock_top,$(MAKE) --no-print-directory clock-report LEVEL=rsq_top ODB=$(BUILD)/rsq_top/final.odb)
	$(call signoff_step,vt_share,$(MAKE) --no-print-directory vt-share)
	$(call signoff_step,flat_timing,$(MAKE) --no-print-directory flat-timing SIGNOFF_OUT=$(SIGNOFF_OUT))
	@printf '%-16s %6d s\n' 'total (wall)' $$(( $$(date +%s) - $$(cat $(SIGNOFF_OUT)/start) )) | tee -a $(SIGNOFF_STEPS)
	@! grep -q ' FAIL ' $(SIGNOFF_STEPS)
