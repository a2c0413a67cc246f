#!/usr/bin/env bash
# ======================================================================
# scripts/check_verdict.sh
# Holds a partial sign-off run to a clean verdict
# ======================================================================
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: check_verdict.sh RUN_LOG OUT_DIR" >&2
    exit 2
fi
log=$1
out_dir=$2

# The run's exit status is written beside its log by the make rule.
status=$(cat "$log.status" 2>/dev/null || echo missing)
verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1 || true)
report=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$out_dir/report.json" 2>/dev/null || echo missing)

faults=()
[ "$status" = 0 ] || faults+=("exit status $status")
[[ "$verdict" == "SIGNOFF PARTIAL "* ]] || faults+=("verdict line '${verdict:-none}'")
[ "$report" = PARTIAL ] || faults+=("report verdict $report")
if grep -E '^FAIL ' "$log"; then faults+=("checks failed"); fi

if [ ${#faults[@]} -gt 0 ]; then
    printf 'check_verdict: %s\n' "${faults[@]}" >&2
    exit 1
fi
echo "check_verdict: $verdict"
