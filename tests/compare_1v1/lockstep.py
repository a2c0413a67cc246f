#!/usr/bin/env python3
# ======================================================================
# lockstep.py
# Lockstep simulation sources of release 1.1 beside release 2.0
# ======================================================================
"""Write the sources of a simulation in which release 1.1's engine runs
beside release 2.0's on the same inputs and a bound checker reports, for
every register that both releases name alike, the first cycle in which
it differs between them and the number of cycles in which it does, and
the number of cycles in which an output differs.

usage: lockstep.py [--rtl DIR] RTL_1V1_DIR COMPARE_DIR OUT_DIR UNIT...

RTL_1V1_DIR holds release 1.1's sources and their design.json. Its
modules are renamed with the suffix _1v1, but for the clock gate wrapper,
which both releases share. The registers are read from each unit's
netlists and list of differing points in COMPARE_DIR. --rtl replaces
rtl/ with a copy of release 2.0's sources. OUT_DIR gets the checker, the
source list files.f and the bench's runs, one a line, in tests.txt.
"""

import argparse
import glob
import json
import re
from pathlib import Path

SHARED = {"clock_gate"}
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^]]+\])?\s*(\w+)\s*,?\s*$", re.M)
POINT = re.compile(r"^differs (?P<name>.*?)(\$_\w+_)?:data$")
FLOP = re.compile(r"^\s+DFF\S+\s+\\?(\S+?)(?:\$_\w+_)?\s+\($", re.M)


def renamed_sources(rtl_dir, out_dir):
    """Copies of release 1.1's sources with every module renamed."""
    files = json.load(open(rtl_dir / "design.json"))["files"]
    modules = [Path(f).stem for f in files if Path(f).stem not in SHARED]
    declared = re.compile(r"^(\s*module\s+)(" + "|".join(modules) + r")\b", re.M)
    instance = re.compile(r"^(\s*)(" + "|".join(modules) + r")(\s+(?:#\s*\(|\w+\s*\())", re.M)
    paths = []
    for name in files:
        text = (rtl_dir / Path(name).name).read_text()
        text = declared.sub(r"\g<1>\g<2>_1v1", text)
        text = instance.sub(r"\g<1>\g<2>_1v1\g<3>", text)
        path = out_dir / "rtl_1v1" / Path(name).name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        paths.append(path)
    return paths


def flop_groups(netlist):
    """Register names of a unit netlist, without their last bit index."""
    groups = []
    for match in FLOP.finditer(Path(netlist).read_text()):
        group = re.sub(r"\[\d+\]$", "", match.group(1))
        if group not in groups:
            groups.append(group)
    return groups


def register_groups(compare_dir, units):
    """Every register that both releases name alike, and whether the
    comparison proved it."""
    groups = []
    for unit in units:
        work = compare_dir / unit
        unproved = set()
        for line in (work / "differs.txt").read_text().splitlines():
            match = POINT.match(line)
            if match:
                unproved.add(re.sub(r"\[\d+\]$", "", match.group("name")))
        golden = set(flop_groups(work / "synth_golden" / f"{unit}.v"))
        for group in flop_groups(work / "synth_candidate" / f"{unit}.v"):
            if group in golden:
                groups.append((f"u_{unit}.{group}", group in unproved))
    return groups


def checker(ports, groups):
    inputs = [(kind, width, name) for kind, width, name in ports]
    lines = ["module lockstep_check ("]
    lines += [f"  input logic {width + ' ' if width else ''}{name}," for _, width, name in inputs]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Release 1.1 on the same inputs
    lines += [f"  logic {width + ' ' if width else ''}{name}_1v1;"
              for kind, width, name in inputs if kind == "output"]
    lines += ["", "  tubeworm_kf_1v1 u_release_1v1 ("]
    connections = [f"    .{name} ({name}{'_1v1' if kind == 'output' else ''})" for kind, _, name in inputs]
    lines += [",\n".join(connections), "  );", ""]

    # First difference of each register
    lines += [f"  localparam int GROUPS = {len(groups)};",
              "  longint cycle;",
              "  longint first [GROUPS];",
              "  longint cycles [GROUPS];",
              "  longint output_cycles;",
              "",
              "  initial begin",
              "    cycle = 0;",
              "    output_cycles = 0;",
              "    for (int g = 0; g < GROUPS; g++) begin",
              "      first[g] = -1;",
              "      cycles[g] = 0;",
              "    end",
              "  end",
              "",
              "  always @(posedge clk) begin",
              "    cycle <= cycle + 1;"]
    for index, (group, _) in enumerate(groups):
        lines += [f"    if (tubeworm_kf_tb.dut.{group} !== u_release_1v1.{group}) begin",
                  f"      if (first[{index}] < 0) first[{index}] = cycle;",
                  f"      cycles[{index}] = cycles[{index}] + 1;",
                  "    end"]
    outputs = [name for kind, _, name in inputs if kind == "output" and not name.startswith("scan")]
    lines += ["    if (" + "\n        || ".join(f"{name} !== {name}_1v1" for name in outputs) + ") begin",
              "      output_cycles <= output_cycles + 1;",
              "    end",
              "  end",
              "",
              "  final begin"]
    for index, (group, unproved) in enumerate(groups):
        kind = "unproved" if unproved else "proved"
        lines += [f'    $display("lockstep: {kind} {group} %0d %0d", first[{index}], cycles[{index}]);']
    lines += ['    $display("lockstep: outputs differ in %0d cycles of %0d", output_cycles, cycle);',
              "  end", "", "endmodule", "", "bind tubeworm_kf lockstep_check u_lockstep (.*);", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("rtl_1v1")
    parser.add_argument("compare_dir")
    parser.add_argument("out_dir")
    parser.add_argument("units", nargs="+")
    args = parser.parse_args()

    rtl_dir, compare_dir, out_dir = Path(args.rtl_1v1), Path(args.compare_dir), Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = renamed_sources(rtl_dir, out_dir)
    top = (rtl_dir / "tubeworm_kf.sv").read_text()
    header = top[top.index("module tubeworm_kf"):top.index(");")]
    ports = [(kind, width or "", name) for kind, width, name in PORT.findall(header)]
    groups = register_groups(compare_dir, args.units)
    (out_dir / "lockstep_check.sv").write_text(checker(ports, groups))

    # Models, release 2.0, release 1.1 renamed, the checker and the bench
    design = json.load(open("design.json"))
    files = sorted(glob.glob("sim/cells/*.sv")) + sorted(glob.glob("sim/macros/*.sv"))
    files += [str(Path(args.rtl) / Path(name).name) for name in design["files"]]
    files += [str(path) for path in sources if path.stem not in SHARED]
    files += [str(out_dir / "lockstep_check.sv")] + design["bench"]["files"]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"lockstep: missing sources {' '.join(missing)}")
    (out_dir / "files.f").write_text("".join(f"{name}\n" for name in files))
    (out_dir / "tests.txt").write_text("".join(f"{run}\n" for run in design["bench"]["plusargs"]))
    print(f"lockstep: {len(sources)} sources renamed, {len(groups)} registers, {len(ports)} ports")


if __name__ == "__main__":
    main()
