#!/usr/bin/env bash
# Builds the testbench around a copy of the RTL with another default GATHER_DEPTH and runs the
# named tests. The bench may not override the design's parameters, so the copy changes the default.
# usage: scripts/bench_depth.sh DEPTH OUT_DIR TEST...
set -euo pipefail
depth=$1
out=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

rm -rf "$out"
mkdir -p "$out/rtl"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
for file in $files; do
  cp "$root/$file" "$out/rtl/"
done
sed -i "s/parameter int GATHER_DEPTH = [0-9]*/parameter int GATHER_DEPTH = $depth/" "$out/rtl/spicebush_src.sv"
grep -q "GATHER_DEPTH = $depth" "$out/rtl/spicebush_src.sv"

# Models: the kit's SRAMs with their OR-on-write made a plain write, and the clock gate cell.
for ram in fakeram_256x64 fakeram_32x46; do
  sed 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' "$platform/verilog/$ram.v" > "$out/$ram.v"
  grep -q "<= wd_in;" "$out/$ram.v"
done
cat > "$out/icg.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

sources=""
for file in $files; do sources="$sources $out/rtl/$(basename "$file")"; done
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module sr_tb -Mdir "$out/obj" -o bench $sources "$out/icg.v" \
  "$out/fakeram_256x64.v" "$out/fakeram_32x46.v" "$root/tb/sr_model_pkg.sv" "$root/tb/sr_tb.sv" > "$out/build.log" 2>&1

status=0
for test in "$@"; do
  (cd "$root" && "$out/obj/bench" "+test=$test" +period_ns=1.111) > "$out/$test.log" 2>&1 || true
  echo "depth $depth, $test: $(grep -h 'FIGURE' "$out/$test.log" | tr '\n' ' ')$(tail -n 1 "$out/$test.log")"
  grep -q "^BENCH PASS" "$out/$test.log" || status=1
done
exit $status
