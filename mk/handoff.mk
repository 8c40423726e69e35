# HAND-OFF VIEWS
REVISION ?= base
HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_WORK := handoff/$(REVISION)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Steps written by foreach need a line break between them, or make runs them
# as one command line.
define newline


endef

# Source databases. The base revision takes the flow's own. Another revision
# must name the folders of its routed levels, laid out as the flow lays out a
# level (final.odb, final.gds, final.spef, views/, scan_chains.txt), or each
# file on its own.
ifeq ($(REVISION),base)
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP ?= $(TOP)
else
HANDOFF_SLICE ?= $(error REVISION=$(REVISION) needs HANDOFF_SLICE, the folder of its routed slice)
HANDOFF_TOP ?= $(error REVISION=$(REVISION) needs HANDOFF_TOP, the folder of its routed top)
endif
HANDOFF_SLICE_ODB ?= $(HANDOFF_SLICE)/final.odb
HANDOFF_SLICE_GDS ?= $(HANDOFF_SLICE)/final.gds
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE)/views
HANDOFF_SLICE_CHAINS ?= $(HANDOFF_SLICE)/scan_chains.txt
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP)/final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/final.gds
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP)/final.spef
HANDOFF_TOP_CHAINS ?= $(HANDOFF_TOP)/scan_chains.txt

# SLICE
# The abstract, the Liberty views and their parasitics are those that the flow
# wrote for the top (views-slice), one corner a session.
HANDOFF_SLICE_OUT = $(HANDOFF)/rsq_slice
HANDOFF_SLICE_VIEW_FILES = $(HANDOFF_SLICE_VIEWS)/rsq_slice.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/rsq_slice_$(corner).lib $(HANDOFF_SLICE_VIEWS)/rsq_slice_$(corner).spef)

.PHONY: handoff handoff-slice handoff-top
handoff-slice: $(FLOW_LIB_CACHE)/.done
	$(call flow_stage,$(HANDOFF_WORK)/rsq_slice,files,$(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_CHAINS) $(HANDOFF_SLICE_VIEW_FILES) flow/handoff_files.sh,\
	  $(HANDOFF_SLICE_OUT)/rsq_slice.gds $(HANDOFF_SLICE_OUT)/rsq_slice.lef $(HANDOFF_SLICE_OUT)/rsq_slice_scan_chains.txt,\
	  flow/handoff_files.sh $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_OUT)/rsq_slice.gds \
	    $(HANDOFF_SLICE_CHAINS) $(HANDOFF_SLICE_OUT)/rsq_slice_scan_chains.txt \
	    $(foreach file,$(HANDOFF_SLICE_VIEW_FILES),$(file) $(HANDOFF_SLICE_OUT)/$(notdir $(file))))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_slice,netlists,$(HANDOFF_SLICE_ODB) $(FLOW_COMMON) flow/rsq_slice.tcl flow/handoff.tcl,\
	  $(HANDOFF_SLICE_OUT)/rsq_slice.v $(HANDOFF_SLICE_OUT)/rsq_slice_physical.v $(HANDOFF_SLICE_OUT)/rsq_slice_pin_order.txt,\
	  LEVEL=rsq_slice HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_FOLDER=$(HANDOFF_SLICE_OUT) $(FLOW_OPENROAD) flow/handoff.tcl)
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call flow_stage,$(HANDOFF_WORK)/rsq_slice,sdc_$(mode),$(HANDOFF_SLICE_ODB) $(HANDOFF_SLICE_VIEWS)/rsq_slice_ss.spef constraints/rsq_slice_$(mode).sdc $(FLOW_COMMON) flow/rsq_slice.tcl flow/handoff_sdc.tcl,\
	    $(HANDOFF_SLICE_OUT)/rsq_slice_$(mode).sdc,\
	    LEVEL=rsq_slice HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_SPEF=$(HANDOFF_SLICE_VIEWS)/rsq_slice_ss.spef \
	    SDC_FILE=constraints/rsq_slice_$(mode).sdc HANDOFF_SDC=$(HANDOFF_SLICE_OUT)/rsq_slice_$(mode).sdc $(FLOW_OPENROAD) flow/handoff_sdc.tcl)$(newline))

# TOP
# The top reads the slice from the views handed over beside it. Its own
# abstract and Liberty views come from flow/views.tcl like the slice's, one
# corner a session. The kit's extraction rules have one corner, so the three
# SPEF files are one extraction, the final stage's.
HANDOFF_TOP_OUT = $(HANDOFF)/rsq_top
HANDOFF_TOP_VIEWS = $(BUILD)/$(HANDOFF_WORK)/rsq_top/views
HANDOFF_TOP_BLOCK_VIEWS = $(HANDOFF_SLICE_OUT)/rsq_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_OUT)/rsq_slice_$(corner).lib)
HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_TOP_ODB) constraints/rsq_top_func.sdc $(HANDOFF_TOP_BLOCK_VIEWS) $(FLOW_COMMON) $(ROUTED_PARASITICS) flow/views.tcl flow/rsq_top.tcl

# The flow's scripts look for a hard block's views beside the level's folder.
handoff-top: handoff-slice
	@mkdir -p $(BUILD)/$(HANDOFF_WORK)/rsq_slice
	@ln -sfn ../../rsq_slice $(BUILD)/$(HANDOFF_WORK)/rsq_slice/views
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,files,$(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_CHAINS) flow/handoff_files.sh,\
	  $(HANDOFF_TOP_OUT)/rsq_top.gds $(HANDOFF_TOP_OUT)/rsq_top_scan_chains.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/rsq_top_$(corner).spef),\
	  flow/handoff_files.sh $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_OUT)/rsq_top.gds $(HANDOFF_TOP_CHAINS) $(HANDOFF_TOP_OUT)/rsq_top_scan_chains.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_OUT)/rsq_top_$(corner).spef))
	$(call flow_stage,$(HANDOFF_WORK)/rsq_top,netlists,$(HANDOFF_TOP_ODB) $(FLOW_COMMON) flow/rsq_top.tcl flow/handoff.tcl,\
	  $(HANDOFF_TOP_OUT)/rsq_top.v $(HANDOFF_TOP_OUT)/rsq_top_physical.v $(HANDOFF_TOP_OUT)/rsq_top_pin_order.txt,\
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

# LIST OF FILES
HANDOFF_FILES = $(foreach level,rsq_slice rsq_top,$(addprefix $(level)/$(level),.gds .v _physical.v .lef _pin_order.txt _scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
HANDOFF_SOURCES = slice_database $(HANDOFF_SLICE_ODB) slice_layout $(HANDOFF_SLICE_GDS) slice_views $(HANDOFF_SLICE_VIEWS) \
  slice_scan_chains $(HANDOFF_SLICE_CHAINS) top_database $(HANDOFF_TOP_ODB) top_layout $(HANDOFF_TOP_GDS) \
  top_parasitics $(HANDOFF_TOP_SPEF) top_scan_chains $(HANDOFF_TOP_CHAINS)

handoff: handoff-top
	@HANDOFF=$(HANDOFF) REVISION=$(REVISION) HANDOFF_FILES="$(HANDOFF_FILES)" HANDOFF_SOURCES="$(HANDOFF_SOURCES)" \
	  flow/handoff_manifest.sh

# SELF-TEST
# Each bad case must stop the hand-off with its own finding: a pin off the
# die's edges in the slice's database, and an empty view in a copy of the
# base revision, which make handoff must have built first.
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
	@case=tests/cases/handoff_pin_off_edge.tcl; log=$(HANDOFF_SELFTEST)/pin_off_edge.log; \
	env $(FLOW_ENV) LEVEL=rsq_slice LEVEL_DIR=$(HANDOFF_SELFTEST)/work HANDOFF_CASE=$$case \
	  HANDOFF_ODB=$(HANDOFF_SLICE_ODB) HANDOFF_FOLDER=$(HANDOFF_SELFTEST)/pins \
	  $(FLOW_OPENROAD) flow/handoff.tcl > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
	@case=tests/cases/handoff_empty_liberty.txt; log=$(HANDOFF_SELFTEST)/empty_liberty.log; \
	test -f $(HANDOFF)/files.txt || { echo "handoff-selftest: no hand-off in $(HANDOFF), run make handoff first"; exit 1; }; \
	cp -al $(HANDOFF)/rsq_slice $(HANDOFF)/rsq_top $(HANDOFF_SELFTEST)/; \
	for name in $$(grep -v '^#' $$case); do rm -f $(HANDOFF_SELFTEST)/$$name; touch $(HANDOFF_SELFTEST)/$$name; done; \
	HANDOFF=$(HANDOFF_SELFTEST) REVISION=selftest HANDOFF_FILES="$(HANDOFF_FILES)" HANDOFF_SOURCES="$(HANDOFF_SOURCES)" \
	  flow/handoff_manifest.sh > $$log 2>&1; \
	status=$$?; \
	$(HANDOFF_EXPECT)
