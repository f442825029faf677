#!/usr/bin/env bash
# Scan flush of a stitched netlist under Verilator
# usage: PLATFORM_DIR=... scripts/scan_flush.sh NETLIST CHAIN_LIST WORK_DIR
set -uo pipefail

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scan_flush.sh NETLIST CHAIN_LIST WORK_DIR"
netlist=$1
chain_list=$2
work=$3
testbench=$(dirname "$0")/scan_flush.sv
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chain_list" ] || fail "no chain list $chain_list"
[ -f "$testbench" ] || fail "no testbench $testbench"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
for tool in yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Chain lengths
# Every line of the list must be a header, a chain line or a flop name, and
# each chain must list as many flops as its line gives.
awk -v lengths="$work/lengths.txt" '
  BEGIN { chains = 0 }
  function bad(message) { print message; failed = 1; exit 1 }
  /^#/ { next }
  /^chain / {
    if (NF != 6 || $2 != chains || $6 !~ /^[0-9]+$/) bad("bad chain line " NR ": " $0)
    if (chains > 0 && flops != length_of[chains - 1]) bad("chain " chains - 1 " lists " flops " flops")
    length_of[chains] = $6
    chains++
    flops = 0
    next
  }
  /^  [^ ]+$/ && chains > 0 { flops++; next }
  /^[ \t]*$/ { next }
  { bad("unparsed line " NR ": " $0) }
  END {
    if (failed) exit 1
    if (chains != 16) bad(chains " chains listed, expected 16")
    if (flops != length_of[15]) bad("chain 15 lists " flops " flops")
    for (chain = 0; chain < 16; chain++) print length_of[chain] > lengths
  }
' "$chain_list" > "$work/chain_list.err" || fail "chain list $chain_list: $(cat "$work/chain_list.err")"

# Cell models from the Liberty functions
# The clock gate has a state table, which read_liberty leaves out, so the
# testbench carries its model.
# The RVT buffers and inverters are those that the ECO stage may swap in for hold.
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* \
  "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* 2> /dev/null | grep -v FAKE)
[ $(echo "$libs" | wc -w) -eq 11 ] || fail "expected 11 Liberty files under $PLATFORM_DIR/lib/NLDM, found: $libs"
yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir $(echo $libs); write_verilog -noattr $work/cell_models.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/models.log"

# Build
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module scan_flush_tb --Mdir "$work/obj" -o scan_flush \
  "$work/cell_models.v" "$netlist" "$testbench" > "$work/build.log" 2>&1 \
  || { tail -n 20 "$work/build.log"; fail "Verilator build failed, see $work/build.log"; }

# Flush from a random start state
"$work/obj/scan_flush" +lengths="$work/lengths.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/flush.log" 2>&1
status=$?
grep '^scan_flush:' "$work/flush.log"
if [ $status -ne 0 ] || [ "$(grep -c '^scan_flush: PASS' "$work/flush.log")" -ne 1 ]; then
  fail "see $work/flush.log"
fi
