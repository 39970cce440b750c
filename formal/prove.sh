#!/usr/bin/env bash
# Descriptor read number proof
set -u

if [ $# -ne 2 ]; then
  echo "usage: prove.sh RTL_DIR OUT_DIR" >&2
  exit 2
fi
rtl=$(cd "$1" && pwd)
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
limit=${FORMAL_TIME_LIMIT:-900}

# elaborate the module and read its clock gates as load enables
echo "formal: txb_desc_fetch read numbers, sources in $1"
rm -rf "$out"
mkdir -p "$out"
status=0
yosys -q -l "$out/elaborate.log" -y "$here/gate_enables.py" -- "$out/desc_fetch.il" \
  "$rtl/txb_pkg.sv" "$rtl/txb_desc_fetch.sv" "$rtl/txb_rf_2p_128x64.sv" "$root/macros/fakeregfile_128x64.v" \
  "$here/txb_icg_enable.sv" "$here/desc_fetch_props.sv" > "$out/elaborate.out" 2>&1 || status=$?
grep '^formal: ' "$out/elaborate.out"
if [ "$status" -ne 0 ] || [ ! -s "$out/desc_fetch.il" ]; then
  grep -q '^formal: FAIL' "$out/elaborate.out" ||
    echo "formal: FAIL, the module did not elaborate, see $out/elaborate.out"
  exit 1
fi

# write the job
sed -e "s|@DESIGN@|$(cd "$out" && pwd)/desc_fetch.il|" "$here/desc_fetch.sby" > "$out/desc_fetch.sby"

# run the base case and the induction step
echo "formal: proving, at most $limit s"
start=$(date +%s)
status=0
(cd "$out" && timeout "$limit" sby -f desc_fetch.sby > sby.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

# Only a finished induction passes. A time-out, an undecided step or a
# missing tool fails.
if [ "$status" -eq 0 ] && grep -q 'successful proof by k-induction' "$out/sby.log" &&
   grep -q 'DONE (PASS' "$out/sby.log"; then
  echo "formal: PASS, proved by induction in $seconds s"
  exit 0
fi
grep -E 'summary: .*(returned|failed assertion)' "$out/sby.log" | sed 's/^.*summary: */formal: /'
result=$(grep -o 'DONE ([A-Z]*' "$out/sby.log" | tail -1 | sed 's/DONE (//')
case "$result" in
  FAIL) reason="counterexample" ;;
  UNKNOWN) reason="undecided" ;;
  "") reason="no verdict" ;;
  *) reason="ended with $result" ;;
esac
if [ "$status" -eq 124 ]; then
  reason="no result within $limit s"
fi
echo "formal: FAIL, $reason after $seconds s, see $out/sby.log"
exit 1
