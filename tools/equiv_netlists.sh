#!/usr/bin/env bash
# Equivalence of two netlists of one layout
set -u
golden=$1
golden_top=$2
candidate=$3
candidate_top=$4
run=$5
threads=${EQUIV_THREADS:-3}
wall=${EQUIV_WALL:-900}

for netlist in "$golden" "$candidate"; do
  if [ ! -s "$netlist" ]; then
    echo "equiv_netlists: no netlist $netlist"
    exit 5
  fi
done

# Copy both into a real folder, one level below the job, since eqcheck refuses
# a path through a symbolic link and inputs in its working folder
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run/in" "$run/out"
mkdir -p "$run/in" "$run/out"
cp "$golden" "$run/in/golden.v"
cp "$candidate" "$run/in/candidate.v"

# Resolve the libraries, macros last as the flow lists them
libraries=""
for library in ${SLOW_LIBS:?}; do
  libraries="$libraries${libraries:+, }'$(realpath -e "$library")'" || exit 5
done

# Write the job: registers paired by name, and nothing held or left out
cat > "$run/job.yaml" <<EOF
# Equivalence job of two netlists of one layout

# Designs
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$libraries]

# Claim
registers: paired
clock: [${EQUIV_CLOCKS:?}]

# Search
threads: $threads
budget_wall_s: $wall

# Results
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# Run the checker, where only exit 0 is a pass
echo "equiv_netlists: eqcheck, $golden_top against $candidate_top, $threads threads, at most $wall s"
start=$(date +%s)
cd "$run" || exit 5
eqcheck --config job.yaml > out/eqcheck.out 2>&1
status=$?
grep -h -E 'Found difference for|Verdict:' out/eqcheck.out | sed -E 's/^.*\[eqcheck\] (Verdict: )?/equiv_netlists: /' \
  || tail -20 out/eqcheck.out
echo "equiv_netlists: exit $status after $(( $(date +%s) - start )) s, log in $run/out"
exit $status
