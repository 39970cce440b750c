#!/usr/bin/env bash
# Paced egress rate of the RTL
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${CHECK_BUILD:-build/checks}/pacing_rtl
simulator=${FOUR_STATE_SIMULATOR:-tools/four_state_sim.sh}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
jobs=${CHECK_JOBS:-2}

# The 1,000 MHz grade with the gain that software writes, unless a plusargs file of
# tests/cases/ gives another run
plusargs="+period_ps=1000 +gain=150"
case=grade_1000
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "pacing_rtl: FAIL, no plusargs file $1"
    exit 1
  fi
  plusargs=$(grep -v '^#' "$1" | tr '\n' ' ')
  case=$(basename "$1" .args)
fi
mkdir -p "$work"

# collect the design's sources, its memory models, the bench and the kit's cell models
list=$work/files.f
if ! python3 -c '
import json, sys
design = json.load(open("design.json"))
for name in design["macros"]:
    print("macros/%s.v" % name)
for name in design["files"]:
    print(name)
' > "$list"; then
  echo "pacing_rtl: FAIL, cannot read the file list of design.json"
  exit 1
fi
echo "checks/pacing_rtl.sv" >> "$list"
while read -r source; do
  if [ ! -f "$source" ]; then
    echo "pacing_rtl: FAIL, $source not found"
    exit 1
  fi
done < "$list"
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "pacing_rtl: FAIL, cell model $cells/asap7sc7p5t_$model.v not found"
    exit 1
  fi
  echo "-v $cells/asap7sc7p5t_$model.v" >> "$list"
done

# Run in the four-state simulator, or in Verilator with PACING_SIMULATOR=verilator
log=$work/$case.log
start=$(date +%s)
echo "pacing_rtl: running $plusargs"
if [ "${PACING_SIMULATOR:-}" = verilator ]; then
  binary=$work/verilator/txbuf_pacing_tb
  echo "pacing_rtl: building in $work/verilator"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module txbuf_pacing_tb -f "$list" \
      --Mdir "$work/verilator" -o txbuf_pacing_tb -j "$jobs" > "$work/verilator.log" 2>&1; then
    grep -m5 '%Error' "$work/verilator.log"
    echo "pacing_rtl: FAIL, build failed, see $work/verilator.log"
    exit 1
  fi
  # shellcheck disable=SC2086
  timeout 600 "$binary" $plusargs 2>&1 | tee "$log" | grep --line-buffered '^pacing_rtl: '
  status=${PIPESTATUS[0]}
else
  if [ ! -x "$simulator" ]; then
    echo "pacing_rtl: FAIL, no four-state simulator at $simulator"
    exit 1
  fi
  # shellcheck disable=SC2086
  timeout 600 "$simulator" "$list" txbuf_pacing_tb $plusargs 2>&1 | tee "$log" | grep --line-buffered '^pacing_rtl: '
  status=${PIPESTATUS[0]}
fi
seconds=$(( $(date +%s) - start ))

# The bench judges the rate; a run without its verdict line fails as well
if [ "$status" -ne 0 ] || ! grep -q '^pacing_rtl: PASS' "$log"; then
  if ! grep -q '^pacing_rtl: FAIL' "$log"; then
    tail -5 "$log"
    echo "pacing_rtl: FAIL, the run stopped without a verdict (exit status $status), see $log"
  fi
  echo "pacing_rtl: run of $seconds s, see $log"
  exit 1
fi
echo "pacing_rtl: run of $seconds s"
