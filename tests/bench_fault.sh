#!/usr/bin/env bash
# Testbench run on a faulty copy of the RTL
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 2 ]; then
  echo "bench_fault: FAIL: usage: tests/bench_fault.sh PATCH PLUSARGS..."
  exit 1
fi
fault=$1
shift
case=$(basename "$fault" .patch)
work=build/tb/fault/$case

# copy the RTL and apply the fault
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/"
if ! patch -s -p1 -d "$work" < "$fault"; then
  echo "bench_fault: FAIL: $fault does not apply to rtl/"
  exit 1
fi
if diff -rq rtl "$work/rtl" > /dev/null; then
  echo "bench_fault: FAIL: $fault changes nothing"
  exit 1
fi
echo "bench_fault: RTL with the fault of $fault"
sed "s|^rtl/|$work/rtl/|" tb/txbuf_tb.f > "$work/files.f"

# run the bench once on the copy
BENCH_BUILD=$work/verilator BENCH_FILES=$work/files.f tb/run_bench.sh "$*"
status=$?
failure=$(grep -h -m1 "BENCH FAIL" "$work"/verilator/run_0.log 2>/dev/null)
if [ $status -ne 0 ]; then
  echo "bench_fault: FAIL: ${failure:-bench stopped with status $status}"
  exit 1
fi
echo "bench_fault: PASS: the bench passed on the faulty RTL"
