#!/usr/bin/env bash
# ======================================================================
# run_lane.sh
# Unit tests of the candidate loop
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
lane=${2:-$root/rtl/kalman_lane.sv}
parts=${PARTS:-tables steps fits directed}
fits=${FITS:-300}
jobs=${JOBS:-4}
mkdir -p "$work"

sources=(
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/recip_table.sv"
  "$root/rtl/angle_table.sv"
  "$root/rtl/lane_multiplier.sv"
  "$root/rtl/lane_reciprocal.sv"
  "$root/rtl/nearest_slot.sv"
  "$root/rtl/candidate_file.sv"
  "$lane"
)

verilate() {
  local top=$1
  local folder=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j "$jobs" \
    -Mdir "$folder" --top-module "$top" "$@" "${sources[@]}" "$root/tests/unit/$top.sv" \
    > "$folder.build.log" 2>&1 || { cat "$folder.build.log"; exit 1; }
}

# A run passes only on a zero exit and a closing PASS line.
check() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -v '^- ' "$log" | tail -n 1 | grep -qx PASS; then
    grep -E '^lane_' "$log"
  else
    grep -v '^- ' "$log" | tail -n 25
    echo "FAIL: $log"
    exit 1
  fi
}

for part in $parts; do
  case $part in

    # tables
    tables)
      python3 "$root/tests/unit/lane_vectors.py" --tables "$work/tables.hex"
      verilate lane_tables_tb "$work/tables"
      check "$work/tables.log" "$work/tables/Vlane_tables_tb" "+vectors=$work/tables.hex"
      ;;

    # single steps of the model's cases
    steps)
      verilate lane_steps_tb "$work/steps"
      check "$work/steps.log" "$work/steps/Vlane_steps_tb" "+steps=$root/tests/cases/lane_steps"
      ;;

    # fits at the smallest and largest entry counts
    fits)
      for entries in 18 24; do
        python3 "$root/tests/unit/lane_vectors.py" --fits "$fits" --entries "$entries" --seed "$entries" \
          "$work/fits_$entries.hex"
        verilate lane_fit_tb "$work/fits_$entries" "-GE=$entries"
        check "$work/fits_$entries.log" "$work/fits_$entries/Vlane_fit_tb" "+vectors=$work/fits_$entries.hex"
      done
      ;;

    # bubbles, lone entries, forks, resets and scan enable
    directed)
      python3 "$root/tests/unit/lane_vectors.py" --directed --entries 18 --seed 7 "$work/directed.hex" \
        > "$work/directed.txt"
      verilate lane_fit_tb "$work/directed" "-GE=18"
      check "$work/directed.log" "$work/directed/Vlane_fit_tb" "+vectors=$work/directed.hex"
      ;;

    *)
      echo "FAIL: unknown part $part"
      exit 1
      ;;
  esac
done

echo "PASS"
