#!/usr/bin/env bash
# Run a check on a bad input and expect its FAIL verdict
set -u
log=$1
check=$2
shift 2
case=$(basename "$log" .log)
mkdir -p "$(dirname "$log")"

echo "negative: $case"
if "$@" > "$log" 2>&1; then
  echo "negative: FAIL, $check passed on a bad input, see $log"
  exit 1
fi
if ! grep "^$check: FAIL" "$log"; then
  echo "negative: FAIL, $check stopped without its verdict, see $log"
  tail -5 "$log"
  exit 1
fi
echo "negative: $case failed as it should"
