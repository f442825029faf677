#!/bin/sh
# Run one flow stage unless its output was made from inputs of the same content.
# usage: flow/stage.sh OUTPUT LOG INPUT... -- COMMAND...
set -eu

output=$1
log=$2
shift 2

inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stage $(basename "$output"): missing input $1" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $(basename "$output"): no command given" >&2
  exit 1
fi
shift

# The key covers the inputs' content and the command line, never file dates.
key=$( { for file in $inputs; do sha256sum < "$file"; done; echo "$*"; } | sha256sum | cut -c1-64)
stamp="$output.sha256"

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "stage $(basename "$output"): up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
echo "stage $(basename "$output"): running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "stage $(basename "$output"): FAILED, see $log" >&2
  exit 1
fi
if [ ! -f "$output" ]; then
  echo "stage $(basename "$output"): command ended without writing $output" >&2
  exit 1
fi
echo "$key" > "$stamp"
echo "stage $(basename "$output"): done in $(( $(date +%s) - start )) s"
