#!/usr/bin/env bash
# ======================================================================
# tools/compare_1v1.sh
# Compares one unit of two releases register for register
# ======================================================================
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
    echo "usage: compare_1v1.sh WORK_DIR UNIT GOLDEN_RTL_DIR CANDIDATE_RTL_DIR [SPOILED_GATE]" >&2
    exit 2
fi
work_dir=$1
unit=$2
golden_rtl=$3
candidate_rtl=$4
spoiled_gate=${5:-}

design_json=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
budget=${COMPARE_BUDGET:-1200}

rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
mapfile -t libraries < <(echo 'source flow/kit.tcl; puts [join [concat $slow_libs $macro_libs] \n]' | tclsh)
[ ${#libraries[@]} -gt 0 ] || { echo "compare_1v1: no libraries from flow/kit.tcl" >&2; exit 1; }

quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }

# ----------------------------------------------------------------------
# Synthesis of the unit alone
# ----------------------------------------------------------------------
# Both releases go through the same script, which keeps every register
# under its RTL name, so the flops pair by name.
mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design_json")
for side in golden candidate; do
    rtl_dir=$([ $side = golden ] && echo "$golden_rtl" || echo "$candidate_rtl")
    synth_dir=$work_dir/synth_$side
    mkdir -p "$synth_dir"
    for source in "${sources[@]}"; do
        file=$rtl_dir/$(basename "$source")
        [ -s "$file" ] || { echo "compare_1v1: missing source $file" >&2; exit 1; }
        realpath "$file"
    done > "$synth_dir/files.f"
    SYNTH_TOP=$unit SYNTH_OUT_DIR=$synth_dir SYNTH_FILE_LIST=$synth_dir/files.f \
    SYNTH_INCLUDE_DIRS="" SYNTH_SDC="" SYNTH_EFFORT=${SYNTH_EFFORT:-medium} THREADS=$threads \
        gatesyn tools/synth.tcl > "$synth_dir/log.txt" 2>&1 \
        || { tail -20 "$synth_dir/log.txt"; echo "compare_1v1: synthesis of $unit ($side) failed" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Each netlist against its own RTL
# ----------------------------------------------------------------------
# The register comparison stands on the two netlists, so each is first
# proved equal to the RTL it came from, with its own clocks.
unit_ports() { sed -n '/^module /,/;/p' "$1"; }
has_port() { grep -qE "[(, ]$2[,)]" <<< "$1"; }

for side in golden candidate; do
    netlist=$work_dir/synth_$side/$unit.v
    ports=$(unit_ports "$netlist")
    clock_list=""
    for clock in clk axi_clk; do
        has_port "$ports" "$clock" && clock_list+="${clock_list:+, }{\"port\": \"$clock\"}"
    done
    echo "{\"clocks\": [$clock_list]}" > "$work_dir/synth_$side/clocks.json"
    hold=""
    has_port "$ports" scan_en && hold="scan_en=0"
    mapfile -t side_sources < "$work_dir/synth_$side/files.f"
    DESIGN=$unit DESIGN_JSON=$work_dir/synth_$side/clocks.json EQCHECK_HOLD=$hold EQCHECK_CUT="" \
    EQCHECK_BUDGET=$budget THREADS=$threads \
        tools/eqcheck.sh "$work_dir/rtl_proof_$side" "$netlist" "$work_dir/synth_$side/stages" "${side_sources[@]}" \
        | sed "s/^/$side netlist against its RTL: /" \
        || { echo "compare_1v1: the $side netlist of $unit is not proved equal to its RTL" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Load-enable models
# ----------------------------------------------------------------------
python3 tests/compare_1v1/golden_copy.py "$work_dir/synth_golden/$unit.v" "$work_dir/synth_candidate/$unit.v" \
    "$work_dir/golden_named.v"
python3 tests/compare_1v1/load_enables.py "$work_dir/golden_named.v" "$work_dir/in/golden.v" \
    | tee "$work_dir/load_enables.txt"
python3 tests/compare_1v1/load_enables.py "$work_dir/synth_candidate/$unit.v" "$work_dir/in/candidate.v" \
    ${spoiled_gate:+--spoil "$spoiled_gate"} | tee -a "$work_dir/load_enables.txt"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------
# Clocks and the scan enable are taken where the unit has them; scan
# shift is held off.
ports=$(unit_ports "$work_dir/in/candidate.v")
clocks=()
for clock in clk axi_clk; do
    has_port "$ports" "$clock" && clocks+=("$clock")
done
[ ${#clocks[@]} -gt 0 ] || { echo "compare_1v1: $unit has no clock port" >&2; exit 1; }
constants=""
has_port "$ports" scan_en && constants="scan_en: 0"

sed -e "s|@TOP@|$unit|g" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/compare_1v1_job.yaml > "$work_dir/job.yaml"

# The cross-check reads the gates of the synthesized netlists with the
# checker's own clock_gates: as_enables and lists the differences in its
# report instead.
mkdir -p "$work_dir/gates/in"
cp "$work_dir/golden_named.v" "$work_dir/gates/in/golden.v"
cp "$work_dir/synth_candidate/$unit.v" "$work_dir/gates/in/candidate.v"
sed -e 's|^search: points|clock_gates: as_enables\nmax_reported_differences: 20000|' \
    "$work_dir/job.yaml" > "$work_dir/gates/job.yaml"

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
# Exit 0 proves every register. Exit 2 with the reason points-left is a
# finished sweep whose list names every point that differs; any other end
# leaves the comparison undecided.
status=0
(cd "$work_dir" && eqcheck --config job.yaml) > "$work_dir/eqcheck_out.txt" 2>&1 || status=$?
log_prefix='s/^\(\[[^]]*\] \)*//'
grep -h 'Verdict:' "$work_dir/eqcheck_out.txt" | sed "$log_prefix" || tail -20 "$work_dir/eqcheck_out.txt"

# The cross-check runs on the unspoiled netlists only.
gates_status=none
if [ -z "$spoiled_gate" ]; then
    gates_status=0
    (cd "$work_dir/gates" && eqcheck --config job.yaml) > "$work_dir/gates/eqcheck_out.txt" 2>&1 || gates_status=$?
    grep -h 'Verdict:' "$work_dir/gates/eqcheck_out.txt" | sed "$log_prefix" | sed 's/^/cross-check: /' || true
fi

python3 - "$work_dir" "$status" "$gates_status" <<'PY'
import json
import re
import sys

work_dir, status, gates_status = sys.argv[1], int(sys.argv[2]), sys.argv[3]
report = json.load(open(f"{work_dir}/report.json"))
designs = report.get("designs") or [{}]
points = designs[0].get("compare_points", {}).get("collected", 0)
stores = (report.get("counted") or {}).get("stores", [0, 0])
listed = []
count = 0
decided = status == 0
for reason in report.get("reasons", []):
    if reason.get("code") == "points-left":
        count = reason["objects_count"]
        listed = reason["objects"]
        open_points = re.search(r"(\d+) are not decided", reason["detail"])
        decided = status == 2 and open_points is not None and open_points.group(1) == "0"
with open(f"{work_dir}/differs.txt", "w") as out:
    out.writelines(f"{item}\n" for item in listed)
with open(f"{work_dir}/summary.txt", "w") as out:
    out.write(f"exit {status}\n")
    out.write(f"decided {'yes' if decided else 'no'}\n")
    out.write(f"flops {stores[0]} {stores[1]}\n")
    out.write(f"points_compared {points}\n")
    out.write(f"points_differ {count}\n")
    out.write(f"points_listed {len(listed)}\n")
# Cross-check: the same points must differ, or the checker must say why it
# gave no list.
if gates_status == "none":
    cross = "not run"
else:
    gates = json.load(open(f"{work_dir}/gates/report.json"))
    comparison = gates.get("comparison", {})
    codes = [reason.get("code") for reason in gates.get("reasons", [])]
    found = {item["golden"] for item in comparison.get("differences", [])}
    names = {item.split(" ", 1)[1] for item in listed}
    if gates_status not in ("0", "1"):
        cross = f"no list: exit {gates_status}, " + ", ".join(code for code in codes if code)
    elif comparison.get("differences_truncated") or "unmatched-registers" in codes:
        cross = "no list: " + (", ".join(code for code in codes if code) or "truncated")
    else:
        cross = "agrees" if found == names else f"disagrees: {len(found)} against {len(names)} points"
with open(f"{work_dir}/summary.txt", "a") as out:
    out.write(f"cross_check {cross}\n")
print(f"compare_1v1: {stores[0]} and {stores[1]} stores, {points} points compared, {count} differ, "
      f"{len(listed)} listed; cross-check {cross}")
sys.exit(0 if decided and count == len(listed) else 1)
PY
