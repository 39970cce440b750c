#!/usr/bin/env bash
# Power window of the workload run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${CHECK_BUILD:-build/checks}/power_window
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
jobs=${CHECK_JOBS:-4}

# The run's plusargs come from a file of tests/cases/ when one is given.
plusargs="+test=workload +seed=8"
case=run
if [ $# -gt 0 ]; then
  if [ ! -f "$1" ]; then
    echo "power_window: FAIL, no plusargs file $1"
    exit 1
  fi
  plusargs=$(grep -v '^#' "$1" | tr '\n' ' ')
  case=$(basename "$1" .args)
fi

# collect the bench, the monitor and the kit's cell models
mkdir -p "$work"
list=$work/files.f
cp tb/txbuf_tb.f "$list"
echo "checks/power_window.sv" >> "$list"
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "power_window: FAIL, cell model $cells/asap7sc7p5t_$model.v not found"
    exit 1
  fi
  echo "-v $cells/asap7sc7p5t_$model.v" >> "$list"
done

# build the unchanged bench with the monitor bound into it, as the sign-off builds its runs
binary=$work/txbuf_tb
if [ ! -x "$binary" ] || [ -n "$(find -L rtl tb macros checks/power_window.sv -newer "$binary" 2>/dev/null | head -1)" ]; then
  echo "power_window: building in $work"
  if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
      -Wno-style --top-module txbuf_tb -f "$list" --Mdir "$work" -o txbuf_tb -j "$jobs" > "$work/build.log" 2>&1; then
    grep -m5 '%Error' "$work/build.log"
    echo "power_window: FAIL, build failed, see $work/build.log"
    exit 1
  fi
fi

# run at the period that the sign-off's activity run rounds to (1.067 ns)
echo "power_window: running $plusargs"
log=$work/$case.log
# shellcheck disable=SC2086
timeout 300 "$binary" +verilator+seed+1 $plusargs +period_ns=1.0667 > "$log" 2>&1
status=$?
grep '^power_window: \|^FIGURE cycles' "$log"

# The window stands only on a passing run that printed it once.
window=$(grep '^POWER_WINDOW ' "$log")
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log"; then
  echo "power_window: FAIL, the run did not pass (exit status $status), see $log"
  exit 1
fi
if [ "$(echo "$window" | grep -c .)" -ne 1 ]; then
  echo "power_window: FAIL, no single window in $log"
  exit 1
fi
read -r _ from_ns to_ns <<< "$window"
echo "[power]"
echo "from_ns = $from_ns"
echo "to_ns = $to_ns"

# compare with the window that the sign-off configuration states, when one is named
if [ -n "${POWER_CONFIG:-}" ]; then
  stated_from=$(sed -n '/^\[power\]/,/^\[/s/^from_ns *= *\([0-9.]*\).*/\1/p' "$POWER_CONFIG")
  stated_to=$(sed -n '/^\[power\]/,/^\[/s/^to_ns *= *\([0-9.]*\).*/\1/p' "$POWER_CONFIG")
  if [ "$stated_from" != "$from_ns" ] || [ "$stated_to" != "$to_ns" ]; then
    echo "power_window: FAIL, $POWER_CONFIG states from_ns '$stated_from' and to_ns '$stated_to'"
    exit 1
  fi
  echo "power_window: $POWER_CONFIG states the same window"
fi
echo "power_window: PASS, from $from_ns ns to $to_ns ns"
