#!/bin/sh
# Murphi model run

set -eu

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh NAME MODEL pass|fail [CONSTANT=VALUE ...]" >&2
  exit 2
fi

name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"
copy="$build/$name.m"
log="$build/$name.log"

# Set the constants of this run
cp "$model" "$copy"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $key: .*;" "$copy"; then
    echo "model: $name: no constant $key in $model" >&2
    exit 1
  fi
  sed -i "s/^  $key: .*;/  $key: $value;/" "$copy"
done

# Generate and compile the checker
echo "model: $name: generating ($*)"
rumur --quiet --threads "$threads" --deadlock-detection off \
  --output "$build/$name.c" "$copy"
${CC:-cc} -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it under the time limit
echo "model: $name: checking, at most $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | awk '{print $1}' | tail -n 1)

# Judge the result; a time-out or a crash is never a pass
if [ "$status" -eq 124 ]; then
  echo "model: $name: FAIL, no result within $limit s" >&2
  exit 1
fi
if grep -q 'No error found' "$log"; then
  result=pass
elif grep -q 'error(s) found' "$log"; then
  result=fail
  { sed -n '/error trace for/{n;n;p;}' "$log"; grep 'liveness property .* violated' "$log" || true; } |
    sed "s/^[[:space:]]*/model: $name: found: /"
else
  echo "model: $name: FAIL, checker ended without a verdict (status $status), see $log" >&2
  exit 1
fi
echo "model: $name: $result after $seconds s, ${states:-?} states"
if [ "$result" != "$expect" ]; then
  echo "model: $name: FAIL, expected $expect" >&2
  exit 1
fi
