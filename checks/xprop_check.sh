#!/usr/bin/env bash
# Unknown control outputs after reset
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${XPROP_NETLIST:-build/flow/synth/txbuf.v}
work=${XPROP_BUILD:-build/tb/xprop}
simulator=${FOUR_STATE_SIMULATOR:-tools/four_state_sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

fail() {
  echo "xprop_check: FAIL: $*"
  exit 1
}

[ -x "$simulator" ] || fail "no four-state simulator at $simulator"
[ -f "$netlist" ] || fail "no netlist at $netlist"
rm -rf "$work"
mkdir -p "$work"

# Map every threshold voltage to the RVT model, which has the same function
echo "xprop_check: netlist $netlist"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
grep -q '^module txbuf' "$work/netlist.v" || fail "$netlist holds no module txbuf"

# A script from tests/cases/xprop/ as argument puts its fault into the netlist; the check must then fail.
if [ $# -gt 0 ]; then
  "$1" "$work/netlist.v" "$work/netlist_fault.v" || fail "$1 could not change the netlist"
  mv "$work/netlist_fault.v" "$work/netlist.v"
fi

# File list: macro models, the netlist, the package and the testbench, then the kit's cells
list=$work/files.f
grep '^macros/' tb/txbuf_tb.f > "$list"
echo "$work/netlist.v" >> "$list"
grep -E '^rtl/txb_pkg.sv$|^tb/' tb/txbuf_tb.f >> "$list"
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "cell model $cells/asap7sc7p5t_$model.v not found"
  echo "-v $cells/asap7sc7p5t_$model.v" >> "$list"
done

# The bench fails on an unknown *_valid, *_ready, AXI response, pause_ack, laneN_ctrl or
# laneN_clk once the resets have acted, and its last line is then not BENCH PASS.
echo "xprop_check: four-state simulation of test xprop"
"$simulator" "$list" txbuf_tb +test=xprop +seed=1 +period_ns=1.066667 > "$work/xprop.log" 2>&1
status=$?
grep '^\[' "$work/xprop.log" | sed 's/^/  /'
failure=$(grep -m1 'BENCH FAIL' "$work/xprop.log")
if [ $status -ne 0 ] || [ -n "$failure" ] || ! grep -q '^BENCH PASS$' "$work/xprop.log"; then
  fail "${failure:-no BENCH PASS, exit status $status, see $work/xprop.log}"
fi
echo "xprop_check: PASS: no control output unknown after reset"
