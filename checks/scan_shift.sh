#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -uo pipefail

def=${SCAN_DEF:-}
build=${CHECK_BUILD:-build/checks}/scan_shift
models=${PLATFORM_DIR:-}/verilog/stdcell
jobs=${CHECK_JOBS:-4}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the inputs and tools
[ -n "$def" ] && [ -r "$def" ] || fail "cannot read the layout '$def'"
for file in "$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v; do
  [ -r "$file" ] || fail "cannot read the cell model $file"
done
for tool in openroad verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$build"
mkdir -p "$build"

# Write the netlist and trace the chains
echo "scan_shift: writing the netlist of $def and tracing its chains"
SCAN_DEF=$def SCAN_BUILD=$build openroad -exit -no_splash checks/scan_chains.tcl > "$build/chains.log" 2>&1
status=$?
grep '^scan_chains: chain' "$build/chains.log"
[ $status -eq 0 ] || fail "chains could not be traced, see $build/chains.log"

# Map every threshold voltage to the RVT model, which has the same function
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$build/netlist.v" > "$build/netlist_rvt.v"

# Build the simulation
# The flops and clock gates come from scan_cells.v, the macros from their project models.
echo "scan_shift: building the simulation"
verilator --cc --exe --build -j "$jobs" -O1 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module txbuf -Mdir "$build/obj" \
  "$build/netlist_rvt.v" checks/scan_cells.v macros/*.v \
  "$models"/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_RVT_TT_201020.v \
  checks/scan_shift.cpp > "$build/build.log" 2>&1 || fail "the simulation did not build, see $build/build.log"

# Shift through every chain
"$build/obj/Vtxbuf" "$build/chains.txt" | tee "$build/shift.log"
status=${PIPESTATUS[0]}
chains=$(wc -l < "$build/chains.txt")
summary=$(grep -E '^scan_shift: [0-9]+ of [0-9]+ chains do not flush$' "$build/shift.log")
[ -n "$summary" ] || fail "the simulation gave no summary, see $build/shift.log"
broken=$(echo "$summary" | awk '{print $2}')
if [ $status -ne 0 ] || [ "$broken" -ne 0 ]; then
  fail "$broken of $chains chains do not flush (limit 0)"
fi
echo "scan_shift: PASS, $chains of $chains chains flush, 0 do not (limit 0)"
