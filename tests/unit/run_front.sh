#!/usr/bin/env bash
# ======================================================================
# run_front.sh
# Unit tests of intake, vote, peak scan and event control
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit_front}
mkdir -p "$work"

front_sources=(
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/sim/macros/fakeram_256x64.sv"
  "$root/sim/macros/fakeram7_256x32.sv"
  "$root/sim/macros/fakeregfile_64x64.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_radius_table.sv"
  "$root/rtl/sram_hit_buffer.sv"
  "$root/rtl/sram_hough_bank.sv"
  "$root/rtl/angle_table.sv"
  "$root/rtl/slot_walker.sv"
  "$root/rtl/intake.sv"
  "$root/rtl/hit_buffers.sv"
  "$root/rtl/hough_seeder.sv"
  "$root/rtl/peak_finder.sv"
  "$root/rtl/event_control.sv"
)

# Further arguments are sources that replace the RTL file of the same name
shift $(( $# > 0 ? 1 : 0 ))
for replacement in "$@"; do
  for k in "${!front_sources[@]}"; do
    if [ "$(basename "${front_sources[$k]}")" = "$(basename "$replacement")" ]; then
      front_sources[$k]=$(realpath "$replacement")
    fi
  done
done

verilate() {
  local top=$1
  local folder=$2
  shift 2
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j 4 \
    -Mdir "$folder" --top-module "$top" "$@" "$root/tests/unit/$top.sv" \
    > "$folder.build.log" 2>&1 || { cat "$folder.build.log"; exit 1; }
}

# A run passes only on a zero exit and a closing PASS line.
check() {
  local log=$1
  shift
  if "$@" > "$log" 2>&1 && grep -v '^- ' "$log" | tail -n 1 | grep -qx PASS; then
    grep -E '^(front_end|peak_finder):' "$log" | sed "s|^|$(basename "$log" .log) |"
  else
    grep -v '^- ' "$log" | tail -n 25
    echo "FAIL: $log"
    exit 1
  fi
}

# peak scan and seed positions on directed and random histograms
verilate peak_finder_tb "$work/peak_finder" \
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" "$root/rtl/peak_finder.sv"
for seed in 1 2 3; do
  python3 "$root/tests/unit/peak_vectors.py" "$work/peak_vectors_$seed.txt" --seed "$seed"
  check "$work/peak_finder_$seed.log" "$work/peak_finder/Vpeak_finder_tb" \
    "+vectors=$work/peak_vectors_$seed.txt" "+seed=$seed"
done

# front end against the model's cases
verilate front_end_tb "$work/front_end" "${front_sources[@]}"
for name in workload directed short_after_long random forks axi_tables; do
  python3 "$root/tests/unit/front_vectors.py" "$root/tests/cases/$name" "$work/vectors/$name"
done

runs=(
  "workload"
  "workload +gap=60 +seed=3"
  "workload +fit=1500"
  "workload +reset_at=5200 +gap=20"
  "directed"
  "directed +stop_at=40"
  "directed +fit=30 +reset_at=3003"
  "short_after_long +fit=1200"
  "random +gap=30 +fit=900 +seed=7"
  "random +fit=20 +reset_at=3000"
  "forks +reset_at=777"
  "axi_tables"
  "directed +idle_reset=1"
  "workload +scan_shift=6"
  "workload +reset_event=0 +reset_offset=0"
  "workload +reset_event=2 +reset_offset=0 +gap=20"
  "workload +reset_event=1 +reset_offset=20"
  "directed +reset_event=3 +reset_offset=1"
)
for run in "${runs[@]}"; do
  read -r name options <<< "$run"
  label=$(echo "$run" | tr -d '+' | tr ' =' '__')
  # shellcheck disable=SC2086
  check "$work/$label.log" "$work/front_end/Vfront_end_tb" "+vectors=$work/vectors/$name" $options
done

echo "PASS"
