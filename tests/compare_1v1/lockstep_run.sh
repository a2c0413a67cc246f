#!/usr/bin/env bash
# ======================================================================
# lockstep_run.sh
# Bench runs of the lockstep simulation
# ======================================================================
#
# Usage: LOCKSTEP_SIM="COMMAND" lockstep_run.sh OUT_DIR [RUN_PATTERN]
#
# LOCKSTEP_SIM is the simulator's command with the options that set the
# top and the time scale. Each line of OUT_DIR/tests.txt whose text
# matches RUN_PATTERN runs once, four at a time, into OUT_DIR/run_N.log.

set -euo pipefail

out_dir=${1:?usage: lockstep_run.sh OUT_DIR [RUN_PATTERN]}
pattern=${2:-.}
if [ -z "${LOCKSTEP_SIM:-}" ]; then
    echo "FAIL: LOCKSTEP_SIM does not name the simulator command"
    exit 1
fi
rm -f "$out_dir"/run_*.log

index=0
while read -r plusargs; do
    index=$((index + 1))
    grep -qE -- "$pattern" <<< "$plusargs" || continue
    echo "$index $plusargs"
done < "$out_dir/tests.txt" > "$out_dir/runs.txt"
[ -s "$out_dir/runs.txt" ] || { echo "FAIL: no run matches $pattern"; exit 1; }

# A failing run still leaves its log, which the verdict reads.
export LOCKSTEP_SIM out_dir
xargs -P "${JOBS:-4}" -L 1 bash -c \
    '$LOCKSTEP_SIM -f "$out_dir/files.f" "$@" > "$out_dir/run_$0.log" 2>&1 || true' < "$out_dir/runs.txt"
