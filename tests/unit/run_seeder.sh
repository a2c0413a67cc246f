#!/usr/bin/env bash
# ======================================================================
# run_seeder.sh
# Unit test of the Hough seeder's clock gates
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_seeder}
source=${2:-$root/rtl/hough_seeder.sv}
mkdir -p "$work"

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j "${JOBS:-4}" \
  -Mdir "$work/hough_seeder" --top-module hough_seeder_tb \
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root/sim/macros/fakeregfile_64x64.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_hough_bank.sv" "$root/rtl/angle_table.sv" "$root/rtl/slot_walker.sv" "$source" \
  "$root/tests/unit/hough_seeder_tb.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# A run passes only on a zero exit and a closing PASS line.
for seed in 1 2 3; do
  log=$work/hough_seeder_$seed.log
  if "$work/hough_seeder/Vhough_seeder_tb" "+seed=$seed" > "$log" 2>&1 \
      && grep -v '^- ' "$log" | tail -n 1 | grep -qx PASS; then
    grep '^hough_seeder:' "$log" | sed "s|^|seed $seed |"
  else
    grep -v '^- ' "$log" | tail -n 25
    echo "FAIL: $log"
    exit 1
  fi
done

echo "PASS"
