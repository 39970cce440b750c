#!/usr/bin/env bash
# Routed DEF against a release's recorded sum
set -uo pipefail

def=$1
reference=$2
if [ ! -s "$def" ]; then
  echo "release_def: FAIL, no routed DEF at $def"
  exit 1
fi
expected=$(awk '!/^#/ && NF {print $1; exit}' "$reference" 2>/dev/null)
if [ -z "$expected" ]; then
  echo "release_def: FAIL, no sum in $reference"
  exit 1
fi

# Compare the whole file, byte for byte
actual=$(sha256sum "$def" | cut -d' ' -f1)
if [ "$actual" != "$expected" ]; then
  echo "release_def: FAIL, $def (sha256 ${actual:0:16}) is not the release's (${expected:0:16})"
  exit 1
fi
echo "release_def: PASS, $def is byte for byte the release's (sha256 ${actual:0:16})"
