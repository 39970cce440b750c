#!/usr/bin/env bash
# Unknown control outputs after reset
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/tb/xprop
simulator=${FOUR_STATE_SIMULATOR:-tools/four_state_sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

if [ ! -x "$simulator" ]; then
  echo "xprop_check: FAIL: no four-state simulator at $simulator"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# file list: project sources, then the kit's cell models as libraries
list=$work/files.f

# A sed script from tests/cases/ as argument puts its fault into a copy of the RTL; the check
# must then fail.
if [ $# -gt 0 ]; then
  fault=$1
  target=$(sed -n 's/^# file: //p' "$fault")
  if [ -z "$target" ] || [ ! -f "$target" ]; then
    echo "xprop_check: FAIL: $fault names no file to change"
    exit 1
  fi
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -f "$fault" "$target" > "$work/$target"
  if cmp -s "$target" "$work/$target"; then
    echo "xprop_check: FAIL: $fault changes nothing in $target"
    exit 1
  fi
  echo "xprop_check: RTL with the fault of $fault"
  sed "s|^rtl/|$work/rtl/|" tb/txbuf_tb.f > "$list"
else
  cp tb/txbuf_tb.f "$list"
fi
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "xprop_check: FAIL: cell model $cells/asap7sc7p5t_$model.v not found"
    exit 1
  fi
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
  echo "xprop_check: FAIL: ${failure:-no BENCH PASS, exit status $status, see $work/xprop.log}"
  exit 1
fi
echo "xprop_check: PASS: no control output unknown after reset"
