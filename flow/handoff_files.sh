#!/bin/bash
set -euo pipefail

if (( $# == 0 || $# % 2 )); then
  echo "handoff_files.sh: give pairs of source and destination" >&2
  exit 1
fi
while (( $# )); do
  from=$1
  to=$2
  shift 2
  if [[ ! -s $from ]]; then
    echo "handoff_files.sh: $from is missing or empty" >&2
    exit 1
  fi
  mkdir -p "$(dirname "$to")"
  rm -f "$to"
  cp "$from" "$to"
  echo "$from -> $to"
done
