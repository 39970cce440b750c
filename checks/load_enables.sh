#!/usr/bin/env bash
# Load enable activity in the power window
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${CHECK_BUILD:-build/checks}/load_enables
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
jobs=${CHECK_JOBS:-4}
config=${POWER_CONFIG:-signoff/txbuf.toml}
mkdir -p "$work"

# read the window that the sign-off configuration states
from_ns=$(sed -n '/^\[power\]/,/^\[/s/^from_ns *= *\([0-9.]*\).*/\1/p' "$config")
to_ns=$(sed -n '/^\[power\]/,/^\[/s/^to_ns *= *\([0-9.]*\).*/\1/p' "$config")
if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
  echo "load_enables: FAIL, $config states no power window"
  exit 1
fi
echo "load_enables: window $from_ns ns to $to_ns ns"

# find every register with a load enable, as synthesis reads the RTL
if [ -z "${ENABLE_RUN:-}" ] || [ -z "${ENABLE_GROUPS:-}" ]; then
  echo "load_enables: FAIL, ENABLE_RUN and ENABLE_GROUPS name no extraction command"
  exit 1
fi
echo "load_enables: reading the RTL as synthesis does"
rm -f "$work/design.v" "$work/groups.json"
if ! ENABLE_BUILD=$work $ENABLE_RUN > "$work/extract.log" 2>&1; then
  tail -5 "$work/extract.log"
  echo "load_enables: FAIL, extraction failed, see $work/extract.log"
  exit 1
fi
grep '^load_enables: ' "$work/extract.log"
$ENABLE_GROUPS "$work" || exit 1
python3 checks/enable_monitor.py "$work/groups.json" "$work" || exit 1

# build the bench around the extracted design
list=$work/files.f
grep '^macros/' tb/txbuf_tb.f > "$list"
echo "$work/design.v" >> "$list"
grep '^tb/' tb/txbuf_tb.f >> "$list"
echo "$work/monitor.sv" >> "$list"
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "load_enables: FAIL, cell model $cells/asap7sc7p5t_$model.v not found"
    exit 1
  fi
  echo "-v $cells/asap7sc7p5t_$model.v" >> "$list"
done
echo "load_enables: building in $work"
if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
    -Wno-style --top-module txbuf_tb -f "$list" --Mdir "$work/obj" -o txbuf_tb -j "$jobs" > "$work/build.log" 2>&1; then
  grep -m5 '%Error' "$work/build.log"
  echo "load_enables: FAIL, build failed, see $work/build.log"
  exit 1
fi

# run the workload as the power check does
log=$work/run.log
echo "load_enables: running +test=workload +seed=8"
timeout 600 "$work/obj/txbuf_tb" +verilator+seed+1 +test=workload +seed=8 +period_ns=1.0667 \
  +window_from_ns="$from_ns" +window_to_ns="$to_ns" > "$log" 2>&1
status=$?
grep '^FIGURE cycles\|^load_enables: ' "$log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "load_enables: FAIL, the run did not pass (exit status $status), see $log"
  exit 1
fi

# tabulate
python3 checks/enable_table.py "$work/enables.json" "$work/clocks.json" "$log" > "$work/enables.rst" || {
  tail -1 "$work/enables.rst"
  exit 1
}
grep '^load_enables: ' "$work/enables.rst"
echo "load_enables: PASS, table in $work/enables.rst"
