#!/usr/bin/env bash
# ======================================================================
# scripts/scan_sim.sh
# Scan shift simulation of the latest layout's netlist
# ======================================================================
#
# Usage: scripts/scan_sim.sh [NETLIST]
#
# The chain table always comes from the layout. NETLIST replaces the
# netlist written from it, which is how the check is seen to fail.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-build}
work=${SCAN_SIM_DIR:-$build/scan-sim}
threads=${THREADS:-4}
openroad_cmd=${OPENROAD_CMD:-openroad -no_init -no_splash -threads $threads -exit}
cd "$root"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
stage=""
for candidate in final route place; do
    if [ -s "$build/$candidate/tubeworm_kf.def" ]; then
        stage=$candidate
        break
    fi
done
if [ -z "$stage" ]; then
    echo "FAIL: no layout in $build/final, $build/route or $build/place"
    exit 1
fi
echo "layout: $build/$stage/tubeworm_kf.def"

SCAN_DEF=$build/$stage/tubeworm_kf.def SCAN_NETLIST=$work/layout.v SCAN_TABLE=$work/chains.txt \
    $openroad_cmd scripts/scan_chains.tcl > "$work/chains.log" 2>&1 \
    || { grep -E "Error|ERROR" "$work/chains.log" | head -5; echo "FAIL: chains not traced"; exit 1; }
grep '^chain ' "$work/chains.log"

netlist=${1:-$work/layout.v}
[ -s "$netlist" ] || { echo "FAIL: no netlist $netlist"; exit 1; }

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------
# Cells come from the typical Liberty of each flavour. Liberty describes no
# clock gate, so each gate of the netlist gets a latch model here.
mkdir -p "$work/lib"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
for vt in R L SL; do
    for group in INVBUF SIMPLE AO OA; do
        for file in "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz; do
            zcat "$file" > "$work/lib/$(basename "$file" .gz)"
        done
    done
    cp "$lib_dir"/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib "$work/lib/"
done
yosys -q -p "read_liberty -ignore_miss_func $work/lib/*.lib; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { tail -5 "$work/cells.log"; echo "FAIL: no cell models"; exit 1; }

: > "$work/clock_gates.v"
for gate in $(grep -oE '^\s*ICG\w+' "$netlist" | sort -u); do
    cat >> "$work/clock_gates.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
plusargs=()
while read -r chain length inverts; do
    plusargs+=("+length$chain=$length" "+inverts$chain=$inverts")
done < "$work/chains.txt"

rm -rf "$work/obj"
verilator --binary --timing -O1 -j "$threads" --Mdir "$work/obj" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    "$work/cells.v" "$work/clock_gates.v" sim/macros/*.sv "$netlist" scripts/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL: the netlist did not compile"; exit 1; }

status=0
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(chain|SCAN)' "$work/run.log"
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS$' "$work/run.log"; then
    echo "FAIL: scan shift, log in $work/run.log"
    exit 1
fi
echo "pass: every chain shifts its pattern through in exactly its length"
