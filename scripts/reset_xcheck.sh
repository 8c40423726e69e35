#!/usr/bin/env bash
set -u -o pipefail

level=$1
out=$2
replacement=${3:-}

fail() {
  echo "XCHECK FAIL $level: $*"
  exit 1
}

case $level in
  rsq_slice) bench=tb/xcheck/rsq_xcheck_slice.sv ;;
  rsq_top) bench=tb/xcheck/rsq_xcheck_top.sv ;;
  *) fail "no reset bench for this level" ;;
esac
bench_top=$(basename "$bench" .sv)

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
command -v vvp > /dev/null || fail "vvp is not on PATH"
[[ -n "${RTL_FILES:-}" ]] || fail "no RTL files given"

# SOURCES
sources=()
for file in $RTL_FILES; do
  sources+=("$file")
done
if [[ -n "$replacement" ]]; then
  [[ -f "$replacement" ]] || fail "missing replacement $replacement"
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -n 1)
  [[ -n "$module" ]] || fail "no module in $replacement"
  found=0
  for index in "${!sources[@]}"; do
    if [[ "${sources[$index]}" == "rtl/$module.sv" ]]; then
      sources[$index]=$replacement
      found=1
    fi
  done
  [[ $found -eq 1 ]] || fail "rtl/$module.sv is not a source of $level"
fi
models=(models/*.sv)
for file in "${sources[@]}" "${models[@]}" "$bench"; do
  [[ -f "$file" ]] || fail "missing source $file"
done

# ELABORATION
# Icarus 13 cannot read the top's packed arrays selected by a variable, so the top is first
# elaborated by Yosys (processes and memories kept, no mapping) and the bench runs on that.
mkdir -p "$out"
compile_sources=("${sources[@]}" "${models[@]}")
if [[ $level == rsq_top ]]; then
  command -v yosys > /dev/null || fail "yosys is not on PATH"
  if ! yosys -q -p "read_slang --ignore-assertions ${sources[*]} ${models[*]}; hierarchy -top $level; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/elaborated.v" \
       > "$out/elaborate.log" 2>&1; then
    tail -n 5 "$out/elaborate.log"
    fail "Yosys elaboration failed, see $out/elaborate.log"
  fi
  compile_sources=(rtl/rsq_pkg.sv "$out/elaborated.v")
fi

# COMPILE
# Icarus cannot run the RTL's concurrent assertions, so they are left out here. The Verilator
# testbench runs them.
if ! iverilog -g2012 -gsupported-assertions -s "$bench_top" -o "$out/$bench_top.vvp" \
     "${compile_sources[@]}" "$bench" > "$out/compile.log" 2>&1; then
  errors=$(grep -c 'error' "$out/compile.log")
  grep -m 5 'error' "$out/compile.log"
  fail "compile error ($errors lines in $out/compile.log)"
fi

# SIMULATE
start=$(date +%s%N)
timeout 300 vvp -n "$out/$bench_top.vvp" > "$out/run.log" 2>&1
code=$?
seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')
grep '^XCHECK' "$out/run.log" | grep -v "^XCHECK \(PASS\|FAIL\)"
[[ $code -ne 124 ]] || fail "time-out after 300 s"
verdict=$(grep "^XCHECK \(PASS\|FAIL\) $level" "$out/run.log" | tail -n 1)
[[ -n "$verdict" ]] || fail "the bench ended with no verdict (exit $code), see $out/run.log"
echo "$verdict ($seconds s)"
[[ $code -eq 0 && "$verdict" == "XCHECK PASS"* ]]
