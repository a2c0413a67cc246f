#!/usr/bin/env bash
# ======================================================================
# tools/eqcheck_netlists.sh
# Proves a layout netlist equal to a synthesized netlist
# ======================================================================
# Second step of the proof of release 1.1's final netlist: the first
# proves the synthesized netlist of the patched RTL equal to that RTL
# (eqcheck.sh), this one proves the final netlist equal to the
# synthesized netlist. Both claims are one-way (each power-up of the
# candidate acts as one of the golden's), so the two compose.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: eqcheck_netlists.sh WORK_DIR GOLDEN_NETLIST NETLIST" >&2
    exit 2
fi
work_dir=$1
golden=$2
netlist=$3

design=${DESIGN:?}
design_json=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET:-1200}
hold=${EQCHECK_HOLD:-}
cut=${EQCHECK_CUT:-}

for input in "$golden" "$netlist"; do
    [ -e "$input" ] || { echo "eqcheck: missing input $input" >&2; exit 1; }
done

# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")

mapfile -t libraries < <(echo 'source flow/kit.tcl; puts [join [concat $slow_libs $macro_libs] \n]' | tclsh)
[ ${#libraries[@]} -gt 0 ] || { echo "eqcheck: no libraries from flow/kit.tcl" >&2; exit 1; }
mapfile -t clocks < <(python3 -c 'import json, sys; [print(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]]' "$design_json")
[ ${#clocks[@]} -gt 0 ] || { echo "eqcheck: no clocks in $design_json" >&2; exit 1; }

quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }

# The scan outputs leave both netlists: the synthesized one ties them low.
for side in golden netlist; do
    source_file=$([ $side = golden ] && echo "$golden" || echo "$netlist")
    if [ -n "$cut" ]; then
        python3 tools/eqcheck_ports.py "$source_file" "$work_dir/in/$side.v" $cut
    else
        cp "$source_file" "$work_dir/in/$side.v"
    fi
done

constants=""
for pair in $hold; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
sed -e "s|@TOP@|$design|g" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eqcheck_netlists_job.yaml > "$work_dir/job.yaml"

# Only exit 0 is a proof: 2 is no answer, and a real difference can end so.
status=0
(cd "$work_dir" && eqcheck --config job.yaml) > "$work_dir/eqcheck_out.txt" 2>&1 || status=$?
log_prefix='s/^\(\[[^]]*\] \)*//'
grep -h 'Verdict:' "$work_dir/eqcheck_out.txt" | sed "$log_prefix" || tail -20 "$work_dir/eqcheck_out.txt"
if [ "$status" -ne 0 ]; then
    grep -h 'diagnosis:' "$work_dir/eqcheck_out.txt" | sed "$log_prefix" | head -10 || true
    echo "eqcheck: exit $status, the netlist is not proved equal to the golden netlist ($work_dir)" >&2
    exit 1
fi
