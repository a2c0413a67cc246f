#!/usr/bin/env python3
# ======================================================================
# induction.py
# Induction of both releases of one unit from reset
# ======================================================================
"""Write a SymbiYosys job that proves, by k-induction from a reset in the
first cycle, that the load-enable netlists of both releases of one unit
keep their registers and outputs equal in every cycle.

usage: induction.py COMPARE_DIR UNIT OUT_DIR [--depth N] [--spoil GATE]

Both designs power up in equal states. A register that unproved.tsv
names a free loader is left out of the claim, and an output listed in
QUALIFIED below is compared only in the cycles in which its qualifier
is set, since that is what the unit's reader takes. An invariant in
INVARIANTS is proved with the claim, in both designs. --spoil inverts the
enable of one clock gate of release 2.0, for the check to be seen to
fail.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOP = re.compile(r"^  (DFFHQNx\d+_ASAP7_75t_\w+) (\\\S+ |\S+) \(\n((?:    .*\n)+?)  \);", re.M)
HEADER = re.compile(r"^module (\w+)\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output) (\[\d+:\d+\] )?(\S+)\s*;", re.M)

# Invariants that the claim needs, per unit, over the flops of each design
INVARIANTS = {
    "event_control": ["!(<scan_state[0]> && <scan_state[1]>)"],
}

# output: qualifier output, per unit
QUALIFIED = {
    "event_control": {"seed_data": "seed_we", "seed_entry": "seed_we"},
    "intake": {"fill_buffer": "fill_write", "fill_addr": "fill_write", "fill_data": "fill_write",
               "count_buffer": "count_inc", "count_layer": "count_inc"},
}

# macro pin: qualifier pin of the same macro
MACRO_QUALIFIED = {"addr_in": "ce_in", "wd_in": "we_in"}


def operand(net):
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


MACRO = re.compile(r"^  (fake\w+) (\\\S+ |\S+) \(\n((?:    .*\n)+?)  \);\n", re.M)
GATE = re.compile(r"^  ICG\w+ (\\\S+ |\S+) \(\n(?:    .*\n)+?  \);\n", re.M)
MACRO_PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$", re.M)


def nets(connection):
    """Bit nets of a pin connection, most significant first."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [operand(net.strip()) for net in connection[1:-1].split(" , ")] if " , " in connection \
            else [operand(net.strip()) for net in connection[1:-1].split(",")]
    return [operand(connection)]


def cut_macros(text):
    """Take the SRAM macros out: their read data become inputs, which both
    designs share, and their other pins outputs, which are compared."""
    ports = []
    assigns = []
    for match in MACRO.finditer(text):
        instance = match.group(2).strip().lstrip("\\")
        for pin, connection in MACRO_PIN.findall(match.group(3)):
            bits = nets(connection)
            for index, net in enumerate(reversed(bits)):
                port = f"\\macro.{instance}.{pin}[{index}] "
                if pin == "clk":
                    continue
                if pin.startswith("rd"):
                    ports.append(("input", port))
                    assigns.append(f"  assign {net} = {port};")
                else:
                    ports.append(("output", port))
                    assigns.append(f"  assign {port} = {net};")
    # The gates left in a load-enable netlist clock macros alone, so they
    # go with the macros.
    return GATE.sub("", MACRO.sub("", text)), ports, assigns


def with_state_ports(source, target, module):
    """Copy a netlist with one output a flop, named after the flop."""
    text = Path(source).read_text()
    text, macro_ports, macro_assigns = cut_macros(text)
    names = []
    assigns = list(macro_assigns)
    for match in FLOP.finditer(text):
        name = re.sub(r"\$_\w+_$", "", match.group(2).strip().lstrip("\\"))
        qn = re.search(r"\.QN\((.*)\)", match.group(3)).group(1).strip()
        names.append(name)
        assigns.append(f"  assign \\state.{name}  = ~{operand(qn)};")
    header = HEADER.search(text)
    ports = header.group(2) + "".join(f", \\state.{name} " for name in names)
    ports += "".join(f", {port}" for _, port in macro_ports)
    declarations = "".join(f"\n  output \\state.{name} ;" for name in names)
    declarations += "".join(f"\n  {kind} {port};" for kind, port in macro_ports)
    text = text[:header.start()] + f"module {module}({ports});" + declarations + text[header.end():]
    text = text.replace("\nendmodule", "\n" + "\n".join(assigns) + "\nendmodule", 1)
    Path(target).write_text(text)
    return names


def free_loaders(unit):
    patterns = []
    for line in open(ROOT / "tests/compare_1v1/unproved.tsv"):
        if line.strip() and not line.startswith("#"):
            row_unit, pattern, cause = line.rstrip("\n").split("\t")[:3]
            if row_unit == unit and cause == "free_load":
                patterns.append(pattern)
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("compare_dir")
    parser.add_argument("unit")
    parser.add_argument("out_dir")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--spoil", default=None)
    args = parser.parse_args()

    work = Path(args.compare_dir) / args.unit
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    candidate = work / "in" / "candidate.v"
    if args.spoil:
        candidate = out / "spoiled.v"
        subprocess.run([sys.executable, str(ROOT / "tests/compare_1v1/load_enables.py"),
                        str(work / "synth_candidate" / f"{args.unit}.v"), str(candidate),
                        "--spoil", args.spoil], check=True)
    golden_names = with_state_ports(work / "in" / "golden.v", out / "golden.v", "golden")
    names = with_state_ports(candidate, out / "candidate.v", "candidate")
    if sorted(golden_names) != sorted(names):
        sys.exit("induction: the two netlists do not hold the same flops")

    text = (out / "candidate.v").read_text()
    ports = [(kind, width or "", name) for kind, width, name in PORT.findall(text)
             if not name.startswith("\\state.")]
    inputs = [(width, name) for kind, width, name in ports if kind == "input"]
    outputs = [(width, name) for kind, width, name in ports if kind == "output"]
    excluded = free_loaders(args.unit)
    claimed = [name for name in names
               if not any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), p) for p in excluded)]
    qualified = QUALIFIED.get(args.unit, {})
    has_scan = any(name == "scan_en" for _, name in inputs)

    def alias(name):
        return re.sub(r"\W", "_", name.lstrip("\\"))

    lines = ["module top (" + ", ".join(alias(name) for _, name in inputs) + ");"]
    lines += [f"  input {width}{alias(name)};" for width, name in inputs]
    for side in ("golden", "candidate"):
        lines += [f"  wire {width}{side}_{alias(name)};" for width, name in outputs]
        lines += [f"  wire {side}_{index};" for index in range(len(names))]
    for side in ("golden", "candidate"):
        connections = [f".{operand(name)}({alias(name)})" for _, name in inputs]
        connections += [f".{operand(name)}({side}_{alias(name)})" for _, name in outputs]
        connections += [f".\\state.{name} ({side}_{index})" for index, name in enumerate(names)]
        lines += [f"  {side} u_{side} (" + ", ".join(connections) + ");"]
    lines += ["", "  reg first = 1'b1;", "  always @(posedge clk) first <= 1'b0;", "",
              "  always @* begin"]
    if has_scan:
        lines += ["    assume (!scan_en);"]
    lines += ["    if (first) begin", "      assume (reset);"]
    lines += [f"      assume (golden_{index} == candidate_{index});" for index in range(len(names))]
    lines += ["    end else begin"]
    lines += [f"      assert (golden_{index} == candidate_{index});  // {name}"
              for index, name in enumerate(names) if name in claimed]
    for invariant in INVARIANTS.get(args.unit, []):
        for side in ("golden", "candidate"):
            expression = re.sub(r"<([^>]+)>", lambda m: f"{side}_{names.index(m.group(1))}", invariant)
            lines += [f"      assert ({expression});  // {invariant}"]
    for _, name in outputs:
        macro = re.match(r"\\macro\.(.*)\.(\w+)\[\d+\]$", name)
        if name in qualified:
            qualifier = qualified[name]
        elif macro and macro.group(2) in MACRO_QUALIFIED:
            qualifier = alias(f"macro.{macro.group(1)}.{MACRO_QUALIFIED[macro.group(2)]}[0]")
        else:
            qualifier = None
        check = f"assert (golden_{alias(name)} == candidate_{alias(name)});"
        lines += [f"      if (golden_{qualifier}) {check}" if qualifier else f"      {check}"]
    lines += ["    end", "  end", "", "endmodule", ""]
    (out / "top.sv").write_text("\n".join(lines))

    libraries = subprocess.run(["tclsh"], input="source flow/kit.tcl; puts [join $slow_libs \\n]",
                               capture_output=True, text=True, cwd=ROOT, check=True).stdout.split()
    script = [f"read_liberty -ignore_miss_func {library}" for library in libraries]
    script += ["read_verilog golden.v", "read_verilog candidate.v", "read_verilog -formal top.sv",
               "hierarchy -top top", "flatten", "prep -top top", "async2sync"]
    job = ["[options]", "mode prove", f"depth {args.depth}", "", "[engines]", "smtbmc yices", "",
           "[script]"] + script + ["", "[files]", "golden.v", "candidate.v", "top.sv", ""]
    (out / "induction.sby").write_text("\n".join(job))
    print(f"induction: {args.unit}, {len(claimed)} of {len(names)} flops claimed, "
          f"{len(outputs)} outputs, {len(qualified)} of them qualified, depth {args.depth}")


if __name__ == "__main__":
    main()
