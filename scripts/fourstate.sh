#!/usr/bin/env bash
# ======================================================================
# fourstate.sh
# Four-state run with every control output known
# ======================================================================
#
# Usage: FOURSTATE_SIM="COMMAND" scripts/fourstate.sh [RTL_DIR]
#
# FOURSTATE_SIM is the four-state simulator's command, with the options
# that set the top and the time scale; the make include of the tool set
# gives it. The source files and the plusargs are appended to it, with
# FOURSTATE_PLUSARGS last. RTL_DIR replaces rtl/ with a copy, which is how
# the check is seen to fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(cd "${1:-$root/rtl}" && pwd)
work=${FOURSTATE_DIR:-$root/build/fourstate}
min_cycles=2000

if [ -z "${FOURSTATE_SIM:-}" ]; then
    echo "FAIL: FOURSTATE_SIM does not name the simulator command"
    exit 1
fi
mkdir -p "$work"

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# Cell and macro models, the design's files from RTL_DIR, then the bench
python3 - "$root" "$rtl_dir" > "$work/files.txt" <<'EOF'
import glob, json, os, sys
root, rtl_dir = sys.argv[1:3]
design = json.load(open(os.environ.get("FOURSTATE_DESIGN") or os.path.join(root, "design.json")))
files = sorted(glob.glob(os.path.join(root, "sim", "cells", "*.sv")))
files += sorted(glob.glob(os.path.join(root, "sim", "macros", "*.sv")))
for name in design["files"]:
    if name.startswith("rtl/"):
        files.append(os.path.join(rtl_dir, name[len("rtl/"):]))
    else:
        files.append(os.path.join(root, name))
files += [os.path.join(root, name) for name in design["bench"]["files"]]
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"missing source {name}")
    print(name)
EOF
mapfile -t sources < "$work/files.txt"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
# One event after both resets, with the bench's known-value monitor on
log=$work/run.log
cd "$root"
status=0
# shellcheck disable=SC2086
$FOURSTATE_SIM "${sources[@]}" +test=fourstate ${FOURSTATE_PLUSARGS:-} > "$log" 2>&1 || status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
failed=0
known=$(sed -n 's/.*control outputs checked for X and Z in \([0-9]*\) cycles.*/\1/p' "$log" | tail -n 1)

if [ "$status" -ne 0 ]; then
    echo "FAIL: simulation exit status $status"
    failed=1
fi
if grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -n 5 | sed 's/^/FAIL: /'
    failed=1
fi
if [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
    echo "FAIL: no BENCH PASS line"
    failed=1
fi
if [ -z "$known" ] || [ "$known" -lt "$min_cycles" ]; then
    echo "FAIL: control outputs checked in ${known:-no} cycles, at least $min_cycles needed"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "four-state check failed, log in $log"
    exit 1
fi
echo "pass: every control output known in $known cycles after the resets (log $log)"
