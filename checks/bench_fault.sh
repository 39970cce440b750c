#!/usr/bin/env bash
# Testbench run on a faulty copy of the RTL
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A patch from tests/cases/bench/ puts one fault into a copy of the RTL. The run must end with a
# BENCH FAIL line that holds the expected text, so that the check under test is the one that fails.
fault=$1
expected=$2
shift 2
name=$(basename "$fault" .patch)
work=build/tb/faults/$name

# copy and patch the RTL
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" < "$fault"; then
  echo "bench_fault: $fault does not apply to the RTL"
  exit 2
fi
if diff -rq rtl "$work/rtl" > /dev/null; then
  echo "bench_fault: $fault changes nothing"
  exit 2
fi
sed "s|^rtl/|$work/rtl/|" tb/txbuf_tb.f > "$work/txbuf_tb.f"

# run the bench on the copy
echo "bench_fault: $name, run $*"
BENCH_BUILD=$work/verilator BENCH_FILELIST=$work/txbuf_tb.f tb/run_bench.sh "$@" > "$work/bench.log" 2>&1
status=$?
failure=$(grep -m1 -h 'BENCH FAIL' "$work"/verilator/run_*.log 2>/dev/null)
if [ $status -eq 0 ]; then
  echo "bench: PASS on the faulty RTL, see $work/bench.log"
  exit 0
fi
if [ -z "$failure" ]; then
  echo "bench_fault: the run stopped without BENCH FAIL, see $work/bench.log"
  tail -5 "$work/bench.log"
  exit 2
fi
case "$failure" in
  *"$expected"*)
    echo "bench: FAIL, $failure"
    exit 1
    ;;
esac
echo "bench_fault: the run failed on another check: $failure"
exit 2
