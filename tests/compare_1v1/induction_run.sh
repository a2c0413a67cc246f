#!/usr/bin/env bash
# ======================================================================
# induction_run.sh
# Induction proofs of the units with unreached differences
# ======================================================================
#
# Usage: induction_run.sh COMPARE_DIR OUT_DIR UNIT[:DEPTH]... [-- SPOILED_GATE]
#
# Each unit's job is written by induction.py and run by SymbiYosys, four
# at a time. A unit passes only on the job's PASS line. With a spoiled
# gate, every job runs on a copy whose gate of that name has its enable
# inverted.

set -euo pipefail

compare_dir=${1:?usage: induction_run.sh COMPARE_DIR OUT_DIR UNIT[:DEPTH]... [-- SPOILED_GATE]}
out_dir=${2:?usage: induction_run.sh COMPARE_DIR OUT_DIR UNIT[:DEPTH]... [-- SPOILED_GATE]}
shift 2
units=()
spoiled=""
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then spoiled=${2:?a spoiled gate after --}; break; fi
    units+=("$1")
    shift
done
root=$(cd "$(dirname "$0")/../.." && pwd)

# ----------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------
for item in "${units[@]}"; do
    unit=${item%%:*}
    depth=$([ "$item" = "$unit" ] && echo 12 || echo "${item#*:}")
    rm -rf "$out_dir/$unit"
    python3 "$root/tests/compare_1v1/induction.py" "$compare_dir" "$unit" "$out_dir/$unit" --depth "$depth" \
        ${spoiled:+--spoil "$spoiled"}
done

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------
printf '%s\n' "${units[@]%%:*}" | xargs -P "${JOBS:-4}" -I {} \
    bash -c 'cd "$0/{}" && timeout "${INDUCTION_BUDGET:-3600}" sby -f induction.sby > sby.log 2>&1 || true' "$out_dir"

status=0
for item in "${units[@]}"; do
    unit=${item%%:*}
    verdict=$(grep -ho 'DONE ([A-Z]*' "$out_dir/$unit/sby.log" | sed 's/DONE (//' || true)
    echo "induction: $unit ${verdict:-no verdict}"
    [ "$verdict" = PASS ] || status=1
done
exit $status
