#!/bin/bash
# ============================================================================
# run_stage.sh : run a flow stage when its inputs have changed
# ============================================================================

# Usage: run_stage.sh DIR INPUT... -- COMMAND...
# The stage is skipped when the hash of its input files and command matches
# DIR/inputs.sha256. File dates play no part.

set -euo pipefail

dir=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$dir: input $file is missing"
    exit 1
  fi
done

mkdir -p "$(readlink -m "$dir")"
stamp=$dir/inputs.sha256

sum=$(
  for file in "${inputs[@]}"; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done | cat - <(printf '%s\n' "$@") | sha256sum | cut -d' ' -f1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$dir: inputs unchanged"
  exit 0
fi

rm -f "$stamp"
echo "$dir: running"
start=$(date +%s)
if ! (cd "$dir" && "$@") > "$dir/stage.log" 2>&1; then
  echo "$dir: failed after $(( $(date +%s) - start )) s, last lines of $dir/stage.log:"
  tail -n 15 "$dir/stage.log"
  exit 1
fi
echo "$sum" > "$stamp"
echo "$dir: done in $(( $(date +%s) - start )) s"
