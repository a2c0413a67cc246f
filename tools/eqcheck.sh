#!/usr/bin/env bash
# ======================================================================
# tools/eqcheck.sh
# Proves a layout netlist equal to the RTL
# ======================================================================
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: eqcheck.sh WORK_DIR NETLIST STAGES_DIR RTL_FILE..." >&2
    exit 2
fi
work_dir=$1
netlist=$2
stages=$3
shift 3

design=${DESIGN:?}
design_json=${DESIGN_JSON:-design.json}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET:-1200}
hold=${EQCHECK_HOLD:-}
cut=${EQCHECK_CUT:-}

for input in "$netlist" "$stages/hints.lec" "$@"; do
    [ -e "$input" ] || { echo "eqcheck: missing input $input" >&2; exit 1; }
done

# ----------------------------------------------------------------------
# Working folder
# ----------------------------------------------------------------------
# The checker refuses a path through a symbolic link and inputs in its
# own folder, so it runs in the resolved folder with its inputs in in/.
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work_dir=$(realpath "$work_dir")

# ----------------------------------------------------------------------
# Libraries and clocks
# ----------------------------------------------------------------------
mapfile -t libraries < <(echo 'source flow/kit.tcl; puts [join [concat $slow_libs $macro_libs] \n]' | tclsh)
[ ${#libraries[@]} -gt 0 ] || { echo "eqcheck: no libraries from flow/kit.tcl" >&2; exit 1; }
mapfile -t clocks < <(python3 -c 'import json, sys; [print(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]]' "$design_json")
[ ${#clocks[@]} -gt 0 ] || { echo "eqcheck: no clocks in $design_json" >&2; exit 1; }

quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------
# The RTL ties the scan outputs low, while the netlist drives them from
# the chains, so they leave both designs.
reference_options=(--top "$design" -o "$work_dir/in/reference.v" --findings "$work_dir/reference_findings.txt")
for library in "${libraries[@]}"; do reference_options+=(--lib "$library"); done
for port in $cut; do reference_options+=(--remove-port "$port"); done
gatesyn ref "${reference_options[@]}" "$@" > "$work_dir/reference_log.txt" 2>&1 \
    || { tail -20 "$work_dir/reference_log.txt"; exit 1; }

# An x of the RTL matches any value in the job, so undriven nets and
# three-state drivers, which the reference also writes as x, are refused.
if grep -E '^(stop|z|undriven) ' "$work_dir/reference_findings.txt"; then
    echo "eqcheck: the reference holds nets that the proof would take as free" >&2
    exit 1
fi

# ----------------------------------------------------------------------
# Netlist and hints
# ----------------------------------------------------------------------
if [ -n "$cut" ]; then
    python3 tools/eqcheck_ports.py "$netlist" "$work_dir/in/netlist.v" $cut
else
    cp "$netlist" "$work_dir/in/netlist.v"
fi
cp -r "$(realpath "$stages")" "$work_dir/in/stages"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------
constants=""
for pair in $hold; do constants+="${constants:+, }${pair%%=*}: ${pair#*=}"; done
sed -e "s|@TOP@|$design|g" \
    -e "s|@LIBERTY@|$(quoted "${libraries[@]}")|" \
    -e "s|@CLOCKS@|$(quoted "${clocks[@]}")|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET@|$budget|" \
    tools/eqcheck_job.yaml > "$work_dir/job.yaml"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
# Only exit 0 is a proof: 2 is no answer, and a real difference can end so.
status=0
(cd "$work_dir" && eqcheck --config job.yaml) > "$work_dir/eqcheck_out.txt" 2>&1 || status=$?
log_prefix='s/^\(\[[^]]*\] \)*//'
grep -h 'Verdict:' "$work_dir/eqcheck_out.txt" | sed "$log_prefix" || tail -20 "$work_dir/eqcheck_out.txt"
if [ "$status" -ne 0 ]; then
    grep -h 'diagnosis:' "$work_dir/eqcheck_out.txt" | sed "$log_prefix" | head -10 || true
    echo "eqcheck: exit $status, the netlist is not proved equal to the RTL ($work_dir)" >&2
    exit 1
fi
