# TESTBENCH
TB_DIR := $(BUILD)/tb
TB_BIN := $(TB_DIR)/obj/Vrsq_latency_tb
TB_RTL := rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS := $(sort $(wildcard models/*.sv))
TB_FILES := tb/rsq_model_pkg.sv tb/rsq_bench_pkg.sv tb/rsq_link_partner.sv tb/rsq_egress_sink.sv \
            tb/rsq_reg_master.sv tb/rsq_tb.sv
LATENCY_FILES := tb/rsq_latency_pkg.sv tb/rsq_safe_time_probe.sv tb/rsq_release_probe.sv tb/rsq_latency_tb.sv
TB_PERIOD := 1.176

.PHONY: tb-build test tb-selftest

tb-build: $(TB_BIN)

# The bench's tests become one coroutine of about 190,000 lines of C++, on
# which the compiler at Verilator's default -Os spent most of make test's
# 33 minutes in CI; at -O0 the build takes about a minute and a half and
# each run a few times longer, so the runs go THREADS at a time.
TB_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(TB_BIN): $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(LATENCY_FILES)
	@mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) $(TB_OPT) \
	  -Wno-fatal -Wno-lint -Wno-style --top-module rsq_latency_tb \
	  -Mdir $(TB_DIR)/obj -o Vrsq_latency_tb \
	  $(TB_RTL) $(TB_MODELS) $(TB_FILES) $(LATENCY_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -30 $(TB_DIR)/build.log; exit 1; }

# The runs are those of the sign-off bench, read from the top's design file. They run on a build that
# adds the latency probes beside the bench, whose bad cases in tests/cases must then fail with the
# probe's own message.
test: $(TB_BIN)
	@failed=0; \
	python3 -c 'import json; print("\n".join(json.load(open("designs/rsq_top.json"))["bench"]["plusargs"]))' \
	  | scripts/bench_runs.sh $(TB_BIN) $(TB_PERIOD) $(TB_DIR) $(THREADS) || failed=1; \
	$(MAKE) --no-print-directory tb-selftest || failed=1; \
	[ $$failed -eq 0 ]

# Each bad case holds the plusargs of a run that sees a latency late, then the message expected.
tb-selftest: $(TB_BIN)
	@passed=0; failed=0; \
	cases=$$(ls tests/cases/latency_*.txt 2> /dev/null); \
	[ -n "$$cases" ] || { echo "latency self-test: no bad cases in tests/cases"; failed=$$((failed + 1)); }; \
	for case in $$cases; do \
	  args=$$(sed -n 1p $$case); \
	  expected=$$(sed -n 2p $$case); \
	  log=$(TB_DIR)/selftest_$$(basename $$case .txt).log; \
	  timeout 300 $(TB_BIN) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if [ -n "$$expected" ] && grep -q '^BENCH FAIL' $$log && grep -qF -- "$$expected" $$log; then \
	    passed=$$((passed + 1)); printf '%-34s PASS, rejected: %s\n' "$$(basename $$case)" "$$expected"; \
	  else \
	    failed=$$((failed + 1)); printf '%-34s FAIL, not rejected with: %s\n' "$$(basename $$case)" "$$expected"; \
	  fi; \
	done; \
	echo "$$passed of the latency bad cases rejected, $$failed not"; \
	[ $$failed -eq 0 ]

# Each bad case in tests/cases/bench_*.patch holds the plusargs of a run, the message expected and a
# change to the RTL. The bench is built on a patched copy of the RTL, without the latency probes, and
# the run must fail with that message. The builds take minutes, so make test leaves this out.
TB_CASES_DIR := $(BUILD)/tb-cases

.PHONY: tb-case-selftest
tb-case-selftest:
	@passed=0; failed=0; \
	cases=$$(ls tests/cases/bench_*.patch 2> /dev/null); \
	[ -n "$$cases" ] || { echo "bench self-test: no bad cases in tests/cases"; failed=$$((failed + 1)); }; \
	for case in $$cases; do \
	  name=$$(basename $$case .patch); \
	  dir=$(TB_CASES_DIR)/$$name; \
	  args=$$(sed -n 1p $$case); \
	  expected=$$(sed -n 2p $$case); \
	  rm -rf $$dir && mkdir -p $$dir/src && cp --parents $(TB_RTL) $$dir/src/; \
	  if ! patch -p1 -d $$dir/src --no-backup-if-mismatch -F0 < $$case > $$dir/patch.log 2>&1; then \
	    failed=$$((failed + 1)); printf '%-34s FAIL, the patch does not apply\n' "$$name"; continue; \
	  fi; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) $(TB_OPT) \
	       -Wno-fatal -Wno-lint -Wno-style --top-module rsq_tb -Mdir $$dir/obj -o Vrsq_tb \
	       $(addprefix $$dir/src/,$(TB_RTL)) $(TB_MODELS) $(TB_FILES) > $$dir/build.log 2>&1; then \
	    failed=$$((failed + 1)); printf '%-34s FAIL, the bench does not build\n' "$$name"; continue; \
	  fi; \
	  timeout 300 $$dir/obj/Vrsq_tb $$args +period_ns=$(TB_PERIOD) > $$dir/run.log 2>&1; \
	  if [ -n "$$expected" ] && grep -q '^BENCH FAIL' $$dir/run.log && grep -qF -- "$$expected" $$dir/run.log; then \
	    passed=$$((passed + 1)); printf '%-34s PASS, rejected: %s\n' "$$name" "$$(grep -m1 -F -- "$$expected" $$dir/run.log)"; \
	  else \
	    failed=$$((failed + 1)); printf '%-34s FAIL, not rejected with: %s\n' "$$name" "$$expected"; \
	  fi; \
	done; \
	echo "$$passed of the bench bad cases rejected, $$failed not"; \
	[ $$failed -eq 0 ]
