#!/usr/bin/env bash
# ======================================================================
# run_axi.sh
# Unit test of register access and track output
# ======================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"

sources=(
  "$root/sim/cells/ICGx1_ASAP7_75t_R.sv"
  "$root/sim/macros/fakeram_256x64.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/sram_radius_table.sv"
  "$root/rtl/axi_slave.sv"
  "$root/rtl/axi_core.sv"
  "$root/rtl/config_regs.sv"
  "$root/rtl/track_output.sv"
  "$root/tests/unit/axi_unit_tb.sv"
)

# Further arguments are sources that replace the RTL file of the same name
shift $(( $# > 0 ? 1 : 0 ))
for replacement in "$@"; do
  for k in "${!sources[@]}"; do
    if [ "$(basename "${sources[$k]}")" = "$(basename "$replacement")" ]; then
      sources[$k]=$(realpath "$replacement")
    fi
  done
done

verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -j 4 \
  -Mdir "$work/axi" --top-module axi_unit_tb "${sources[@]}" \
  > "$work/axi.build.log" 2>&1 || { cat "$work/axi.build.log"; exit 1; }

# The run passes only on a zero exit and a closing PASS line
log=$work/axi.log
if "$work/axi/Vaxi_unit_tb" > "$log" 2>&1 && grep -v '^- ' "$log" | tail -n 1 | grep -qx "UNIT PASS"; then
  grep -v '^- ' "$log" | tail -n 2
else
  grep -v '^- ' "$log" | tail -n 25
  echo "FAIL: $log"
  exit 1
fi
