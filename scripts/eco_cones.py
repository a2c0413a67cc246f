#!/usr/bin/env python3
# ======================================================================
# scripts/eco_cones.py
# Change list of a functional ECO from two netlists
# ======================================================================
"""usage: eco_cones.py --unit PREFIX [--unit PREFIX ...] --lef FILE ... --lib FILE ...
                    BASE.v NEW.v CHANGES.txt

BASE.v is the netlist of the layout that the ECO edits, so that a reused
gate computes in the layout what it computed when it was compared. The
release's repairs changed the sense of some internal nets against its
synthesized netlist.

The change list holds one record a line:

    register NAME MASTER new|changed|removed UNIT
    cell     NAME MASTER UNIT
    net      NAME
    leaf     NAME register|macro|gate INST PIN | port PORT | const 0|1
    pin      INST PIN NET
    clock    INST PIN PORT

Names are written as the layout database holds them, with brackets
escaped. Kept registers keep their layout names, and every copied gate
and new net takes the prefix eco_. UNIT is the changed unit whose
register the cell serves, and places it.
"""

import argparse
import gzip
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = {"TIELO": 0, "TIEHI": 1}
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
CONSTANT = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
PREFIX = "eco_"
WIDTH = 4096
MASK = (1 << WIDTH) - 1
PROOF_CONFLICTS = 20000


# ----------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------
def function_of(master):
    """Cell function without drive and threshold flavour."""
    return re.sub(r"x(\d+)?(p\d+)?(DC|f)?_ASAP7_75t_\w+$", "", master)


def read_lefs(paths):
    outputs = {}
    blocks = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs, blocks


def read_functions(paths):
    """Boolean function of each output pin, by cell function."""
    functions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)')
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        kind = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "cell" in line and (match := cell_pattern.match(line)):
                    kind, pin = function_of(match.group(1)), None
                elif "pin" in line and (match := pin_pattern.match(line)):
                    pin = match.group(1)
                elif "function" in line and kind and pin and (match := function_pattern.match(line)):
                    functions.setdefault(kind, {})[pin] = match.group(1)
    return {kind: {pin: Function(text) for pin, text in pins.items()} for kind, pins in functions.items()}


class Function:
    """A Liberty function, evaluated bitwise on integers."""

    def __init__(self, text):
        self.text = text.strip()
        self.pins = sorted(set(re.findall(r"[A-Za-z_]\w*", self.text)))
        expression = self.text.replace("!", "~").replace("*", "&").replace("+", "|")
        self.code = compile(expression, self.text, "eval")

    def __call__(self, values, mask):
        if self.text in ("0", "1"):
            return mask if self.text == "1" else 0
        return eval(self.code, {}, {pin: values[pin] for pin in self.pins}) & mask

    def onset(self):
        rows = []
        for row in range(1 << len(self.pins)):
            values = {pin: (row >> i) & 1 for i, pin in enumerate(self.pins)}
            if self(values, 1):
                rows.append("".join(str(values[pin]) for pin in self.pins))
        return rows


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    """Register name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_\w+_$", "", name)


class Netlist:
    def __init__(self, path, outputs, blocks):
        self.cells = {}      # name -> (master, inputs {pin: net}, outputs {pin: net})
        self.driver = {}     # net -> (cell, pin), or ("port", name) for an input port
        self.inputs = set()
        self.outputs = set()
        self.blocks = blocks
        self.read(path, outputs)

    def read(self, path, outputs):
        cell = None
        head = re.compile(r"^\s+(\S+)\s+(\\\S+\s|\S+)\s*\($")
        pin = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
        port = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.*);$")
        # A layout's netlist spreads a bus over lines, puts an instance's
        # first pin on its head line and closes on its last pin's line.
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\{[^}]*\}", lambda bus: " ".join(bus.group(0).split()), text)
        text = re.sub(r"^(\s*\S+\s+(?:\\\S+\s|\S+)\s*)\((\.\w+\()", r"\1(\n    \2", text, flags=re.M)
        text = re.sub(r"\)\);\s*$", ")\n  );", text, flags=re.M)
        for line in text.splitlines():
            match = port.match(line)
            if match and cell is None:
                ports = self.inputs if match.group(1) == "input" else self.outputs
                for name in match.group(5).split(","):
                    name = plain(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        ports.update(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
                    else:
                        ports.add(name)
                continue
            match = head.match(line)
            if match:
                master = match.group(1)
                if master not in outputs:
                    sys.exit(f"eco_cones: no view of cell {master}")
                cell = plain(match.group(2))
                self.cells[cell] = (master, {}, {})
                continue
            match = pin.match(line)
            if match and cell is not None:
                master, ins, outs = self.cells[cell]
                value = match.group(2).strip()
                if value.startswith("{"):
                    bits = [plain(item) for item in value.strip("{} ").split(",")]
                    named = {f"{match.group(1)}[{len(bits) - 1 - i}]": net for i, net in enumerate(bits)}
                else:
                    named = {match.group(1): plain(value)}
                for pin_name, net in named.items():
                    if net:
                        (outs if pin_name in outputs[master] else ins)[pin_name] = net
                continue
            if line.strip() == ");":
                cell = None
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, (master, ins, outs) in self.cells.items():
            for pin_name, net in outs.items():
                self.driver[net] = (name, pin_name)

    def kind(self, cell):
        return function_of(self.cells[cell][0])

    def is_leaf_cell(self, cell):
        master = self.cells[cell][0]
        return bool(SEQUENTIAL.match(master)) or master in self.blocks or self.kind(cell) in TIE

    def endpoints(self):
        """Registers, clock gates and macros by a name that survives
        resynthesis, with their input pins; output ports with their net."""
        found = {}
        for name, (master, ins, _) in self.cells.items():
            if SEQUENTIAL.match(master):
                found[base_name(name)] = (name, ins)
            elif master in self.blocks:
                found[name] = (name, ins)
        # The layout drives scan_out from its chains, and the RTL ties it.
        for name in self.outputs:
            if not name.startswith("scan_out"):
                found["port:" + name] = (None, {"": name})
        return found


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
class Model:
    """Values of nets on random leaf values, and whether a net's cone
    reaches one of the units."""

    def __init__(self, netlist, functions, units):
        self.netlist = netlist
        self.functions = functions
        self.unit = tuple(unit + "." for unit in units)
        self.values = {}
        self.touches = {}

    def leaf(self, net):
        """Leaf key and inversion of a net that is not computed, else None."""
        if net in CONSTANT:
            return ("const", CONSTANT[net]), False
        source = self.netlist.driver.get(net)
        if source is None:
            return "open:" + net, False
        if source[0] == "port":
            return "port:" + net, False
        cell, pin = source
        master = self.netlist.cells[cell][0]
        kind = function_of(master)
        if kind in TIE:
            return ("const", TIE[kind]), False
        if master in self.netlist.blocks:
            return f"macro:{cell}/{pin}", False
        if SEQUENTIAL.match(master):
            if kind == "ICG":
                return f"clock:{base_name(cell)}", False
            return f"state:{base_name(cell)}", pin.startswith("QN")
        return None

    def evaluate(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                key, inverted = leaf
                if isinstance(key, tuple):
                    value = MASK if key[1] else 0
                else:
                    value = random.Random(key).getrandbits(WIDTH)
                self.values[top] = value ^ MASK if inverted else value
                source = self.netlist.driver.get(top)
                self.touches[top] = bool(source) and source[0] != "port" and source[0].startswith(self.unit)
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[top]
            master, ins, _ = self.netlist.cells[cell]
            pending = [n for n in ins.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions.get(function_of(master), {}).get(out_pin)
            if function is None:
                sys.exit(f"eco_cones: no function for {master}/{out_pin}")
            self.values[top] = function({p: self.values[n] for p, n in ins.items()}, MASK)
            self.touches[top] = cell.startswith(self.unit) or any(self.touches[n] for n in ins.values())
            stack.pop()
        return self.values[net]

    def cone(self, nets, stop=lambda net: False):
        """Cells that compute the nets, down to the leaves."""
        cells = []
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen or stop(net):
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            cell = self.netlist.driver[net][0]
            if cell not in cells:
                cells.append(cell)
            work.extend(self.netlist.cells[cell][1].values())
        return cells, seen


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------
def prove(pairs, base, new):
    """Indices of the (base net, new net) pairs that ABC proves equal."""
    if not pairs:
        return set()
    names = {}
    lines = []
    inputs = []

    def signal(model, tag, net):
        leaf = model.leaf(net)
        if leaf is not None:
            key, inverted = leaf
            if isinstance(key, tuple):
                return "const1" if key[1] else "const0"
            if key not in names:
                names[key] = f"i{len(names)}"
                inputs.append(names[key])
            if not inverted:
                return names[key]
            inverse = names[key] + "_n"
            if inverse not in names:
                names[inverse] = inverse
                lines.append(f".names {names[key]} {inverse}\n0 1")
            return inverse
        return f"{tag}{nets_of[tag].setdefault(net, len(nets_of[tag]))}"

    nets_of = {"b": {}, "n": {}}
    for tag, model, roots in (("b", base, [p[0] for p in pairs]), ("n", new, [p[1] for p in pairs])):
        cells, _ = model.cone(roots)
        for cell in cells:
            master, ins, outs = model.netlist.cells[cell]
            for out_pin, net in outs.items():
                function = model.functions[function_of(master)][out_pin]
                operands = " ".join(signal(model, tag, ins[pin]) for pin in function.pins)
                rows = function.onset()
                cover = "\n".join(f"{row} 1" if row else "1" for row in rows)
                lines.append(f".names {operands} {signal(model, tag, net)}".replace("  ", " ") + (f"\n{cover}" if cover else ""))
    outputs = []
    for index, (base_net, new_net) in enumerate(pairs):
        outputs.append(f"o{index}")
        lines.append(f".names {signal(base, 'b', base_net)} {signal(new, 'n', new_net)} o{index}\n10 1\n01 1")

    with tempfile.TemporaryDirectory() as work:
        miter = Path(work) / "miter.blif"
        result = Path(work) / "result.blif"
        miter.write_text(
            ".model miter\n"
            f".inputs {' '.join(inputs) or 'unused'}\n"
            f".outputs {' '.join(outputs)}\n"
            ".names const0\n.names const1\n1\n"
            + "\n".join(lines) + "\n.end\n")
        script = (f"read_blif {miter}; strash; fraig -C {PROOF_CONFLICTS}; &get; "
                  f"&sat -a -z -C {PROOF_CONFLICTS}; &put; write_blif {result}")
        run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if run.returncode != 0 or not result.exists():
            sys.exit(f"eco_cones: the proof did not run\n{run.stdout}{run.stderr}")
        text = result.read_text()

    text = text.replace("\\\n", " ")
    order = re.search(r"^\.outputs (.*)$", text, re.M).group(1).split()
    blocks = re.findall(r"^\.names ([^\n]*)\n((?:[01 -]+\n)*)", text, re.M)
    constant_zero = {signals for signals, cover in blocks
                     if len(signals.split()) == 1 and cover.strip() in ("", "0")}
    return {index for index, name in enumerate(order) if name in constant_zero}


# ----------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("changes")
    args = parser.parse_args()
    clock_ports = set(args.clock or ["clk", "axi_clk"])
    unit = tuple(name + "." for name in args.unit)
    units = " ".join(args.unit)

    outputs, blocks = read_lefs(args.lef)
    functions = read_functions(args.lib)
    base = Model(Netlist(args.base, outputs, blocks), functions, args.unit)
    new = Model(Netlist(args.new, outputs, blocks), functions, args.unit)

    # Endpoints of the unit are compared, and every other one whose cone
    # reaches the unit in either netlist.
    base_points = base.netlist.endpoints()
    new_points = new.netlist.endpoints()
    added = sorted(key for key in new_points.keys() - base_points.keys() if key.startswith(unit))
    removed = sorted(key for key in base_points.keys() - new_points.keys() if key.startswith(unit))
    strays = sorted(key for key in new_points.keys() ^ base_points.keys() if not key.startswith(unit))
    if strays:
        sys.exit(f"eco_cones: endpoints outside {units} differ by name: {strays[:5]}")

    compared = []
    for key in sorted(base_points.keys() & new_points.keys()):
        old_pins, new_pins = base_points[key][1], new_points[key][1]
        for net in old_pins.values():
            base.evaluate(net)
        for net in new_pins.values():
            new.evaluate(net)
        touches = any(base.touches[n] for n in old_pins.values()) or any(new.touches[n] for n in new_pins.values())
        if key.startswith(unit) or touches:
            compared.append(key)

    # Pins that simulate alike go to the proof, since a difference under a
    # rare condition (a counter at one value) escapes random values. The
    # others have changed.
    changed = {}
    alike = []
    for key in compared:
        old_pins, new_pins = base_points[key][1], new_points[key][1]
        for pin, net in new_pins.items():
            if pin in old_pins and base.evaluate(old_pins[pin]) == new.evaluate(net):
                alike.append((key, pin, old_pins[pin], net))
            else:
                changed.setdefault(key, []).append(pin)

    # A net of the new cones that a gate of the unit's old logic computes
    # alike reuses that gate's output, once the proof agrees.
    roots = [new_points[key][1][pin] for key, pins in changed.items() for pin in pins]
    roots += [net for key in added for net in new_points[key][1].values()]
    _, cone_nets = new.cone([net for net in roots if net not in clock_ports])
    old_gates = {}
    for name, (master, _, outs) in sorted(base.netlist.cells.items()):
        if name.startswith(unit) and not base.netlist.is_leaf_cell(name) and function_of(master) not in TRANSPARENT:
            for net in outs.values():
                old_gates.setdefault(base.evaluate(net), net)
    candidates = []
    for net in sorted(cone_nets):
        if new.leaf(net) is None and new.netlist.kind(new.netlist.driver[net][0]) not in TRANSPARENT:
            match = old_gates.get(new.evaluate(net))
            if match is not None:
                candidates.append((match, net))

    proved = prove([(old, now) for _, _, old, now in alike] + candidates, base, new)
    for index, (key, pin, _, _) in enumerate(alike):
        if index not in proved:
            changed.setdefault(key, []).append(pin)
    reused = {now: old for index, (old, now) in enumerate(candidates, start=len(alike)) if index in proved}
    outside = sorted(key for key in changed if not key.startswith(unit))
    if any(key.startswith("port:") for key in outside):
        sys.exit(f"eco_cones: output ports change: {[key for key in outside if key.startswith('port:')]}")

    # Each net of the new cones gets a name in the layout: leaves and
    # reused gates keep the net that the layout has, all others are new.
    # Buffers are passed through, since the layout repairs its own. Kept
    # registers keep their layout names.
    added_cells = {new_points[key][0] for key in added}
    layout_name = {new_points[key][0]: base_points[key][0] for key in base_points.keys() & new_points.keys()}
    leaves = {}
    new_nets = set()
    copied = []
    owner = {}
    serving = [args.unit[0]]

    # A cell's unit is the changed unit it belongs to, else the first level
    # of its own path (a neighbour whose register reads the changed logic),
    # else the unit of the register that it serves.
    def unit_of(name, default):
        for prefix in unit:
            if name.startswith(prefix):
                return prefix[:-1]
        head = name.split(".", 1)[0]
        return head if "." in name and head.startswith("u_") else default

    def unbuffered(model, net):
        while model.leaf(net) is None:
            cell, _ = model.netlist.driver[net]
            if model.netlist.kind(cell) not in TRANSPARENT:
                break
            net = model.netlist.cells[cell][1]["A"]
        return net

    def symbol(net):
        net = unbuffered(new, net)
        leaf = new.leaf(net)
        if leaf is None and net in reused:
            cell, pin = base.netlist.driver[reused[net]]
            name = f"{PREFIX}reuse_{cell}_{pin}"
            leaves[name] = ["gate", db_name(cell), pin]
            return name
        if leaf is None or new.netlist.driver.get(net, ("",))[0] in added_cells:
            cell = new.netlist.driver[net][0]
            if leaf is None and cell not in copied:
                copied.append(cell)
                owner[cell] = unit_of(cell, serving[0])
            new_nets.add(PREFIX + net)
            return PREFIX + net
        key, _ = leaf
        if isinstance(key, tuple):
            name = f"{PREFIX}const{key[1]}"
            leaves[name] = ["const", str(key[1])]
        elif key.startswith("port:"):
            name = PREFIX + "port_" + net
            leaves[name] = ["port", net]
        elif key.startswith("open:"):
            sys.exit(f"eco_cones: net {net} has no driver in {args.new}")
        else:
            cell, pin = new.netlist.driver[net]
            kind = "macro" if new.netlist.cells[cell][0] in blocks else "register"
            name = f"{PREFIX}{kind}_{layout_name[cell]}_{pin}"
            leaves[name] = [kind, db_name(layout_name[cell]), pin]
        return name

    pins = []
    clocks = []
    work = [(new_points[key][0], pin, net) for key in added for pin, net in new_points[key][1].items()]
    work += [(layout_name[new_points[key][0]], pin, new_points[key][1][pin])
             for key, changed_pins in sorted(changed.items()) for pin in changed_pins]
    for cell, pin, net in work:
        serving[0] = unit_of(cell, args.unit[0])
        if net in clock_ports:
            clocks.append((cell, pin, net))
        else:
            pins.append((cell, pin, symbol(net)))
    for name in sorted(added_cells):
        serving[0] = unit_of(name, args.unit[0])
        for pin, net in sorted(new.netlist.cells[name][2].items()):
            pins.append((name, pin, symbol(net)))
    done = 0
    while done < len(copied):
        cell = copied[done]
        done += 1
        serving[0] = owner[cell]
        _, ins, outs = new.netlist.cells[cell]
        for pin, net in sorted(outs.items()):
            new_nets.add(PREFIX + net)
            pins.append((PREFIX + cell, pin, PREFIX + net))
        for pin, net in sorted(ins.items()):
            pins.append((PREFIX + cell, pin, symbol(net)))

    # Records
    records = []
    for key in added:
        name = new_points[key][0]
        records.append(f"register {db_name(name)} {new.netlist.cells[name][0]} new {unit_of(name, args.unit[0])}")
    for key in sorted(changed):
        name = base_points[key][0]
        records.append(f"register {db_name(name)} {base.netlist.cells[name][0]} changed {unit_of(name, args.unit[0])}")
    for key in removed:
        name = base_points[key][0]
        records.append(f"register {db_name(name)} {base.netlist.cells[name][0]} removed {unit_of(name, args.unit[0])}")
    for cell in copied:
        records.append(f"cell {db_name(PREFIX + cell)} {new.netlist.cells[cell][0]} {owner[cell]}")
    for net in sorted(new_nets):
        records.append(f"net {db_name(net)}")
    for name, fields in sorted(leaves.items()):
        records.append(f"leaf {db_name(name)} {' '.join(fields)}")
    for cell, pin, net in pins:
        records.append(f"pin {db_name(cell)} {pin} {db_name(net)}")
    for cell, pin, net in clocks:
        records.append(f"clock {db_name(cell)} {pin} {net}")

    with open(args.changes, "w") as handle:
        handle.write("\n".join(records) + "\n")

    print(f"eco_cones: {len(compared)} endpoints compared, {len(alike)} pins simulated alike, "
          f"{len(proved)} of {len(alike) + len(candidates)} equivalences proved")
    print(f"eco_cones: {units} registers: {len(added)} new, "
          f"{len(changed) - len(outside)} changed, {len(removed)} removed")
    print(f"eco_cones: {len(outside)} endpoints outside {units} changed {outside[:8]}")
    print(f"eco_cones: {len(copied)} gates to copy, {len(reused)} old gates reused, "
          f"{len(new_nets)} new nets, {len(leaves)} leaves, {len(clocks)} clock pins")


if __name__ == "__main__":
    main()
