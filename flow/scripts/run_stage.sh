#!/bin/bash
# Runs a flow stage only when the content of its inputs or its command line has changed.
# usage: run_stage.sh STAMP "INPUT FILES" LOG COMMAND...
set -euo pipefail

stamp=$1
inputs=$2
log=$3
shift 3

# hash of the command and of every input's content
digest=$(
  {
    printf '%s\n' "$*"
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "run_stage: input $file is missing" >&2
        exit 1
      fi
      printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

name=$(basename "$stamp")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage $name: failed after $(( $(date +%s) - start )) s"
  exit 1
fi
echo "$digest" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"
