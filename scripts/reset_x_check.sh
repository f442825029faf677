#!/usr/bin/env bash
# Four-state reset simulation of the synthesized netlist under Icarus
# usage: PLATFORM_DIR=... scripts/reset_x_check.sh NETLIST WORK_DIR [PLUSARG...]
set -uo pipefail

fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: reset_x_check.sh NETLIST WORK_DIR [PLUSARG...]"
netlist=$1
work=$2
shift 2
testbench=$(dirname "$0")/reset_x_check.sv
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$testbench" ] || fail "no testbench $testbench"
[ -n "${PLATFORM_DIR:-}" ] || fail "PLATFORM_DIR is not set"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# Cell models from the Liberty functions
# read_liberty turns each function into gates and each ff group into an
# always block. It leaves out the clock gate, which the testbench models.
# The RVT buffers and inverters are those that the ECO stage may swap in for hold.
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib* \
  "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* 2> /dev/null | grep -v FAKE)
[ $(echo "$libs" | wc -w) -eq 11 ] || fail "expected 11 Liberty files under $PLATFORM_DIR/lib/NLDM, found: $libs"
yosys -q -l "$work/models.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir $(echo $libs); write_verilog -noattr $work/cell_models.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $work/models.log"

# Build and run
iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "$work/cell_models.v" "$netlist" "$testbench" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Icarus build failed, see $work/build.log"; }
vvp -n "$work/reset_x.vvp" "$@" > "$work/sim.log" 2>&1
status=$?
grep '^reset_x:' "$work/sim.log"
if [ $status -ne 0 ] || [ "$(grep -c '^reset_x: PASS' "$work/sim.log")" -ne 1 ]; then
  fail "see $work/sim.log"
fi
