#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/spicebush_src.toml
threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# function: lock, design, bench, coverage and mutants on the RTL
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function

# power-up and after scan from random register state, then the RTL from before each fix
step power-up make test-power-up THREADS="$threads"
step power-up-fail make test-power-up-failures THREADS="$threads"
step power-up-scan-fail make test-power-up-scan-failures THREADS="$threads"

# flow through placement, with its own checks
step flow make place THREADS="$threads"
step placed-checks make check-placed THREADS="$threads"
step early signoff run "$config" --early build/flow/3_place.odb -j "$threads" --out build/signoff/ci-early

# own sign-off scripts on the placed database, and each seen to fail on a bad input
step own-checks make own-checks THREADS="$threads"
step own-checks-fail make check-own-failures THREADS="$threads"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
