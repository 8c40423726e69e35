#!/usr/bin/env bash
# expect: flow_slice +FAIL
# Stands in for the flow and check sub-makes of make signoff. The slice's
# route to its views stops, and every other target passes.
target=""
skip=0
for argument in "$@"; do
  if [[ $skip -eq 1 ]]; then
    skip=0
  elif [[ $argument == -o ]]; then
    skip=1
  elif [[ $argument != -* && $argument != *=* ]]; then
    target=$argument
  fi
done
if [[ $target == views-slice ]]; then
  echo "rsq_slice detail_route: FAILED"
  exit 1
fi
echo "$target: done"
