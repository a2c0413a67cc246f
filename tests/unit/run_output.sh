#!/usr/bin/env bash
# ======================================================================
# run_output.sh
# Unit test of the track output
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_output}
source=${2:-$root/rtl/track_output.sv}
mkdir -p "$work"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j "${JOBS:-4}" \
  -Mdir "$work/track_output" --top-module track_output_tb \
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" "$source" "$root/tests/unit/track_output_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# A run passes only on a zero exit and a closing PASS line.
for seed in 1 2 3; do
  log=$work/track_output_$seed.log
  if "$work/track_output/Vtrack_output_tb" "+seed=$seed" > "$log" 2>&1 \
      && grep -v '^- ' "$log" | tail -n 1 | grep -qx PASS; then
    grep '^track_output:' "$log" | sed "s|^|seed $seed |"
  else
    grep -v '^- ' "$log" | tail -n 25
    echo "FAIL: $log"
    exit 1
  fi
done

echo "PASS"
