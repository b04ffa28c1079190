#!/usr/bin/env python3
"""Write the functional patch of an ECO as Tcl data: the fan-in cones of the
changed registers, taken from the synthesized netlist of the patched RTL."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("wire", "input", "output", "inout", "assign", "module", "endmodule"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        cells[plain(name)] = (master, connections)
    return cells


def read_liberty(path):
    """Output pins of each cell, and whether it holds state."""
    outputs = defaultdict(set)
    state = set()
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            state.add(cell)
        found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if found and cell and pin and found.group(1) == "output":
            outputs[cell].add(pin)
    return outputs, state


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--register", action="append", required=True, help="changed register, by glob")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    base = read_netlist(args.base)
    outputs, state = read_liberty(args.liberty)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def logic(name):
        master = cells[name][0]
        return master in outputs and master not in state

    targets = sorted(name for name in cells
                     if cells[name][0] in state and any(fnmatch.fnmatchcase(name, p) for p in args.register))
    for pattern in args.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in targets):
            sys.exit(f"eco patch: no register matches {pattern}")
    new_registers = [name for name in targets if name not in base]
    changed = [name for name in targets if name in base]
    for name in changed:
        if base[name][0] != cells[name][0]:
            sys.exit(f"eco patch: {name} is {base[name][0]} in the release and {cells[name][0]} now")

    # CONES
    # Each target's D is traced back through logic cells up to registers,
    # blocks, pads and ports, which the database already has by name.
    cone = []
    seen = set()

    def visit(net):
        if net not in driver:
            return
        name, _ = driver[net]
        if name in seen or not logic(name):
            return
        seen.add(name)
        master, pins = cells[name]
        for pin, source in pins.items():
            if pin not in outputs[master]:
                visit(source)
        cone.append(name)

    for name in targets:
        visit(cells[name][1]["D"])

    internal = set()
    for name in cone:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                internal.add(net)
    new_q = {cells[name][1]["Q"] for name in new_registers}

    def reference(net):
        if net in internal or net in new_q:
            return f"new {tcl_word(net)}"
        if net in driver:
            name, pin = driver[net]
            if name not in base:
                sys.exit(f"eco patch: {name}, which drives {net}, is not in the release")
            return f"pin {tcl_word(name)} {pin}"
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco patch: constant {net} on a cone input; tie cells are expected")
        return f"port {tcl_word(net)}"

    def siblings(name, pin):
        """Registers of the release on the same net, own module first."""
        net = cells[name][1][pin]
        module = name.split(".")[0]
        found = [(other, other_pin) for other, other_pin in loads[net]
                 if other != name and other in base and cells[other][0] in state]
        found.sort(key=lambda entry: (not entry[0].startswith(module + "."), entry[0]))
        if not found:
            sys.exit(f"eco patch: no register of the release shares {pin} of {name}")
        return "sibling " + tcl_word(" ".join(tcl_word(f"{other} {other_pin}") for other, other_pin in found[:200]))

    # TCL DATA
    lines = [f"# Generated by scripts/eco_patch.py from {args.netlist}; do not edit."]
    lines.append("set patch_changed {" + " ".join(tcl_word(name) for name in changed) + "}")
    entries = []
    for name in new_registers:
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "Q":
                connections.append(f"{{{pin} new {tcl_word(net)}}}")
            elif pin == "D":
                connections.append(f"{{{pin} {reference(net)}}}")
            else:
                connections.append(f"{{{pin} {siblings(name, pin)}}}")
        entries.append(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("set patch_registers {\n" + "\n".join(entries) + "\n}")
    entries = []
    for name in cone:
        master, pins = cells[name]
        connections = [f"{{{pin} {reference(net)}}}" for pin, net in sorted(pins.items())]
        entries.append(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("set patch_cells {\n" + "\n".join(entries) + "\n}")
    lines.append("set patch_d {" + " ".join(f"{{{tcl_word(name)} {reference(cells[name][1]['D'])}}}"
                                          for name in targets) + "}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco patch: {len(changed)} changed and {len(new_registers)} new registers, {len(cone)} cone cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
