#!/usr/bin/env bash
# Testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/tb/verilator}
filelist=${BENCH_FILELIST:-tb/txbuf_tb.f}
period_ns=1.066667
jobs=${JOBS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The plusargs of every run, one run a line, as the design file lists them. Two runs also start
# from random register values.
runs=(
  "+test=directed +seed=1"
  "+test=random +seed=11"
  "+test=random +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
  "+test=errors +seed=3"
  "+test=pause +seed=4"
  "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=handshake_resets +seed=6"
  "+test=pacing +seed=7"
  "+test=workload +seed=8"
  "+test=single_class +seed=9"
  "+test=all_busy +seed=10"
  "+test=scan_resets +seed=13"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# The kit's cell models are read as libraries, so only the cells that the RTL uses are built.
libraries=()
for model in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  if [ ! -f "$cells/asap7sc7p5t_$model.v" ]; then
    echo "run_bench: cell model $cells/asap7sc7p5t_$model.v not found"
    exit 1
  fi
  libraries+=(-v "$cells/asap7sc7p5t_$model.v")
done

# build the bench once
mkdir -p "$build"
echo "run_bench: building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module txbuf_tb \
    -f "$filelist" "${libraries[@]}" --Mdir "$build" -o txbuf_tb -j "$jobs" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi

# run each entry and keep its log
failed=0
total_start=$(date +%s.%N)
summary=()
for index in "${!runs[@]}"; do
  args=${runs[$index]}
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/run_$index.log"
  echo "run_bench: $args"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/txbuf_tb" $args +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
    grep -m1 "BENCH FAIL" "$log" | cut -c1-400
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  summary+=("$(printf '%-6s %6.1f s  %-55s %s' "$verdict" "$seconds" "$name" "$figures")")
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

echo
echo "run_bench: summary"
for line in "${summary[@]}"; do
  echo "  $line"
done
printf '  total %.1f s\n' "$total"
exit $failed
