# FUNCTIONAL ECO
# The base revision's sources stay as they are. The ECO revision is the base
# with eco/late_cell.patch applied to a copy under build/eco/src.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/late_cell.patch
ECO_BRANCH ?= eco-late-cell
ECO_SOURCES = $(sort $(wildcard rtl/*.sv models/*.sv tb/*.sv designs/*.json)) doc/interface.rst doc/plan.rst

.PHONY: eco-patch eco-src test-eco test-eco-on-base synth-eco-slice eco-delta eco-equiv eco-equiv-selftest

# The patch is the difference between the base and the scratch branch that
# carries the ECO, in the files that it may touch.
eco-patch:
	@base=$$(git merge-base HEAD $(ECO_BRANCH)) && \
	git diff --no-color $$base $(ECO_BRANCH) -- rtl tb designs doc > $(ECO_PATCH).new && \
	mv $(ECO_PATCH).new $(ECO_PATCH) && \
	git diff --no-color --stat $$base $(ECO_BRANCH) -- rtl tb designs doc

# The copy is made again only when a source or the patch changes.
eco-src:
	@hash=$$(cat $(ECO_SOURCES) $(ECO_PATCH) | sha256sum | cut -d' ' -f1); \
	if [[ -f $(ECO_SRC)/.hash && "$$(cat $(ECO_SRC)/.hash)" == "$$hash" ]]; then \
	  echo "eco src: sources and patch unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp --parents $(ECO_SOURCES) $(ECO_SRC)/ && \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -F0 < $(ECO_PATCH) > $(ECO)/patch.log 2>&1 \
	  || { cat $(ECO)/patch.log; echo "eco src: the patch does not apply"; exit 1; }; \
	  ! grep -q 'offset\|fuzz' $(ECO)/patch.log || cat $(ECO)/patch.log; \
	  echo $$hash > $(ECO_SRC)/.hash; \
	  echo "eco src: patch applied in $(ECO_SRC)"; \
	fi

# BENCHES
# $(1) folder, $(2) RTL files, $(3) bench files
define eco_bench_build
	@mkdir -p $(1)
	@stamp=$$(cat $(2) $(TB_MODELS) $(3) | sha256sum | cut -d' ' -f1); \
	if [[ -x $(1)/obj/Vrsq_tb && -f $(1)/.hash && "$$(cat $(1)/.hash)" == "$$stamp" ]]; then \
	  echo "$(1): bench unchanged"; \
	else \
	  rm -f $(1)/.hash; \
	  verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style --top-module rsq_tb \
	    -Mdir $(1)/obj -o Vrsq_tb $(2) $(TB_MODELS) $(3) > $(1)/build.log 2>&1 \
	    || { tail -30 $(1)/build.log; exit 1; }; \
	  echo $$stamp > $(1)/.hash; \
	fi
endef

# The runs are those of the ECO's design file. $(1) folder; the result is in $(1)/result.txt.
define eco_bench_run
	@passed=0; failed=0; failed_runs=; \
	runs=$$(python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/designs/rsq_top.json"))["bench"]["plusargs"]))'); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(1)/$$name.log; \
	  timeout 300 $(1)/obj/Vrsq_tb $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    passed=$$((passed + 1)); printf '%-28s PASS\n' "$$name"; \
	  else \
	    failed=$$((failed + 1)); failed_runs="$$failed_runs $$name"; \
	    printf '%-28s FAIL  %s\n' "$$name" "$$(grep -m1 'BENCH ERROR\|%Error\|first failing' $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done <<< "$$runs"; \
	echo "$$passed passed, $$failed failed" | tee $(1)/result.txt; \
	echo "failed:$$failed_runs" >> $(1)/result.txt
endef

ECO_TB_RTL = $(addprefix $(ECO_SRC)/,$(TB_RTL))
ECO_TB_FILES = $(addprefix $(ECO_SRC)/,$(TB_FILES))

test-eco: eco-src
	$(call eco_bench_build,$(ECO)/tb,$(ECO_TB_RTL),$(ECO_TB_FILES))
	$(call eco_bench_run,$(ECO)/tb)
	@grep -q '^failed:$$' $(ECO)/tb/result.txt

# The ECO bench on the base RTL is its bad case: the run of late cells must
# fail there. The other runs check only what both revisions share.
ECO_CHANGED_RUNS := test=late,seed=12

test-eco-on-base: eco-src
	$(call eco_bench_build,$(ECO)/tb-base-rtl,$(TB_RTL),$(ECO_TB_FILES))
	$(call eco_bench_run,$(ECO)/tb-base-rtl)
	@missed=0; \
	for run in $(ECO_CHANGED_RUNS); do \
	  if grep -q "^failed:.* $$run\( \|$$\)" $(ECO)/tb-base-rtl/result.txt; then \
	    echo "$$run fails on the base RTL, as it must"; \
	  else \
	    echo "$$run passes on the base RTL"; missed=1; \
	  fi; \
	done; \
	test $$missed -eq 0

# SYNTHESIS
# The flow's own synthesis of the patched slice, in build/eco/rsq_slice.
ECO_SLICE_RTL = $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

synth-eco-slice: BUILD := $(ECO)
synth-eco-slice: eco-src $(BUILD)/flow/lib/.done
	$(call flow_stage,rsq_slice,synth,$(ECO_SLICE_RTL) flow/synth.tcl flow/abc.script flow/platform.tcl flow/rsq_slice.tcl,\
	  $(ECO)/rsq_slice/1_synth.v,RTL_FILES="$(ECO_SLICE_RTL)" yosys -c flow/synth.tcl)
	@cat $(ECO)/rsq_slice/reports/synth_summary.txt

# The report for the layout ECO: the kept select module in the base and the
# patched netlists, and where each of its inputs comes from.
ECO_BASE_NETLIST ?= $(BUILD)/rsq_slice/1_synth.v

eco-delta: synth-eco-slice
	@test -f $(ECO_BASE_NETLIST) || { echo "eco delta: no base netlist $(ECO_BASE_NETLIST) (make synth-slice)"; exit 1; }
	@python3 scripts/eco_delta.py $(ECO_BASE_NETLIST) $(ECO)/rsq_slice/1_synth.v u_bucket_select. | tee $(ECO)/delta.txt

# EQUIVALENCE
# Proves a netlist of the slice against the patched RTL, register by register.
# ECO_NETLIST names the netlist; the default is the patched RTL's synthesis.
ECO_NETLIST ?= $(ECO)/rsq_slice/1_synth.v
ECO_EQUIV_RTL ?= $(ECO_SLICE_RTL)

# $(1) folder, $(2) RTL files
define eco_equiv_run
	@mkdir -p $(1)
	@start=$$(date +%s); \
	if env $(FLOW_ENV) LEVEL=rsq_slice EQUIV_DIR=$(1) NETLIST=$(ECO_NETLIST) RTL_FILES="$(2)" \
	     yosys -c flow/eco_equiv.tcl > $(1)/equiv.log 2>&1; then \
	  echo "PASS" > $(1)/result.txt; \
	else \
	  echo "FAIL" > $(1)/result.txt; \
	fi; \
	echo "eco equiv: $$(cat $(1)/result.txt) in $$(( $$(date +%s) - start )) s, $(ECO_NETLIST) against $(word 2,$(subst /, ,$(firstword $(2))))"; \
	grep -A2 'Found .* \$$equiv cells in equiv' $(1)/equiv_status.txt 2> /dev/null || tail -n 5 $(1)/equiv.log
endef

eco-equiv: synth-eco-slice
	$(call eco_equiv_run,$(ECO)/equiv,$(ECO_EQUIV_RTL))
	@grep -qx PASS $(ECO)/equiv/result.txt

# The patched netlist against the base RTL must fail, on the registers of the
# select module that the ECO changes and on nothing else.
eco-equiv-selftest: synth-eco-slice
	$(call eco_equiv_run,$(ECO)/equiv-base-rtl,$(SLICE_RTL))
	@grep -qx FAIL $(ECO)/equiv-base-rtl/result.txt || { echo "eco equiv: the patched netlist passed against the base RTL"; exit 1; }
	@grep 'Unproven \$$equiv' $(ECO)/equiv-base-rtl/equiv_status.txt | tee $(ECO)/equiv-base-rtl/unproven.txt
	@test -s $(ECO)/equiv-base-rtl/unproven.txt || { echo "eco equiv: the check failed without an unproven point"; exit 1; }
