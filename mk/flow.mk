# IMPLEMENTATION FLOW
PYTHON_EXE ?= python3
FLOW_LIB_CACHE := $(BUILD)/flow/lib
FLOW_ENV = FLOW_HOME=$(FLOW_HOME) LIB_CACHE=$(FLOW_LIB_CACHE) THREADS=$(THREADS) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen

# RTL in the order of the design file, with each pattern expanded in name
# order and each file read once.
define rtl_files
$(shell $(PYTHON_EXE) -c 'import glob, json, os, sys; \
path = "designs/$(1).json" if os.path.exists("designs/$(1).json") else None; \
patterns = json.load(open(path))["files"] if path else ["rtl/rsq_pkg.sv", "rtl/*.sv"]; \
seen = []; \
[seen.append(f) for p in patterns for f in sorted(glob.glob(p)) if f not in seen]; \
print(" ".join(seen))')
endef

# The mode constraints are the project's. A missing file stops the flow.
flow_sdc = constraints/$(1)_func.sdc
mode_sdc = constraints/$(1)_$(2).sdc

# Each stage reruns when the content of its inputs changes, and only then:
# the hash of its inputs is kept beside its outputs. The list of inputs joins
# the hash with the build folder written as build/, so that a copy of the
# build folder elsewhere keeps its stages.
# $(1) level, $(2) stage, $(3) inputs, $(4) outputs, $(5) command
define flow_stage
	@set -o pipefail; \
	dir=$(BUILD)/$(1); mkdir -p $$dir/logs; \
	for input in $(3); do \
	  test -f $$input || { echo "$(1) $(2): missing input $$input"; exit 1; }; \
	done; \
	hash=$$( { cat $(3); echo "$(subst $(BUILD)/,build/,$(3))"; } | sha256sum | cut -d' ' -f1); \
	if [[ -f $$dir/.$(2).hash && "$$(cat $$dir/.$(2).hash)" == "$$hash" ]] && ls $(4) > /dev/null 2>&1; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$dir/.$(2).hash; \
	  echo "$(1) $(2): running, log in $$dir/logs/$(2).log"; \
	  if ! /usr/bin/time -f "$(1) $(2): %e s, %M kB peak" -o $$dir/logs/$(2).time \
	       env $(FLOW_ENV) LEVEL=$(1) LEVEL_DIR=$$dir $(5) > $$dir/logs/$(2).log 2>&1; then \
	    tail -n 25 $$dir/logs/$(2).log; \
	    echo "$(1) $(2): FAILED"; \
	    exit 1; \
	  fi; \
	  cat $$dir/logs/$(2).time; \
	  echo $$hash > $$dir/.$(2).hash; \
	fi
endef

FLOW_COMMON := flow/platform.tcl flow/common.tcl
FLOW_OPENROAD := openroad -no_init -exit -threads $(THREADS)

$(FLOW_LIB_CACHE)/.done:
	@mkdir -p $(@D)
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib.gz; do \
	  gunzip -c $$lib > $(@D)/$$(basename $$lib .gz); \
	done
	@touch $@

# SLICE
SLICE_RTL = $(call rtl_files,rsq_slice)
SLICE_SDC = $(call flow_sdc,rsq_slice)
SLICE := $(BUILD)/rsq_slice

.PHONY: synth-slice floorplan-slice gpl-slice place-slice views-slice
synth-slice: $(FLOW_LIB_CACHE)/.done
	$(call flow_stage,rsq_slice,synth,$(SLICE_RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/rsq_slice.tcl,\
	  $(SLICE)/1_synth.v,RTL_FILES="$(SLICE_RTL)" yosys -c flow/synth.tcl)
	@cp $(SLICE)/1_synth.v $(SLICE)/synth.v
	@cat $(SLICE)/reports/synth_summary.txt

floorplan-slice: synth-slice
	$(call flow_stage,rsq_slice,floorplan,$(SLICE)/1_synth.v $(SLICE)/1_synth.instances $(SLICE_SDC) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/rsq_slice.tcl flow/rsq_slice_floorplan.tcl flow/rsq_slice_pdn.tcl,\
	  $(SLICE)/2_floorplan.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/floorplan.tcl)

# The placed design is then read in each mode as sign-off reads it, and an
# unconstrained endpoint in either stops the flow.
gpl-slice: floorplan-slice
	$(call flow_stage,rsq_slice,global_place,$(SLICE)/2_floorplan.odb $(SLICE)/1_synth.instances $(SLICE_SDC) $(FLOW_COMMON) \
	  flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/macros.tcl flow/rsq_slice.tcl,\
	  $(SLICE)/3_place_gp.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/global_place.tcl)
	$(call flow_stage,rsq_slice,mode_func,$(SLICE)/3_place_gp.odb $(call mode_sdc,rsq_slice,func) $(FLOW_COMMON) flow/mode_check.tcl flow/rsq_slice.tcl,\
	  $(SLICE)/reports/check_setup_func.txt,MODE=func MODE_ODB=$(SLICE)/3_place_gp.odb SDC_FILE=$(call mode_sdc,rsq_slice,func) $(FLOW_OPENROAD) flow/mode_check.tcl)
	$(call flow_stage,rsq_slice,mode_shift,$(SLICE)/3_place_gp.odb $(call mode_sdc,rsq_slice,shift) $(FLOW_COMMON) flow/mode_check.tcl flow/rsq_slice.tcl,\
	  $(SLICE)/reports/check_setup_shift.txt,MODE=shift MODE_ODB=$(SLICE)/3_place_gp.odb SDC_FILE=$(call mode_sdc,rsq_slice,shift) $(FLOW_OPENROAD) flow/mode_check.tcl)

place-slice: gpl-slice
	$(call flow_stage,rsq_slice,detail_place,$(SLICE)/3_place_gp.odb $(SLICE_SDC) $(FLOW_COMMON) flow/detail_place.tcl flow/rsq_slice.tcl,\
	  $(SLICE)/3_place.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/detail_place.tcl)
	@cat $(SLICE)/reports/place_summary.txt

ROUTE_COMMON = $(FLOW_COMMON) flow/route_common.tcl
ROUTED_PARASITICS = flow/parasitics.tcl
SLICE_ROUTE = $(ROUTE_COMMON) flow/rsq_slice.tcl flow/rsq_slice_route.tcl
SLICE_MACRO_LEFS = $(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

.PHONY: cts-slice grt-slice route-slice eco-slice final-slice gds-slice
cts-slice: place-slice
	$(call flow_stage,rsq_slice,cts,$(SLICE)/3_place.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl,\
	  $(SLICE)/4_cts_tree.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/cts.tcl)
	$(call flow_stage,rsq_slice,cts_repair,$(SLICE)/4_cts_tree.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/cts_repair.tcl,\
	  $(SLICE)/4_cts.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/cts_repair.tcl)
	@cat $(SLICE)/reports/cts_summary.txt

grt-slice: cts-slice
	$(call flow_stage,rsq_slice,global_route,$(SLICE)/4_cts.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/global_route.tcl,\
	  $(SLICE)/5_grt.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/global_route.tcl)
	@cat $(SLICE)/reports/grt_summary.txt

route-slice: grt-slice
	$(call flow_stage,rsq_slice,detail_route,$(SLICE)/5_grt.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/detail_route.tcl $(ROUTED_PARASITICS),\
	  $(SLICE)/5_route.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/detail_route.tcl)

# The last violations are repaired on the routed database, where only new
# and resized cells move and only the nets that the repair changed are routed
# again. The repair with its new guides and the detailed route are stages of
# their own, since the route alone needs 25 GB at the top. Both levels'
# chains take it.
SLICE_ECO = $(SLICE_ROUTE) flow/eco_common.tcl $(ROUTED_PARASITICS)
.PHONY: eco-repair-slice
eco-repair-slice: route-slice
	$(call flow_stage,rsq_slice,eco,$(SLICE)/5_route.odb $(SLICE)/5_route.spef $(SLICE_SDC) $(SLICE_ECO) flow/eco.tcl,\
	  $(SLICE)/5_eco_guides.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/eco.tcl)

eco-slice: eco-repair-slice
	$(call flow_stage,rsq_slice,eco_route,$(SLICE)/5_eco_guides.odb $(SLICE_SDC) $(SLICE_ECO) flow/eco_route.tcl,\
	  $(SLICE)/5_eco.odb,SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/eco_route.tcl)
	@cat $(SLICE)/reports/eco_summary.txt

final-slice: eco-slice
	$(call flow_stage,rsq_slice,final,$(SLICE)/5_eco.odb $(SLICE_SDC) $(SLICE_ROUTE) flow/final.tcl $(ROUTED_PARASITICS),\
	  $(SLICE)/final.odb $(SLICE)/final.def,ROUTED_ODB=$(SLICE)/5_eco.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/final.tcl)
	@cat $(SLICE)/reports/final_summary.txt

gds-slice: final-slice
	$(call flow_stage,rsq_slice,gds,$(SLICE)/final.def flow/gds.sh,\
	  $(SLICE)/final.gds,MACRO_LEFS="$(SLICE_MACRO_LEFS)" flow/gds.sh)

# The top is placed against views of the placed slice, which its outline and
# pins already fix, so that it need not wait for the slice's routing.
SLICE_PLACE_VIEW_INPUTS = $(SLICE)/3_place.odb $(SLICE_SDC) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_slice.tcl
.PHONY: place-views-slice
place-views-slice: place-slice
	$(call flow_stage,rsq_slice,place_views_ss,$(SLICE_PLACE_VIEW_INPUTS),\
	  $(SLICE)/views_place/rsq_slice.lef $(SLICE)/views_place/rsq_slice_ss.lib,VIEW_CORNER=SS VIEW_FOLDER=views_place VIEW_ODB=$(SLICE)/3_place.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice,place_views_ff,$(SLICE_PLACE_VIEW_INPUTS),\
	  $(SLICE)/views_place/rsq_slice_ff.lib,VIEW_CORNER=FF VIEW_FOLDER=views_place VIEW_ODB=$(SLICE)/3_place.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)

# The top builds its tree and routes against views of the slice's tree
# stage, which give the slice's clock insertion on the placement estimate of
# its tree, so that the top need not wait for the slice's route and ECO. Its
# routed ECO and final stage time it against the routed slice's views, and
# repair what the difference leaves.
SLICE_CTS_VIEW_INPUTS = $(SLICE)/4_cts.odb $(SLICE_SDC) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_slice.tcl
.PHONY: cts-views-slice
cts-views-slice: cts-slice
	$(call flow_stage,rsq_slice,cts_views_ss,$(SLICE_CTS_VIEW_INPUTS),\
	  $(SLICE)/views_cts/rsq_slice.lef $(SLICE)/views_cts/rsq_slice_ss.lib,VIEW_CORNER=SS VIEW_FOLDER=views_cts VIEW_ODB=$(SLICE)/4_cts.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice,cts_views_ff,$(SLICE_CTS_VIEW_INPUTS),\
	  $(SLICE)/views_cts/rsq_slice_ff.lib,VIEW_CORNER=FF VIEW_FOLDER=views_cts VIEW_ODB=$(SLICE)/4_cts.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)

# The hand-off views come from the routed slice, one corner a session.
SLICE_VIEW_INPUTS = $(SLICE)/final.odb $(SLICE_SDC) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_slice.tcl
views-slice: gds-slice
	$(call flow_stage,rsq_slice,views_ss,$(SLICE_VIEW_INPUTS),\
	  $(SLICE)/views/rsq_slice.lef $(SLICE)/views/rsq_slice_ss.lib,VIEW_CORNER=SS VIEW_FOLDER=views VIEW_ODB=$(SLICE)/final.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice,views_tt,$(SLICE_VIEW_INPUTS),\
	  $(SLICE)/views/rsq_slice_tt.lib,VIEW_CORNER=TT VIEW_FOLDER=views VIEW_ODB=$(SLICE)/final.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,rsq_slice,views_ff,$(SLICE_VIEW_INPUTS),\
	  $(SLICE)/views/rsq_slice_ff.lib,VIEW_CORNER=FF VIEW_FOLDER=views VIEW_ODB=$(SLICE)/final.odb SDC_FILE=$(SLICE_SDC) $(FLOW_OPENROAD) flow/views.tcl)

# TOP
# The slices are hard blocks at the top, read from the views of the placed
# slice.
TOP_RTL = $(call rtl_files,rsq_top)
TOP_SDC = $(call flow_sdc,rsq_top)
TOP := $(BUILD)/rsq_top
TOP_PLACE_VIEWS := $(SLICE)/views_place/rsq_slice.lef $(SLICE)/views_place/rsq_slice_ss.lib $(SLICE)/views_place/rsq_slice_ff.lib
TOP_VIEWS := $(SLICE)/views/rsq_slice.lef $(SLICE)/views/rsq_slice_ss.lib $(SLICE)/views/rsq_slice_ff.lib
TOP_CTS_VIEWS := $(SLICE)/views_cts/rsq_slice.lef $(SLICE)/views_cts/rsq_slice_ss.lib $(SLICE)/views_cts/rsq_slice_ff.lib

.PHONY: synth-top floorplan-top gpl-top place-top
synth-top: $(FLOW_LIB_CACHE)/.done
	$(call flow_stage,rsq_top,synth,$(TOP_RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/rsq_top.tcl,\
	  $(TOP)/1_synth.v,RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)
	@cp $(TOP)/1_synth.v $(TOP)/synth.v
	@cat $(TOP)/reports/synth_summary.txt

floorplan-top: synth-top place-views-slice
	$(call flow_stage,rsq_top,floorplan,$(TOP)/1_synth.v $(TOP)/1_synth.instances $(TOP_SDC) $(TOP_PLACE_VIEWS) $(FLOW_COMMON) \
	  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/rsq_top.tcl flow/rsq_top_floorplan.tcl flow/rsq_top_pdn.tcl,\
	  $(TOP)/2_floorplan.odb,BLOCK_VIEWS=views_place SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/floorplan.tcl)

gpl-top: floorplan-top
	$(call flow_stage,rsq_top,global_place,$(TOP)/2_floorplan.odb $(TOP)/1_synth.instances $(TOP_SDC) $(TOP_PLACE_VIEWS) $(FLOW_COMMON) \
	  flow/global_place.tcl flow/scan.tcl flow/spares.tcl flow/macros.tcl flow/rsq_top.tcl,\
	  $(TOP)/3_place_gp.odb,BLOCK_VIEWS=views_place SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/global_place.tcl)
	$(call flow_stage,rsq_top,mode_func,$(TOP)/3_place_gp.odb $(call mode_sdc,rsq_top,func) $(TOP_PLACE_VIEWS) $(FLOW_COMMON) flow/mode_check.tcl flow/rsq_top.tcl,\
	  $(TOP)/reports/check_setup_func.txt,BLOCK_VIEWS=views_place MODE=func MODE_ODB=$(TOP)/3_place_gp.odb SDC_FILE=$(call mode_sdc,rsq_top,func) $(FLOW_OPENROAD) flow/mode_check.tcl)
	$(call flow_stage,rsq_top,mode_shift,$(TOP)/3_place_gp.odb $(call mode_sdc,rsq_top,shift) $(TOP_PLACE_VIEWS) $(FLOW_COMMON) flow/mode_check.tcl flow/rsq_top.tcl,\
	  $(TOP)/reports/check_setup_shift.txt,BLOCK_VIEWS=views_place MODE=shift MODE_ODB=$(TOP)/3_place_gp.odb SDC_FILE=$(call mode_sdc,rsq_top,shift) $(FLOW_OPENROAD) flow/mode_check.tcl)

place-top: gpl-top
	$(call flow_stage,rsq_top,detail_place,$(TOP)/3_place_gp.odb $(TOP_SDC) $(TOP_PLACE_VIEWS) $(FLOW_COMMON) flow/detail_place.tcl flow/rsq_top.tcl,\
	  $(TOP)/3_place.odb,BLOCK_VIEWS=views_place SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/detail_place.tcl)
	@cat $(TOP)/reports/place_summary.txt

TOP_ROUTE = $(ROUTE_COMMON) flow/rsq_top.tcl flow/rsq_top_route.tcl
TOP_MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(SLICE)/views/rsq_slice.lef

.PHONY: cts-top grt-top route-top eco-top final-top gds-top
cts-top: place-top cts-views-slice
	$(call flow_stage,rsq_top,cts,$(TOP)/3_place.odb $(TOP_SDC) $(TOP_CTS_VIEWS) $(TOP_ROUTE) flow/cts.tcl flow/clock_spine.tcl flow/clock_balance.tcl flow/scan_order.tcl,\
	  $(TOP)/4_cts_tree.odb,BLOCK_VIEWS=views_cts SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/cts.tcl)
	$(call flow_stage,rsq_top,cts_repair,$(TOP)/4_cts_tree.odb $(TOP_SDC) $(TOP_CTS_VIEWS) $(TOP_ROUTE) flow/cts_repair.tcl,\
	  $(TOP)/4_cts.odb,BLOCK_VIEWS=views_cts SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/cts_repair.tcl)
	@cat $(TOP)/reports/cts_summary.txt

grt-top: cts-top
	$(call flow_stage,rsq_top,global_route,$(TOP)/4_cts.odb $(TOP_SDC) $(TOP_CTS_VIEWS) $(TOP_ROUTE) flow/global_route.tcl,\
	  $(TOP)/5_grt.odb,BLOCK_VIEWS=views_cts SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/global_route.tcl)
	@cat $(TOP)/reports/grt_summary.txt

route-top: grt-top
	$(call flow_stage,rsq_top,detail_route,$(TOP)/5_grt.odb $(TOP_SDC) $(TOP_CTS_VIEWS) $(TOP_ROUTE) flow/detail_route.tcl $(ROUTED_PARASITICS),\
	  $(TOP)/5_route.odb,BLOCK_VIEWS=views_cts SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/detail_route.tcl)

TOP_ECO = $(TOP_ROUTE) flow/eco_common.tcl $(ROUTED_PARASITICS)
.PHONY: eco-repair-top
eco-repair-top: route-top views-slice
	$(call flow_stage,rsq_top,eco,$(TOP)/5_route.odb $(TOP)/5_route.spef $(TOP_SDC) $(TOP_VIEWS) $(TOP_ECO) flow/eco.tcl,\
	  $(TOP)/5_eco_guides.odb,SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/eco.tcl)

eco-top: eco-repair-top
	$(call flow_stage,rsq_top,eco_route,$(TOP)/5_eco_guides.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_ECO) flow/eco_route.tcl,\
	  $(TOP)/5_eco.odb,SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/eco_route.tcl)
	@cat $(TOP)/reports/eco_summary.txt

# The top's last violations are repaired on its routed database (run record
# Route-6), and the final stage fills the repaired database.
final-top: eco-top
	$(call flow_stage,rsq_top,final,$(TOP)/5_eco.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_ROUTE) flow/final.tcl $(ROUTED_PARASITICS),\
	  $(TOP)/final.odb $(TOP)/final.def,ROUTED_ODB=$(TOP)/5_eco.odb SDC_FILE=$(TOP_SDC) $(FLOW_OPENROAD) flow/final.tcl)
	@cat $(TOP)/reports/final_summary.txt

gds-top: final-top
	$(call flow_stage,rsq_top,gds,$(TOP)/final.def $(SLICE)/final.gds $(SLICE)/views/rsq_slice.lef flow/gds.sh,\
	  $(TOP)/final.gds,MACRO_LEFS="$(TOP_MACRO_LEFS)" BLOCK_GDS=$(SLICE)/final.gds flow/gds.sh)

# FLOORPLAN AND SCAN CHECK
CHECK_SLICE_ODB ?= $(SLICE)/3_place_gp.odb
CHECK_TOP_ODB ?= $(TOP)/3_place_gp.odb
CHECK_FLOORPLAN = $(FLOW_OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan-slice check-floorplan-top check-floorplan-selftest ci-flow
check-floorplan-slice:
	@CHECK_LEVEL=rsq_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_SETTINGS=flow/rsq_slice.tcl \
	  CHECK_CHAINS=$(SLICE)/scan_chains.txt $(CHECK_FLOORPLAN)

check-floorplan-top:
	@CHECK_LEVEL=rsq_top CHECK_ODB=$(CHECK_TOP_ODB) CHECK_SETTINGS=flow/rsq_top.tcl \
	  CHECK_CHAINS=$(TOP)/scan_chains.txt $(CHECK_FLOORPLAN)

# Each bad case must make the check fail, with its own finding.
check-floorplan-selftest: gpl-slice
	@failed=0; \
	for case in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_LEVEL=rsq_slice CHECK_ODB=$(CHECK_SLICE_ODB) CHECK_SETTINGS=$$case \
	       CHECK_CHAINS=$(SLICE)/scan_chains.txt $(CHECK_FLOORPLAN) > $(BUILD)/flow/selftest.log 2>&1; then \
	    echo "$$case: the check passed a bad case"; failed=1; \
	  elif ! grep -q "$$expected" $(BUILD)/flow/selftest.log; then \
	    echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $(BUILD)/flow/selftest.log; failed=1; \
	  else \
	    echo "$$case: rejected, $$(grep -m1 "$$expected" $(BUILD)/flow/selftest.log)"; \
	  fi; \
	done; \
	test $$failed -eq 0

# The bad case must stop the mode check with its finding.
.PHONY: mode-check-selftest
mode-check-selftest: gpl-slice
	@case=tests/cases/mode_enable_held.sdc; dir=$(BUILD)/flow/mode_selftest; log=$$dir/mode_check.log; \
	mkdir -p $$dir; expected=$$(sed -n 's/^# expect: //p' $$case); \
	if env $(FLOW_ENV) LEVEL=rsq_slice LEVEL_DIR=$$dir MODE=shift MODE_ODB=$(SLICE)/3_place_gp.odb SDC_FILE=$$case \
	     $(FLOW_OPENROAD) flow/mode_check.tcl > $$log 2>&1; then \
	  echo "$$case: the check passed a bad case"; exit 1; \
	elif [[ -z "$$expected" ]] || ! grep -q "$$expected" $$log; then \
	  echo "$$case: the check failed without the finding '$$expected'"; tail -n 5 $$log; exit 1; \
	else \
	  echo "$$case: rejected, $$(grep -m1 "$$expected" $$log)"; \
	fi

ci-flow: gpl-slice
	@$(MAKE) --no-print-directory check-floorplan-slice
	@$(MAKE) --no-print-directory check-floorplan-selftest
	@$(MAKE) --no-print-directory mode-check-selftest

# BUMP SOURCES
# The sign-off sources of the top's supply, generated from its power grid and
# committed with the sign-off configuration.
.PHONY: bumps check-bumps check-bumps-selftest
bumps: floorplan-top
	@BUMP_ODB=$(TOP)/2_floorplan.odb BUMP_TOML=signoff/rsq_top_bumps.toml $(FLOW_OPENROAD) scripts/bumps.tcl

# The committed sources must be those that the top's database gives: route-3
# was signed off with sources of an earlier, 92 um shorter outline, which left
# the north slice with no bump above it.
BUMP_CHECK_ODB ?= $(TOP)/final.odb
BUMP_REFERENCE ?= signoff/rsq_top_bumps.toml
check-bumps:
	@mkdir -p $(BUILD)/checks
	@BUMP_ODB=$(BUMP_CHECK_ODB) BUMP_TOML=$(BUILD)/checks/bumps.toml $(FLOW_OPENROAD) scripts/bumps.tcl \
	  > $(BUILD)/checks/bumps.log 2>&1 || { tail -n 5 $(BUILD)/checks/bumps.log; echo "BUMPS FAIL: the generator stopped"; exit 1; }
	@if cmp -s $(BUILD)/checks/bumps.toml $(BUMP_REFERENCE); then \
	  echo "BUMPS PASS: $(BUMP_REFERENCE) is what $(BUMP_CHECK_ODB) gives ($$(tail -n 1 $(BUILD)/checks/bumps.log))"; \
	else \
	  diff $(BUILD)/checks/bumps.toml $(BUMP_REFERENCE) | head -n 6; \
	  echo "BUMPS FAIL: $(BUMP_REFERENCE) differs from what $(BUMP_CHECK_ODB) gives"; exit 1; \
	fi

# Sources of route-3's sign-off run, made for a shorter outline, must fail.
check-bumps-selftest:
	@if $(MAKE) --no-print-directory check-bumps BUMP_REFERENCE=tests/cases/bumps_stale.toml > $(BUILD)/checks/bumps_selftest.log 2>&1; then \
	  echo "tests/cases/bumps_stale.toml: the check passed a bad case"; exit 1; \
	elif ! grep -q "BUMPS FAIL: .* differs" $(BUILD)/checks/bumps_selftest.log; then \
	  tail -n 5 $(BUILD)/checks/bumps_selftest.log; echo "tests/cases/bumps_stale.toml: the check failed without finding the difference"; exit 1; \
	else \
	  echo "tests/cases/bumps_stale.toml: rejected, $$(grep -m1 "BUMPS FAIL" $(BUILD)/checks/bumps_selftest.log)"; \
	fi
