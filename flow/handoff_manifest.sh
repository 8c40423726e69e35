#!/bin/bash
set -euo pipefail

folder=$HANDOFF
cd "$(dirname "$0")/.."

# FILES
# Every file that the revision hands over must be there and not empty.
missing=0
for name in $HANDOFF_FILES; do
  if [[ ! -s $folder/$name ]]; then
    echo "handoff: $folder/$name is missing or empty" >&2
    missing=1
  fi
done
(( missing == 0 )) || exit 1

{
  printf '%-40s %12s  %s\n' file bytes sha256
  for name in $HANDOFF_FILES; do
    printf '%-40s %12d  %s\n' "$name" "$(stat -c %s "$folder/$name")" \
      "$(sha256sum "$folder/$name" | cut -d' ' -f1)"
  done
} > "$folder/files.txt.new"

# The run that made the files stays on record while they are unchanged.
if [[ -f $folder/run.txt ]] && cmp -s "$folder/files.txt.new" "$folder/files.txt"; then
  rm "$folder/files.txt.new"
  echo "handoff: files unchanged since the run of $(sed -n 's/^date *//p' "$folder/run.txt")"
  exit 0
fi

# RUN
commit=$(git rev-parse HEAD)
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit, with uncommitted changes"
fi
{
  printf '%-18s %s\n' revision "$REVISION"
  printf '%-18s %s\n' commit "$commit"
  printf '%-18s %s\n' date "$(date -u '+%Y-%m-%d %H:%M UTC')"
  printf '%-18s %s\n' command "make handoff REVISION=$REVISION"
  echo
  printf '%-18s %-48s %s\n' source path sha256
  set -- $HANDOFF_SOURCES
  while (( $# )); do
    path=$2
    if [[ -d $path ]]; then
      digest="(folder)"
    elif [[ -s $path ]]; then
      digest=$(sha256sum "$path" | cut -d' ' -f1)
    else
      echo "handoff: the source $path is missing or empty" >&2
      exit 1
    fi
    printf '%-18s %-48s %s\n' "$1" "$path" "$digest"
    shift 2
  done
  echo
  echo "step times"
  cat "$folder"/work/*/logs/*.time
} > "$folder/run.txt.new"

mv "$folder/files.txt.new" "$folder/files.txt"
mv "$folder/run.txt.new" "$folder/run.txt"
cat "$folder/files.txt"
