# LAYOUT ECO
# The late-cell ECO as a netlist patch on the routed base slice. Its cones come
# from the flow's synthesis of the patched slice (synth-eco-slice), and its
# outputs go to build/rsq_slice_eco, which the ECO's sign-off reads.
SLICE_ECO := $(BUILD)/rsq_slice_eco
ECO_BASE_ODB ?= $(SLICE)/final.odb
ECO_CHANGED_MODULES := rsq_bucket_select
ECO_LAYOUT_ENV = LEVEL_DIR=$(SLICE_ECO) ECO_DIR=$(SLICE_ECO) ECO_BASE_ODB=$(ECO_BASE_ODB) \
  ECO_NETLIST=$(ECO)/rsq_slice/1_synth.v ECO_INSTANCES=$(ECO)/rsq_slice/1_synth.instances \
  ECO_MODULES="$(ECO_CHANGED_MODULES)" SDC_FILE=$(SLICE_SDC)

.PHONY: eco-layout eco-layout-gds eco-layout-views eco-layout-equiv eco-layout-equiv-base

# $(1) step, $(2) inputs, $(3) command
define eco_layout_step
	@mkdir -p $(SLICE_ECO)/logs $(SLICE_ECO)/reports
	@for input in $(2); do test -f $$input || { echo "eco layout $(1): missing input $$input"; exit 1; }; done
	@echo "eco layout $(1): running, log in $(SLICE_ECO)/logs/$(1).log"
	@/usr/bin/time -f "eco layout $(1): %e s, %M kB peak" -o $(SLICE_ECO)/logs/$(1).time \
	  env $(FLOW_ENV) LEVEL=rsq_slice $(ECO_LAYOUT_ENV) $(3) > $(SLICE_ECO)/logs/$(1).log 2>&1 \
	  || { tail -n 25 $(SLICE_ECO)/logs/$(1).log; echo "eco layout $(1): FAILED"; exit 1; }
	@cat $(SLICE_ECO)/logs/$(1).time
endef

eco-layout: synth-eco-slice
	$(call eco_layout_step,cones,$(ECO_BASE_ODB) $(ECO)/rsq_slice/1_synth.v,$(FLOW_OPENROAD) flow/eco_cones.tcl)
	$(call eco_layout_step,patch,$(ECO_BASE_ODB) $(SLICE_ECO)/patch.tcl,$(FLOW_OPENROAD) flow/eco_late_cell.tcl)
	@cat $(SLICE_ECO)/reports/eco_summary.txt
	@cp $(ECO)/rsq_slice/1_synth.v $(SLICE_ECO)/synth.v

eco-layout-gds:
	$(call eco_layout_step,gds,$(SLICE_ECO)/final.def flow/gds.sh,MACRO_LEFS="$(SLICE_MACRO_LEFS)" flow/gds.sh)

# The hand-off views of the ECO revision, one corner a session, as the base
# writes them.
eco-layout-views:
	$(call eco_layout_step,views_ss,$(SLICE_ECO)/final.odb,VIEW_CORNER=SS VIEW_FOLDER=views VIEW_ODB=$(SLICE_ECO)/final.odb $(FLOW_OPENROAD) flow/views.tcl)
	$(call eco_layout_step,views_tt,$(SLICE_ECO)/final.odb,VIEW_CORNER=TT VIEW_FOLDER=views VIEW_ODB=$(SLICE_ECO)/final.odb $(FLOW_OPENROAD) flow/views.tcl)
	$(call eco_layout_step,views_ff,$(SLICE_ECO)/final.odb,VIEW_CORNER=FF VIEW_FOLDER=views VIEW_ODB=$(SLICE_ECO)/final.odb $(FLOW_OPENROAD) flow/views.tcl)

# The routed ECO netlist against the patched RTL, which it must match, and
# against the base RTL, which it must not: the select module's registers
# differ there.
eco-layout-equiv:
	$(call eco_equiv_run,$(SLICE_ECO)/equiv,$(ECO_SLICE_RTL),$(SLICE_ECO)/final.v)
	@grep -q '^eco equiv: PASS' $(SLICE_ECO)/equiv/result.txt

eco-layout-equiv-base:
	$(call eco_equiv_run,$(SLICE_ECO)/equiv-base-rtl,$(SLICE_RTL),$(SLICE_ECO)/final.v)
	@if ! grep -q '^eco equiv: FAIL: [0-9]* outputs differ' $(SLICE_ECO)/equiv-base-rtl/result.txt; then \
	  echo "equiv-base-rtl: the check did not find a differing output"; exit 1; \
	elif grep '^  ' $(SLICE_ECO)/equiv-base-rtl/result.txt | grep -vq '^  u_bucket_select\.'; then \
	  echo "equiv-base-rtl: outputs outside the select module differ"; exit 1; \
	else \
	  echo "equiv-base-rtl: rejected on $$(grep -c '^  ' $(SLICE_ECO)/equiv-base-rtl/result.txt) outputs of the select module"; \
	fi
