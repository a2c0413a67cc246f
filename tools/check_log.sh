#!/usr/bin/env bash
# ======================================================================
# tools/check_log.sh
# Fails a stage whose constraints name missing objects
# ======================================================================
set -euo pipefail

log="${1:?usage: check_log.sh LOG}"
if [ ! -s "$log" ]; then
    echo "check_log: no log at $log" >&2
    exit 1
fi

# Layout reports a name that matches nothing as STA-0366 and kin, and an
# exception left without objects as "does nothing". Synthesis reports both
# as SDC-002.
pattern='^\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\]'
if grep -E "$pattern" "$log"; then
    echo "check_log: constraints name objects that do not exist ($log)" >&2
    exit 1
fi
