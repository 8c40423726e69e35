# ECO REVISION
# The late-cell ECO is patched into the routed base slice once the slice's
# own checks have run, beside the top's flow, and is then signed off and its
# chains shifted like the base slice's.

# THREAD SPLIT
# While the ECO's layout runs, the top's flow and the base slice's sign-off
# run beside it: 8, 4 and 3 threads. The ECO's sign-off then takes the base
# slice's cores, and the top's sign-off waits for it.
SIGNOFF_THREADS_TOP_FLOW = 8
SIGNOFF_THREADS_ECO_LAYOUT ?= 3

# The two tops' sign-off runs go side by side once the tops' GDS are
# written, on 7 cores each.
SIGNOFF_CORES_TOP = 7
SIGNOFF_CORES_TOP_ECO ?= 7

# STEPS
$(eval $(call signoff_step,eco_layout,flow_slice,clock_slice,\
  $$(signoff_make) THREADS=$$(SIGNOFF_THREADS_ECO_LAYOUT) eco-layout-views))
$(eval $(call signoff_step,eco_equiv,eco_layout,,\
  $$(signoff_make) THREADS=1 eco-layout-equiv eco-layout-equiv-base))
$(eval $(call signoff_step,signoff_eco,eco_layout,signoff_slice,\
  $$(SIGNOFF_COMMAND) run signoff/rsq_slice_eco.toml $$(SIGNOFF_FLAGS) -j $$(SIGNOFF_CORES_SLICE) --out $(SIGNOFF_OUT)/rsq_slice_eco,verdict))
$(eval $(call signoff_step,scan_eco,eco_layout,,\
  $$(signoff_make) THREADS=1 scan-shift LEVEL=rsq_slice SCAN_OUT=$(CHECKS_OUT)/scan_eco \
  SCAN_ODB_rsq_slice=$(ECO_LAYOUT)/final.odb))

signoff-signoff_top: signoff-signoff_eco

# THE TOP WITH THE ECO SLICE
$(eval $(call signoff_step,gds_top_eco,flow_top eco_layout,,\
  $$(signoff_make) THREADS=1 gds-top-eco))
$(eval $(call signoff_step,signoff_top_eco,gds_top_eco,signoff_eco signoff_slice,\
  $$(SIGNOFF_COMMAND) run signoff/rsq_top_eco.toml $$(SIGNOFF_FLAGS) -j $$(SIGNOFF_CORES_TOP_ECO) --out $(SIGNOFF_OUT)/rsq_top_eco,verdict))
