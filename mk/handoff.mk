# HAND-OFF VIEWS
HANDOFF_REVISIONS := base eco
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_READBACK_CORNERS := SS FF

REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := handoff/$(REVISION)/work

# Steps written by foreach need a line break between them, or make runs them
# as one command line.
define newline


endef

# SOURCE DATABASES
# The base revision takes the flow's routed levels. The ECO revision takes the
# slice that the layout ECO writes and the base top, which the ECO leaves as
# it is, with the ECO slice's layout merged into the top's GDS again.
ifeq ($(REVISION),base)
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_SLICE_HINT := make views-slice builds it
HANDOFF_TOP_MERGE := no
else ifeq ($(REVISION),eco)
HANDOFF_SLICE ?= $(BUILD)/rsq_slice_eco
HANDOFF_SLICE_HINT := the layout ECO writes it into $(BUILD)/rsq_slice_eco, with its GDS and views
HANDOFF_TOP_MERGE := yes
else
HANDOFF_SLICE ?= $(error REVISION=$(REVISION) needs HANDOFF_SLICE, the folder of its routed slice)
HANDOFF_SLICE_HINT := it is named by HANDOFF_SLICE
HANDOFF_TOP_MERGE := yes
endif
HANDOFF_TOP ?= $(TOP)
HANDOFF_SLICE_ODB ?= $(HANDOFF_SLICE)/final.odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_SLICE)/final.gds
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE)/views
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP)/final.odb
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP)/final.def
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/final.gds
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP)/final.spef

# Every source of a level is looked for before any step runs, and all that
# are missing are named at once.
# $(1) level, $(2) sources, $(3) where they come from
define handoff_sources
	@missing=""; \
	for source in $(2); do \
	  test -s $$source || missing="$$missing $$source"; \
	done; \
	if [[ -n "$$missing" ]]; then \
	  echo "handoff $(REVISION) $(1): missing or empty:$$missing"; \
	  echo "handoff $(REVISION) $(1): not built, since the routed $(1) is not there ($(3))"; \
	  exit 1; \
	fi
endef

# $(1) level, $(2) files of the level folder, $(3) sources as pairs of name and path
define handoff_manifest
	@HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_LEVEL=$(1) REVISION=$(REVISION) HANDOFF_BUILD=$(BUILD) \
	  HANDOFF_STEPS=$(BUILD)/$(HANDOFF_WORK)/$(1)/logs HANDOFF_READBACK="$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),$(BUILD)/$(HANDOFF_WORK)/$(1)/readback_$(mode)_$(corner).txt))" \
	  HANDOFF_FILES="$(2)" HANDOFF_SOURCES="$(3)" flow/handoff_manifest.sh
endef

# VIEWS AGAINST THE DATABASE
# The abstract and the Liberty views must carry the routed database's outline
# and pins, every pin shape included.
# $(1) level, $(2) database
define handoff_views_check
	$(call flow_stage,$(HANDOFF_WORK)/$(1),views_check,$(2) $(HANDOFF)/$(1)/$(1).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) $(FLOW_COMMON) flow/$(1).tcl flow/handoff_abstract.tcl,\
	  $(BUILD)/$(HANDOFF_WORK)/$(1)/views_check.txt,\
	  LEVEL=$(1) HANDOFF_ODB=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1) \
	  HANDOFF_REPORT=$(BUILD)/$(HANDOFF_WORK)/$(1)/views_check.txt $(FLOW_OPENROAD) flow/handoff_abstract.tcl)
endef

# READ BACK
# Each level's logical netlist, parasitics and written constraints are read
# together at SS and FF in both modes, as an integrator reads them. A file
# that does not fit the others stops the step, and the slack and slew figures
# go to the level's run.txt.
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(THREADS) flow/handoff_timing.tcl

# $(1) level, $(2) mode, $(3) corner, $(4) inputs beside the level's own files
define handoff_readback
	$(call flow_stage,$(HANDOFF_WORK)/$(1),readback_$(2)_$(3),\
	  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(call lowercase,$(3)).spef $(HANDOFF)/$(1)/$(1)_$(2).sdc $(4) \
	  flow/platform.tcl flow/$(1).tcl flow/handoff_timing.tcl,\
	  $(BUILD)/$(HANDOFF_WORK)/$(1)/readback_$(2)_$(3).txt,\
	  LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc \
	  HANDOFF_READBACK=$(BUILD)/$(HANDOFF_WORK)/$(1)/readback_$(2)_$(3).txt $(HANDOFF_STA))
endef
lowercase = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))

# SLICE
# The abstract, the Liberty views and their parasitics are those that the flow
# wrote for the top, one corner a session. Netlists, pin order and scan chains
# are written from the routed database.
HANDOFF_SLICE_OUT = $(HANDOFF)/rsq_slice
HANDOFF_SLICE_VIEW_FILES = $(HANDOFF_SLICE_VIEWS)/rsq_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/rsq_slice_$(corner).lib $(HANDOFF_SLICE_VIEWS)/rsq_slice_$(corner).spef)
HANDOFF_SLICE_FILES = $(addprefix rsq_slice,.gds .v _physical.v .lef _pin_order.txt _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SLICE_SOURCES = database $(HANDOFF_SLICE_ODB) layout $(HANDOFF_SLICE_GDS) \
  $(foreach file,$(HANDOFF_SLICE_VIEW_FILES),view $(file))

.PHONY: handoff handoff-slice handoff-top
handoff-slice: $(FLOW_LIB_CACHE)/.done
	$(call handoff_sources,rsq_slice,$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_VIEW_FILES),$(HANDOFF_SLICE_HINT))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_slice,files,$(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_VIEW_FILES) flow/handoff_files.sh,\
	  $(HANDOFF_SLICE_OUT)/rsq_slice.gds $(HANDOFF_SLICE_OUT)/rsq_slice.lef,\
	  flow/handoff_files.sh $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_OUT)/rsq_slice.gds \
	    $(foreach file,$(HANDOFF_SLICE_VIEW_FILES),$(file) $(HANDOFF_SLICE_OUT)/$(notdir $(file))))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_slice,netlists,$(HANDOFF_SLICE_ODB) $(FLOW_COMMON) flow/rsq_slice.tcl flow/scan.tcl flow/handoff.tcl,\
	  $(HANDOFF_SLICE_OUT)/rsq_slice.v $(HANDOFF_SLICE_OUT)/rsq_slice_physical.v $(HANDOFF_SLICE_OUT)/rsq_slice_pin_order.txt $(HANDOFF_SLICE_OUT)/rsq_slice_scan_chains.txt,\
	  LEVEL=rsq_slice HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_FOLDER=$(HANDOFF_SLICE_OUT) $(FLOW_OPENROAD) flow/handoff.tcl)
	$(call handoff_views_check,rsq_slice,$(HANDOFF_SLICE_ODB))
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call flow_stage,$(HANDOFF_WORK)/rsq_slice,sdc_$(mode),$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_VIEWS)/rsq_slice_ss.spef constraints/rsq_slice_$(mode).sdc $(FLOW_COMMON) flow/rsq_slice.tcl flow/handoff_sdc.tcl,\
	    $(HANDOFF_SLICE_OUT)/rsq_slice_$(mode).sdc,\
	    LEVEL=rsq_slice HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_SPEF=$(HANDOFF_SLICE_VIEWS)/rsq_slice_ss.spef \
	    SDC_FILE=constraints/rsq_slice_$(mode).sdc HANDOFF_SDC=$(HANDOFF_SLICE_OUT)/rsq_slice_$(mode).sdc $(FLOW_OPENROAD) flow/handoff_sdc.tcl)$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),\
	  $(call handoff_readback,rsq_slice,$(mode),$(corner),)$(newline)))
	$(call handoff_manifest,rsq_slice,$(HANDOFF_SLICE_FILES),$(HANDOFF_SLICE_SOURCES))

# TOP
# The top reads the slice from the views handed over beside it. Its own
# abstract and Liberty views come from flow/views.tcl like the slice's, one
# corner a session. The kit's extraction rules have one corner, so the three
# SPEF files are one extraction, the final stage's.
HANDOFF_TOP_OUT = $(HANDOFF)/rsq_top
HANDOFF_TOP_VIEWS = $(BUILD)/$(HANDOFF_WORK)/rsq_top/views
HANDOFF_TOP_BLOCK_VIEWS = $(HANDOFF_SLICE_OUT)/rsq_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_OUT)/rsq_slice_$(corner).lib)
HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_TOP_ODB) constraints/rsq_top_func.sdc $(HANDOFF_TOP_BLOCK_VIEWS) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_top.tcl
HANDOFF_TOP_FILES = $(addprefix rsq_top,.gds .v _physical.v .lef _pin_order.txt _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_TOP_SOURCES = database $(HANDOFF_TOP_ODB) parasitics $(HANDOFF_TOP_SPEF) \
  $(if $(filter yes,$(HANDOFF_TOP_MERGE)),layout_def $(HANDOFF_TOP_DEF),layout $(HANDOFF_TOP_GDS)) \
  $(foreach file,$(HANDOFF_TOP_BLOCK_VIEWS) $(HANDOFF_SLICE_OUT)/rsq_slice.gds,slice $(file))

# The base revision hands over the top's GDS as the flow wrote it. Another
# revision's top has the same database and a changed slice, so its GDS is
# streamed again from the top's DEF with the handed-over slice layout.
ifeq ($(HANDOFF_TOP_MERGE),yes)
HANDOFF_TOP_LAYOUT = $(HANDOFF_TOP_DEF)
define handoff_top_gds
	@mkdir -p $(BUILD)/$(HANDOFF_WORK)/rsq_top/stream
	@ln -sfn $(abspath $(HANDOFF_TOP_DEF)) $(BUILD)/$(HANDOFF_WORK)/rsq_top/stream/final.def
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,gds,$(HANDOFF_TOP_DEF) $(HANDOFF_SLICE_OUT)/rsq_slice.gds $(HANDOFF_SLICE_OUT)/rsq_slice.lef flow/gds.sh,\
	  $(BUILD)/$(HANDOFF_WORK)/rsq_top/stream/final.gds,\
	  LEVEL=rsq_top LEVEL_DIR=$(BUILD)/$(HANDOFF_WORK)/rsq_top/stream \
	  MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(HANDOFF_SLICE_OUT)/rsq_slice.lef" \
	  BLOCK_GDS=$(HANDOFF_SLICE_OUT)/rsq_slice.gds flow/gds.sh)
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,gds_file,$(BUILD)/$(HANDOFF_WORK)/rsq_top/stream/final.gds flow/handoff_files.sh,\
	  $(HANDOFF_TOP_OUT)/rsq_top.gds,\
	  flow/handoff_files.sh $(BUILD)/$(HANDOFF_WORK)/rsq_top/stream/final.gds $(HANDOFF_TOP_OUT)/rsq_top.gds)
endef
else
HANDOFF_TOP_LAYOUT = $(HANDOFF_TOP_GDS)
define handoff_top_gds
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,gds,$(HANDOFF_TOP_GDS) flow/handoff_files.sh,\
	  $(HANDOFF_TOP_OUT)/rsq_top.gds,\
	  flow/handoff_files.sh $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_OUT)/rsq_top.gds)
endef
endif

# The flow's scripts look for a hard block's views beside the level's folder.
handoff-top: handoff-slice
	$(call handoff_sources,rsq_top,$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_SPEF),make gds-top builds it)
	@mkdir -p $(BUILD)/$(HANDOFF_WORK)/rsq_slice
	@ln -sfn ../../rsq_slice $(BUILD)/$(HANDOFF_WORK)/rsq_slice/views
	$(handoff_top_gds)
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,files,$(HANDOFF_TOP_SPEF) flow/handoff_files.sh,\
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/rsq_top_$(corner).spef),\
	  flow/handoff_files.sh $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_OUT)/rsq_top_$(corner).spef))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,netlists,$(HANDOFF_TOP_ODB) $(FLOW_COMMON) flow/rsq_top.tcl flow/scan.tcl flow/handoff.tcl,\
	  $(HANDOFF_TOP_OUT)/rsq_top.v $(HANDOFF_TOP_OUT)/rsq_top_physical.v $(HANDOFF_TOP_OUT)/rsq_top_pin_order.txt $(HANDOFF_TOP_OUT)/rsq_top_scan_chains.txt,\
	  LEVEL=rsq_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_FOLDER=$(HANDOFF_TOP_OUT) $(FLOW_OPENROAD) flow/handoff.tcl)
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call flow_stage,$(HANDOFF_WORK)/rsq_top,sdc_$(mode),$(HANDOFF_TOP_ODB) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_BLOCK_VIEWS) constraints/rsq_top_$(mode).sdc $(FLOW_COMMON) flow/rsq_top.tcl flow/handoff_sdc.tcl,\
	    $(HANDOFF_TOP_OUT)/rsq_top_$(mode).sdc,\
	    LEVEL=rsq_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) \
	    SDC_FILE=constraints/rsq_top_$(mode).sdc HANDOFF_SDC=$(HANDOFF_TOP_OUT)/rsq_top_$(mode).sdc $(FLOW_OPENROAD) flow/handoff_sdc.tcl)$(newline))
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call flow_stage,$(HANDOFF_WORK)/rsq_top,views_$(corner),$(HANDOFF_TOP_VIEW_INPUTS),\
	    $(HANDOFF_TOP_VIEWS)/rsq_top_$(corner).lib,\
	    LEVEL=rsq_top VIEW_CORNER=$(shell echo $(corner) | tr a-z A-Z) VIEW_FOLDER=views VIEW_ODB=$(HANDOFF_TOP_ODB) \
	    SDC_FILE=constraints/rsq_top_func.sdc $(FLOW_OPENROAD) flow/views.tcl)$(newline))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,view_files,$(HANDOFF_TOP_VIEWS)/rsq_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/rsq_top_$(corner).lib) flow/handoff_files.sh,\
	  $(HANDOFF_TOP_OUT)/rsq_top.lef,\
	  flow/handoff_files.sh $(foreach file,rsq_top.lef $(foreach corner,$(HANDOFF_CORNERS),rsq_top_$(corner).lib),$(HANDOFF_TOP_VIEWS)/$(file) $(HANDOFF_TOP_OUT)/$(file)))
	$(call handoff_views_check,rsq_top,$(HANDOFF_TOP_ODB))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_READBACK_CORNERS),\
	  $(call handoff_readback,rsq_top,$(mode),$(corner),$(HANDOFF_TOP_BLOCK_VIEWS))$(newline)))
	$(call handoff_manifest,rsq_top,$(HANDOFF_TOP_FILES),$(HANDOFF_TOP_SOURCES))

# EVERY REVISION
# The slices come first, so that a missing top stops nothing but its own
# part. Each part that could not be built is named at the end.
handoff: $(FLOW_LIB_CACHE)/.done
	@failed=""; \
	for part in $(foreach revision,$(HANDOFF_REVISIONS),$(revision):slice) $(foreach revision,$(HANDOFF_REVISIONS),$(revision):top); do \
	  $(MAKE) --no-print-directory REVISION=$${part%:*} handoff-$${part#*:} || failed="$$failed $$part"; \
	done; \
	for revision in $(HANDOFF_REVISIONS); do \
	  for level in rsq_slice rsq_top; do \
	    test -f $(BUILD)/handoff/$$revision/$$level/files.txt && echo "handoff: $(BUILD)/handoff/$$revision/$$level"; \
	  done; \
	done; \
	if [[ -n "$$failed" ]]; then echo "handoff: FAILED, not built:$$failed"; exit 1; fi

# SELF-TEST
# Each bad case must stop the hand-off with its own finding: a pin off the
# die's edges and a scan chain cut open in the slice's database, an empty view
# and an abstract with two pins swapped in a copy of the handed-over slice,
# which make handoff must have built first, constraints that name a register
# the slice's netlist lacks, and shift constraints that leave the registers
# behind the clock gates unclocked.
HANDOFF_SELFTEST := $(BUILD)/handoff/selftest
HANDOFF_EXPECT = expected=$$(sed -n 's/^\# expect: //p' $$case); \
  if [[ $$status -eq 0 ]]; then \
    echo "$$case: the hand-off passed a bad case"; exit 1; \
  elif ! grep -q "$$expected" $$log; then \
    tail -n 5 $$log; echo "$$case: the hand-off failed without the finding '$$expected'"; exit 1; \
  else \
    echo "$$case: rejected, $$(grep -m1 "$$expected" $$log)"; \
  fi

.PHONY: handoff-selftest
handoff-selftest: $(FLOW_LIB_CACHE)/.done
	@rm -rf $(HANDOFF_SELFTEST)
	@mkdir -p $(HANDOFF_SELFTEST)
	@test -f $(HANDOFF_SLICE_OUT)/files.txt || { echo "handoff-selftest: no slice hand-off in $(HANDOFF_SLICE_OUT), run make handoff first"; exit 1; }
	@for case in tests/cases/handoff_pin_off_edge.tcl tests/cases/handoff_chain_cut.tcl; do \
	  log=$(HANDOFF_SELFTEST)/$$(basename $$case .tcl).log; \
	  env $(FLOW_ENV) LEVEL=rsq_slice LEVEL_DIR=$(HANDOFF_SELFTEST)/work HANDOFF_CASE=$$case \
	    HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_FOLDER=$(HANDOFF_SELFTEST)/netlists \
	    $(FLOW_OPENROAD) flow/handoff.tcl > $$log 2>&1; \
	  status=$$?; \
	  $(HANDOFF_EXPECT); \
	done
	@case=tests/cases/handoff_empty_liberty.txt; log=$(HANDOFF_SELFTEST)/empty_liberty.log; \
	cp -al $(HANDOFF_SLICE_OUT) $(HANDOFF_SELFTEST)/rsq_slice; \
	for name in $$(grep -v '^#' $$case); do rm -f $(HANDOFF_SELFTEST)/$$name; touch $(HANDOFF_SELFTEST)/$$name; done; \
	HANDOFF_FOLDER=$(HANDOFF_SELFTEST)/rsq_slice HANDOFF_LEVEL=rsq_slice REVISION=selftest HANDOFF_BUILD=$(BUILD) \
	  HANDOFF_STEPS=$(HANDOFF_SELFTEST) HANDOFF_READBACK= HANDOFF_FILES="$(HANDOFF_SLICE_FILES)" HANDOFF_SOURCES= \
	  flow/handoff_manifest.sh > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
	@case=tests/cases/handoff_swapped_pins.sed; log=$(HANDOFF_SELFTEST)/swapped_pins.log; \
	mkdir -p $(HANDOFF_SELFTEST)/swapped; cp -al $(HANDOFF_SLICE_OUT)/. $(HANDOFF_SELFTEST)/swapped/; \
	rm -f $(HANDOFF_SELFTEST)/swapped/rsq_slice.lef; \
	sed -f $$case $(HANDOFF_SLICE_OUT)/rsq_slice.lef > $(HANDOFF_SELFTEST)/swapped/rsq_slice.lef; \
	env $(FLOW_ENV) LEVEL=rsq_slice LEVEL_DIR=$(HANDOFF_SELFTEST)/work HANDOFF_ODB=$(HANDOFF_SLICE_ODB) \
	  HANDOFF_FOLDER=$(HANDOFF_SELFTEST)/swapped HANDOFF_REPORT=$(HANDOFF_SELFTEST)/swapped_pins.txt \
	  $(FLOW_OPENROAD) flow/handoff_abstract.tcl > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
	@case=tests/cases/handoff_stale_reference.sdc; log=$(HANDOFF_SELFTEST)/stale_reference.log; \
	env $(FLOW_ENV) LEVEL=rsq_slice HANDOFF_FOLDER=$(HANDOFF_SLICE_OUT) HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_SDC=$$case \
	  HANDOFF_READBACK=$(HANDOFF_SELFTEST)/stale_reference.txt $(HANDOFF_STA) > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
	@case=tests/cases/mode_enable_held.sdc; log=$(HANDOFF_SELFTEST)/enable_held.log; \
	env $(FLOW_ENV) LEVEL=rsq_slice HANDOFF_FOLDER=$(HANDOFF_SLICE_OUT) HANDOFF_CORNER=SS HANDOFF_MODE=shift HANDOFF_SDC=$$case \
	  HANDOFF_READBACK=$(HANDOFF_SELFTEST)/enable_held.txt $(HANDOFF_STA) > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
