#!/bin/bash
# Runs the bench binary once for each line of plusargs on stdin, JOBS runs at
# a time, and prints one line a run in the order given, with the run's
# FIGURE lines. A run passes only on a zero exit, a last line of BENCH PASS
# and no BENCH FAIL or %Error in its log; a time-out is a failure. The exit
# code is the number of failed runs (0 when all pass, capped at 100).
# Usage: bench_runs.sh BINARY PERIOD_NS LOG_DIR JOBS < runs
set -u
binary=$1 period=$2 log_dir=$3 max_jobs=$4
mkdir -p "$log_dir"
[[ -x $binary ]] || { echo "bench runs: no binary $binary"; exit 100; }

mapfile -t runs
(( ${#runs[@]} > 0 )) || { echo "bench runs: no runs given"; exit 100; }

run_one() {
  local args=$1 name log start code
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$log_dir/$name.log
  start=$(date +%s%N)
  timeout 300 "$binary" $args +period_ns="$period" > "$log" 2>&1
  code=$?
  awk -v a="$start" -v b="$(date +%s%N)" -v c="$code" 'BEGIN { printf "%d %.1f\n", c, (b - a) / 1e9 }' > "$log.status"
}

for args in "${runs[@]}"; do
  while (( $(jobs -rp | wc -l) >= max_jobs )); do
    wait -n
  done
  run_one "$args" &
done
wait

passed=0 failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log=$log_dir/$name.log
  read -r code seconds < "$log.status" || { code=1; seconds=0; }
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $code -eq 0 && $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1)); printf '%-34s PASS %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 'BENCH ERROR\|%Error\|first failing' "$log")
    [[ $code -eq 124 ]] && reason="timed out after 300 s"
    printf '%-34s FAIL %6.1f s  %s\n' "$name" "$seconds" "$reason"
  fi
  grep '^FIGURE' "$log" || true
done
echo "$passed passed, $failed failed"
exit $(( failed > 100 ? 100 : failed ))
