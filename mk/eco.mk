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
# Proves a netlist of the slice against the patched RTL, register by register:
# Yosys cuts both at every flop, clock gate and macro, and ABC compares the
# logic between. ECO_NETLIST names the netlist; the default is the patched
# RTL's synthesis.
ECO_NETLIST ?= $(ECO)/rsq_slice/1_synth.v

# $(1) folder, $(2) RTL files, $(3) netlist
define eco_equiv_run
	@mkdir -p $(1)
	@start=$$(date +%s); \
	if ! env $(FLOW_ENV) LEVEL=rsq_slice EQUIV_DIR=$(1) NETLIST=$(3) RTL_FILES="$(2)" \
	     yosys -c flow/eco_equiv.tcl > $(1)/yosys.log 2>&1; then \
	  tail -n 5 $(1)/yosys.log; echo "eco equiv: FAIL: Yosys stopped" | tee $(1)/result.txt; \
	else \
	  python3 scripts/eco_cec.py $(1)/gold.blif $(1)/gate.blif $(1) > $(1)/result.txt 2>&1; \
	  cat $(1)/result.txt; \
	fi; \
	echo "eco equiv: $(3) against $(firstword $(2)) and the rest, $$(( $$(date +%s) - start )) s"
endef

eco-equiv: synth-eco-slice
	$(call eco_equiv_run,$(ECO)/equiv,$(ECO_SLICE_RTL),$(ECO_NETLIST))
	@grep -q '^eco equiv: PASS' $(ECO)/equiv/result.txt

# Two bad cases must fail, each on the select module's registers alone: the
# patched netlist against the base RTL, and the patched netlist with one gate
# of the select module swapped (tests/cases) against the patched RTL.
ECO_MUTANT := tests/cases/eco_swapped_gate.sed

eco-equiv-selftest: synth-eco-slice
	$(call eco_equiv_run,$(ECO)/equiv-base-rtl,$(SLICE_RTL),$(ECO)/rsq_slice/1_synth.v)
	@mkdir -p $(ECO)/equiv-mutant
	@sed -f $(ECO_MUTANT) $(ECO)/rsq_slice/1_synth.v > $(ECO)/equiv-mutant/netlist.v
	@! cmp -s $(ECO)/rsq_slice/1_synth.v $(ECO)/equiv-mutant/netlist.v \
	  || { echo "eco equiv: $(ECO_MUTANT) changed nothing in the netlist"; exit 1; }
	$(call eco_equiv_run,$(ECO)/equiv-mutant,$(ECO_SLICE_RTL),$(ECO)/equiv-mutant/netlist.v)
	@failed=0; \
	for case in equiv-base-rtl equiv-mutant; do \
	  result=$(ECO)/$$case/result.txt; \
	  if ! grep -q '^eco equiv: FAIL: [0-9]* outputs differ' $$result; then \
	    echo "$$case: the check did not find a differing output"; failed=1; \
	  elif grep '^  ' $$result | grep -vq '^  u_bucket_select\.'; then \
	    echo "$$case: outputs outside the select module differ"; failed=1; \
	  else \
	    echo "$$case: rejected on $$(grep -c '^  ' $$result) outputs of the select module"; \
	  fi; \
	done; \
	test $$failed -eq 0
