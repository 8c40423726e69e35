# LAYOUT ECO
# The late-cell ECO as a netlist patch on the routed base slice. Its cones come
# from the flow's synthesis of the patched slice (synth-eco-slice). The patch
# leaves guides for the changed nets, which the base's own ECO route and final
# stages then route, fill and write into build/rsq_slice_eco, where the ECO's
# sign-off reads them.
ECO_LAYOUT := $(BUILD)/rsq_slice_eco
ECO_BASE_ODB ?= $(SLICE)/final.odb
ECO_CHANGED_MODULES := rsq_bucket_select
ECO_LAYOUT_ENV = LEVEL=rsq_slice ECO_DIR=$(ECO_LAYOUT) ECO_BASE_ODB=$(ECO_BASE_ODB) \
  ECO_NETLIST=$(ECO)/rsq_slice/1_synth.v ECO_INSTANCES=$(ECO)/rsq_slice/1_synth.instances \
  ECO_MODULES="$(ECO_CHANGED_MODULES)" SDC_FILE=$(SLICE_SDC)
ECO_LAYOUT_INPUTS = $(ECO_BASE_ODB) $(SLICE_SDC) $(SLICE_ROUTE) flow/scan.tcl

.PHONY: eco-layout eco-layout-route eco-layout-gds eco-layout-views eco-layout-equiv eco-layout-equiv-base

# PATCH
eco-layout: synth-eco-slice
	$(call flow_stage,rsq_slice_eco,cones,$(ECO_LAYOUT_INPUTS) $(ECO)/rsq_slice/1_synth.v $(ECO)/rsq_slice/1_synth.instances flow/eco_cones.tcl,\
	  $(ECO_LAYOUT)/patch.tcl,$(ECO_LAYOUT_ENV) $(FLOW_OPENROAD) flow/eco_cones.tcl)
	$(call flow_stage,rsq_slice_eco,patch,$(ECO_LAYOUT_INPUTS) $(ECO_LAYOUT)/patch.tcl flow/eco_late_cell.tcl,\
	  $(ECO_LAYOUT)/5_eco_guides.odb,$(ECO_LAYOUT_ENV) $(FLOW_OPENROAD) flow/eco_late_cell.tcl)
	@cp $(ECO)/rsq_slice/1_synth.v $(ECO_LAYOUT)/synth.v
	@cat $(ECO_LAYOUT)/reports/eco_summary.txt

# ROUTE AND FILL
# The base's stages, on the patched guides: the detailed route of the
# changed nets, then fill, names and the final database.
eco-layout-route: eco-layout
	$(call flow_stage,rsq_slice_eco,eco_route,$(ECO_LAYOUT)/5_eco_guides.odb $(SLICE_SDC) $(SLICE_ECO) flow/eco_route.tcl,\
	  $(ECO_LAYOUT)/5_eco.odb,$(ECO_LAYOUT_ENV) $(FLOW_OPENROAD) flow/eco_route.tcl)
	$(call flow_stage,rsq_slice_eco,final,$(ECO_LAYOUT)/5_eco.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/final.tcl $(ROUTED_PARASITICS),\
	  $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v,\
	  $(ECO_LAYOUT_ENV) ROUTED_ODB=$(ECO_LAYOUT)/5_eco.odb $(FLOW_OPENROAD) flow/final.tcl)
	@cat $(ECO_LAYOUT)/reports/final_summary.txt

eco-layout-gds: eco-layout-route
	$(call flow_stage,rsq_slice_eco,gds,$(ECO_LAYOUT)/final.def flow/gds.sh,\
	  $(ECO_LAYOUT)/final.gds,LEVEL=rsq_slice MACRO_LEFS="$(SLICE_MACRO_LEFS)" flow/gds.sh)

# VIEWS
# The hand-off views of the ECO revision, one corner a session, as the base
# writes them.
ECO_VIEW_INPUTS = $(ECO_LAYOUT)/final.odb $(SLICE_SDC) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_slice.tcl
eco-layout-views: eco-layout-gds
	$(call flow_stage,rsq_slice_eco,views_ss,$(ECO_VIEW_INPUTS),\
	  $(ECO_LAYOUT)/views/rsq_slice.lef $(ECO_LAYOUT)/views/rsq_slice_ss.lib,\
	  $(ECO_LAYOUT_ENV) VIEW_CORNER=SS VIEW_FOLDER=views VIEW_ODB=$(ECO_LAYOUT)/final.odb $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice_eco,views_tt,$(ECO_VIEW_INPUTS),\
	  $(ECO_LAYOUT)/views/rsq_slice_tt.lib,\
	  $(ECO_LAYOUT_ENV) VIEW_CORNER=TT VIEW_FOLDER=views VIEW_ODB=$(ECO_LAYOUT)/final.odb $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice_eco,views_ff,$(ECO_VIEW_INPUTS),\
	  $(ECO_LAYOUT)/views/rsq_slice_ff.lib,\
	  $(ECO_LAYOUT_ENV) VIEW_CORNER=FF VIEW_FOLDER=views VIEW_ODB=$(ECO_LAYOUT)/final.odb $(FLOW_OPENROAD) flow/views.tcl)

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, which it must match, and
# against the base RTL, which it must not: the select module's registers
# differ there.
eco-layout-equiv: eco-src
	$(call eco_equiv_run,$(ECO_LAYOUT)/equiv,$(ECO_SLICE_RTL),$(ECO_LAYOUT)/final.v)
	@grep -q '^eco equiv: PASS' $(ECO_LAYOUT)/equiv/result.txt

eco-layout-equiv-base: eco-src
	$(call eco_equiv_run,$(ECO_LAYOUT)/equiv-base-rtl,$(SLICE_RTL),$(ECO_LAYOUT)/final.v)
	@if ! grep -q '^eco equiv: FAIL: [0-9]* outputs differ' $(ECO_LAYOUT)/equiv-base-rtl/result.txt; then \
	  echo "equiv-base-rtl: the check did not find a differing output"; exit 1; \
	elif grep '^  ' $(ECO_LAYOUT)/equiv-base-rtl/result.txt | grep -vq '^  u_bucket_select\.'; then \
	  echo "equiv-base-rtl: outputs outside the select module differ"; exit 1; \
	else \
	  echo "equiv-base-rtl: rejected on $$(grep -c '^  ' $(ECO_LAYOUT)/equiv-base-rtl/result.txt) outputs of the select module"; \
	fi

# THE TOP WITH THE ECO SLICE
# The ECO keeps the slice's outline, pins, pin order and clock tree, so the
# top's routed database serves both revisions. The ECO revision's top takes
# the ECO slice's GDS into its own GDS, and its sign-off run
# (signoff/rsq_top_eco.toml) the ECO slice's views and the patched RTL,
# whose design file is written from the patched copy's own.
TOP_ECO := $(BUILD)/rsq_top_eco
TOP_ECO_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(ECO_LAYOUT)/views/rsq_slice.lef
.PHONY: gds-top-eco eco-top-design
gds-top-eco: eco-top-design
	@test -f $(TOP)/final.def || { echo "gds-top-eco: no routed top in $(TOP)"; exit 1; }
	@test -f $(ECO_LAYOUT)/final.gds || { echo "gds-top-eco: no ECO slice in $(ECO_LAYOUT)"; exit 1; }
	@mkdir -p $(TOP_ECO) && cp $(TOP)/final.def $(TOP_ECO)/final.def
	$(call flow_stage,rsq_top_eco,gds,$(TOP_ECO)/final.def $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/views/rsq_slice.lef flow/gds.sh,\
	  $(TOP_ECO)/final.gds,MACRO_LEFS="$(TOP_ECO_MACRO_LEFS)" BLOCK_GDS=$(ECO_LAYOUT)/final.gds LEVEL=rsq_top flow/gds.sh)

# The top's design file with every source path moved into the patched copy,
# and the bench runs of the ECO slice's sign-off.
eco-top-design: eco-src
	@python3 scripts/eco_design.py $(ECO_SRC)/designs/rsq_top.json $(ECO_SRC) $(ECO_SRC)/designs/rsq_top_eco.json \
	  designs/rsq_slice_eco.json
