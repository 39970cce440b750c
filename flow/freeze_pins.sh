#!/usr/bin/env bash
# Pin placement of a release
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: freeze_pins.sh COMMIT OUT" >&2
  exit 2
fi
commit=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/pins.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Build the release's floorplan, whose pin placer writes every pin's place
echo "pins: building the floorplan of $commit"
git -C "$root" archive "$commit" | tar -x -C "$work"
make -C "$work" floorplan THREADS="${THREADS:-4}" > "$work/floorplan.log" 2>&1 || {
  tail -20 "$work/floorplan.log"
  exit 1
}

# Keep the placements alone, under a line that names their source
placed="$work/build/flow/floorplan/pins.tcl"
count=$(grep -c '^place_pin ' "$placed" || true)
if [ "$count" -eq 0 ]; then
  echo "pins: FAIL, no pin placement in $placed"
  exit 1
fi
{
  echo "# Pins of the release at commit $commit, written by flow/freeze_pins.sh from its floorplan stage"
  grep '^place_pin ' "$placed"
} > "$out"
echo "pins: wrote $count pins to $out"
