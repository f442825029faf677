#!/usr/bin/env bash
# The bench's power_up run from many random start states, at GATHER_DEPTH 5 and 2
# usage: scripts/power_up_test.sh [--patch FILE] [--jobs N] [--seeds N] [--cases "A B C D E F"] OUT_DIR
set -uo pipefail

patch_file=""
jobs=3
seeds=1000
cases="A B C D E F"
while [ $# -gt 1 ]; do
  case "$1" in
    --patch) patch_file=$(cd "$(dirname "$2")" && pwd)/$(basename "$2") || exit 2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) echo "power_up: unknown option $1"; exit 2 ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: $0 [--patch FILE] [--jobs N] [--seeds N] [--cases \"A B C D E F\"] OUT_DIR"
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
depths="5 2"
start_time=$SECONDS

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))") || exit 2
bench=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['bench']['files']))") || exit 2

# Models as sign-off builds the bench: the kit's SRAMs with their OR-on-write made a plain write,
# and the clock gate cell as its Liberty function.
models="$out/models"
rm -rf "$models"
mkdir -p "$models"
for ram in fakeram_256x64 fakeram_32x46; do
  sed 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= (wd_in);/' "$platform/verilog/$ram.v" > "$models/$ram.v" || exit 2
  grep -q "<= (wd_in);" "$models/$ram.v" || { echo "power_up: no write to correct in $ram.v"; exit 2; }
done
cat > "$models/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# one build per depth, with --patch applied to a copy of the design
for depth in $depths; do
  build="$out/depth$depth"
  rm -rf "$build"
  mkdir -p "$build/rtl"
  sources=""
  for file in $files; do
    name=$(basename "$file")
    cp "$root/$file" "$build/rtl/$name"
    sources="$sources $build/rtl/$name"
  done
  if [ -n "$patch_file" ] && ! patch --batch --forward --quiet -p1 -d "$build/rtl" < "$patch_file" > "$build/patch.log" 2>&1; then
    echo "power_up: $patch_file does not apply to the design, see $build/patch.log"
    exit 2
  fi
  sed -i "s/parameter int GATHER_DEPTH = [0-9]*/parameter int GATHER_DEPTH = $depth/" "$build/rtl/spicebush_src.sv"
  if ! grep -q "parameter int GATHER_DEPTH = $depth\b" "$build/rtl/spicebush_src.sv"; then
    echo "power_up: GATHER_DEPTH not set to $depth"
    exit 2
  fi
  bench_files=""
  for file in $bench; do bench_files="$bench_files $root/$file"; done
  if ! verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-UNOPTFLAT --timescale 1ns/1ps --top-module sr_tb -j "$jobs" -Mdir "$build/obj" -o bench \
      $sources "$models/icg.v" "$models/fakeram_256x64.v" "$models/fakeram_32x46.v" $bench_files \
      > "$build/build.log" 2>&1 || [ ! -x "$build/obj/bench" ]; then
    echo "power_up: build failed at depth $depth, see $build/build.log"
    exit 2
  fi
  if [ -n "$patch_file" ]; then
    echo "depth $depth: built with $patch_file applied"
  fi
done
echo "built in $((SECONDS - start_time)) s"

# Every run starts from its own random state (+verilator+rand+reset+2) and its own reset timing.
# It passes only if it exits 0 and prints BENCH PASS and no BENCH FAIL. Each run appends one
# verdict line, short enough to be written whole.
run_one() {
  local depth=$1 case=$2 seed=$3
  local log="$OUT/depth$depth/runs/$case.$seed.log"
  local rc=0 reason="pass"
  (cd "$ROOT" && timeout 60 "$OUT/depth$depth/obj/bench" +test=power_up "+case=$case" "+seed=$seed" \
    "+verilator+seed+$seed" +verilator+rand+reset+2 +period_ns=1.111) > "$log" 2>&1 || rc=$?
  if [ ! -s "$log" ]; then
    reason="did not start (exit $rc)"
  elif [ "$rc" = 124 ]; then
    reason="timed out"
  elif grep -q "^BENCH FAIL" "$log"; then
    reason=$(grep -m 1 "^ERROR" "$log" || echo "BENCH FAIL with no ERROR line")
  elif [ "$rc" != 0 ]; then
    reason="crashed (exit $rc): $(tail -n 1 "$log")"
  elif ! grep -q "^BENCH PASS" "$log"; then
    reason="no BENCH PASS"
  fi
  if [ "$reason" != pass ]; then
    reason="$reason; $(grep -m 1 "^power-up case" "$log" | cut -d: -f2-)"
  fi
  echo "$depth $case $seed ${reason:0:600}" >> "$OUT/verdicts.txt"
}
export -f run_one
export OUT="$out" ROOT="$root"

# Whether a run fails may depend on its start state alone, so each case and depth takes
# seeds of its own.
list="$out/runs.txt"
: > "$list"
: > "$out/verdicts.txt"
first=1
for depth in $depths; do
  rm -rf "$out/depth$depth/runs"
  mkdir -p "$out/depth$depth/runs"
  for case in $cases; do
    for seed in $(seq "$first" $((first + seeds - 1))); do
      echo "$depth $case $seed" >> "$list"
    done
    first=$((first + seeds))
  done
done
run_start=$SECONDS
xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$list"
echo "$(wc -l < "$list") runs in $((SECONDS - run_start)) s on $jobs jobs"

# A run with no verdict line never ran, and fails.
awk -v cases="$cases" -v depths="$depths" '
  FILENAME == ARGV[1] { result = $0; sub(/^[^ ]+ [^ ]+ [^ ]+ /, "", result); verdict[$1 " " $2 " " $3] = result; next }
  {
    key = $1 " " $2 " " $3
    runs[$1 " " $2]++
    if (!($1 " " $2 in low)) low[$1 " " $2] = $3
    high[$1 " " $2] = $3
    result = (key in verdict) ? verdict[key] : "no verdict, the run did not start"
    if (result != "pass") {
      failures[$1 " " $2]++
      printf "FAIL case %s depth %s seed %s: %s\n", $2, $1, $3, result
    }
  }
  END {
    status = 0
    split(depths, depth_list, " ")
    split(cases, case_list, " ")
    for (d = 1; d in depth_list; d++) {
      for (c = 1; c in case_list; c++) {
        combination = depth_list[d] " " case_list[c]
        printf "power_up case %s depth %s: %d runs (seeds %s to %s), %d failures\n", case_list[c], depth_list[d],
          runs[combination], low[combination], high[combination], failures[combination]
        if (failures[combination] > 0 || runs[combination] == 0) status = 1
      }
    }
    exit status
  }' "$out/verdicts.txt" "$list"
status=$?
echo "power_up: $([ $status -eq 0 ] && echo PASS || echo FAIL) in $((SECONDS - start_time)) s"
exit $status
