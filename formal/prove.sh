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

# write the job for these sources
echo "formal: txb_desc_fetch read numbers, sources in $1"
rm -rf "$out"
mkdir -p "$out"
sed -e "s|@RTL@|$rtl|" -e "s|@MACROS@|$root/macros|" -e "s|@FORMAL@|$here|" \
  "$here/desc_fetch.sby" > "$out/desc_fetch.sby"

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
