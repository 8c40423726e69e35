#!/bin/bash
set -euo pipefail

folder=$HANDOFF_FOLDER
cd "$(dirname "$0")/.."

# FILES
# Every file that the level hands over must be there and not empty.
missing=0
for name in $HANDOFF_FILES; do
  if [[ ! -s $folder/$name ]]; then
    echo "handoff: $folder/$name is missing or empty" >&2
    missing=1
  fi
done
(( missing == 0 )) || exit 1

{
  printf '%-32s %12s  %s\n' file bytes sha256
  for name in $HANDOFF_FILES; do
    printf '%-32s %12d  %s\n' "$name" "$(stat -c %s "$folder/$name")" \
      "$(sha256sum "$folder/$name" | cut -d' ' -f1)"
  done
} > "$folder/files.txt.new"

# The run that made the files stays on record while they are unchanged.
if [[ -f $folder/run.txt ]] && cmp -s "$folder/files.txt.new" "$folder/files.txt"; then
  rm "$folder/files.txt.new"
  echo "handoff $REVISION $HANDOFF_LEVEL: files unchanged since the run of $(sed -n 's/^date *//p' "$folder/run.txt")"
  exit 0
fi

# RUN
commit=$(git rev-parse --short=12 HEAD)
if [[ -n $(git status --porcelain --untracked-files=no) ]]; then
  commit="$commit, with uncommitted changes"
fi
{
  printf '%-12s %s\n' level "$HANDOFF_LEVEL"
  printf '%-12s %s\n' revision "$REVISION"
  printf '%-12s %s\n' commit "$commit"
  printf '%-12s %s (%s)\n' build "$HANDOFF_BUILD" "$(realpath "$HANDOFF_BUILD")"
  printf '%-12s %s\n' date "$(date -u '+%Y-%m-%d %H:%M UTC')"
  printf '%-12s %s\n' command "make handoff"
  echo
  printf '%-12s %-52s %s\n' source path sha256
  set -- $HANDOFF_SOURCES
  while (( $# )); do
    path=$2
    if [[ ! -s $path ]]; then
      echo "handoff: the source $path is missing or empty" >&2
      exit 1
    fi
    printf '%-12s %-52s %s\n' "$1" "$path" "$(sha256sum "$path" | cut -d' ' -f1)"
    shift 2
  done
  echo
  echo "read back"
  for figures in $HANDOFF_READBACK; do
    if [[ ! -s $figures ]]; then
      echo "handoff: no read-back figures in $figures" >&2
      exit 1
    fi
    cat "$figures"
  done
  echo
  echo "step times"
  cat "$HANDOFF_STEPS"/*.time
} > "$folder/run.txt.new"

mv "$folder/files.txt.new" "$folder/files.txt"
mv "$folder/run.txt.new" "$folder/run.txt"
cat "$folder/files.txt"
