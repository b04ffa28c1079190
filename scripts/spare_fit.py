#!/usr/bin/env python3
"""Spare islands of a level from its rows and macros, their spread, and whether
ECO 1's patch, remapped onto the spare types, fits into the islands near its
cones."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

PLAIN_FLOP = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
FANOUT_LIMIT = 8


def fail(message):
    sys.exit(f"spare fit: {message}")


# LAYOUT
def read_lef_cells(paths):
    """Size of every macro, and the signal inputs of each cell but its clock."""
    sizes, inputs = {}, {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if found:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
            inputs[name] = sum(1 for pin, kind, use in re.findall(
                r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;", body)
                if kind == "INPUT" and use == "SIGNAL" and pin != "CLK")
    return sizes, inputs


def read_def(path, sizes):
    text = open(path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        fail(f"no units in {path}")
    unit = float(found.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / unit, int(y) / unit, (int(x) + int(count) * int(step)) / unit))
    if not rows:
        fail(f"no rows in {path}")
    levels = sorted({row[1] for row in rows})
    if len(levels) < 2:
        fail(f"one row only in {path}")
    height = round(min(b - a for a, b in zip(levels, levels[1:])), 3)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)

    # Pads and bond pads stand outside the rows and are left out.
    macros, places = [], {}
    body = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body, re.M):
        left, bottom = int(x) / unit, int(y) / unit
        places[name.replace("\\", "")] = (left, bottom)
        if status != "FIXED" or master.startswith("sg13g2_") or (master not in sizes and not inside(core, left, bottom)):
            continue
        if master not in sizes:
            fail(f"no LEF size for macro {master} ({name})")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        macros.append((master, left, bottom, left + width, bottom + tall))
    return rows, height, core, macros, places


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        fail(f"a box is x0,y0,x1,y1: {text}")
    return values


def inside(box, x, y, margin=0.0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grid_islands(core, height, macros, places, mix, lef_sizes, lef_inputs, args):
    """Islands as the flow's placement makes them: points at half pitch from the
    core's corner, every second one in each direction regular, the others used
    where the control logic has enough cells within half a pitch; an island of
    two rows centred on its point, dropped where it leaves the core or meets a
    macro's keep-out or the channel below an SRAM. Cells fill the lower row in
    the order of the mix, tie cells last, then the upper row."""
    site = 0.48
    half = args.pitch / 2
    blocked = []
    for master, x0, y0, x1, y1 in macros:
        bottom = y0 - args.keepout - (args.channel if master.startswith("RM_IHPSG13_") else 0)
        blocked.append((x0 - args.keepout, bottom, x1 + args.keepout, y1 + args.keepout))
    control = [place for name, place in places.items()
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.dense)]
    control = numpy.array(control) if control else numpy.zeros((0, 2))

    loads, width = 0, 0.0
    for master, count in mix.items():
        if master not in lef_inputs:
            fail(f"{master} of the mix is in no LEF given")
        loads += lef_inputs[master] * count
        width += lef_sizes[master][0] * count
    ties = (loads + 7) // 8
    width += lef_sizes["sg13g2_tielo"][0] * ties
    width = math.ceil(round(width / 2 / site, 6)) * site
    order = [master for master, count in mix.items() for _ in range(count)] + ["sg13g2_tielo"] * ties

    islands = []
    for i in range(int((core[2] - core[0]) / half)):
        for j in range(int((core[3] - core[1]) / half)):
            x = core[0] + i * half + half / 2
            y = core[1] + j * half + half / 2
            regular = i % 2 == 1 and j % 2 == 1
            if not regular:
                if not args.dense or len(control) == 0:
                    continue
                near = (numpy.abs(control[:, 0] - x) <= half) & (numpy.abs(control[:, 1] - y) <= half)
                if int(near.sum()) < args.dense_cells:
                    continue
            x0 = core[0] + math.floor(round((x - width / 2 - core[0]) / site, 6)) * site
            y0 = core[1] + math.floor(round((y - height - core[1]) / height, 6)) * height
            box = (x0, y0, x0 + width, y0 + 2 * height)
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                continue
            if any(overlaps(box, other) for other in blocked):
                continue
            cells, cx, cy = [], x0, y0
            for master in order:
                if cy == y0 and cx + lef_sizes[master][0] > x0 + width + 1e-6:
                    cx, cy = x0, y0 + height
                cells.append((master, round(cx, 2), round(cy, 2)))
                cx += lef_sizes[master][0]
            islands.append(("regular" if regular else "control", cells))
    return islands, ties


def read_spares(path):
    islands = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {path}: {line.strip()}")
        islands[words[4]].append((words[1], float(words[2]), float(words[3])))
    if not islands:
        fail(f"no spare cell in {path}")
    return [("placed", cells) for _, cells in sorted(islands.items())]


def spread(rows, height, islands, types, area):
    """Largest Manhattan distance from a row site in the area to the nearest
    spare of each type, sampled every 0.96 um along each row's centre line."""
    worst = (0.0, None, None)
    for master in types:
        cells = numpy.array([(x, y) for _, members in islands for kind, x, y in members if kind == master])
        if len(cells) == 0:
            fail(f"no spare of type {master}")
        for row_x0, row_y, row_x1 in rows:
            left, right = max(row_x0, area[0]), min(row_x1, area[2])
            y = row_y + height / 2
            if left > right or not area[1] <= y <= area[3]:
                continue
            xs = numpy.arange(left, right + 1e-6, 0.96)
            distance = (numpy.abs(xs[:, None] - cells[None, :, 0]) + numpy.abs(y - cells[None, :, 1])).min(axis=1)
            index = int(distance.argmax())
            if distance[index] > worst[0]:
                worst = (float(distance[index]), (round(float(xs[index]), 2), round(y, 2)), master)
    if worst[1] is None:
        fail("no row site in the area")
    return worst


# PATCH
def read_patch(path):
    text = open(path).read()
    cells = {}
    for block in ("patch_registers", "patch_cells"):
        found = re.search(r"^set " + block + r" \{\n(.*?)^\}", text, re.S | re.M)
        if not found:
            fail(f"no {block} in {path}")
        for line in found.group(1).splitlines():
            entry = re.match(r"\s*\{\{(.+?)\}\s+(\S+)\s+\{(.*)\}\}\s*$", line)
            if not entry:
                fail(f"unparsed line in {path}: {line[:80]}")
            name, master, pins = entry.groups()
            inputs, output = [], None
            for pin, net in re.findall(r"\{(\w+) new \{([^}]*)\}\}", pins):
                if pin in ("X", "Y", "Q"):
                    output = net
                else:
                    inputs.append(net)
            cells[name] = (master, inputs, output, block == "patch_registers")
    found = re.search(r"^set patch_d \{(.*)\}$", text, re.M)
    if not found:
        fail(f"no patch_d in {path}")
    targets = {}
    for name, kind, rest in re.findall(r"\{\{(.+?)\} (new|pin|port) \{([^}]*)\}", found.group(1)):
        targets[name] = rest if kind == "new" else None
    if not targets:
        fail(f"no register in patch_d of {path}")
    return cells, targets


def register_name(name):
    return name.split("$")[0].replace("\\", "")


def cone_members(cells, targets):
    driver = {output: name for name, (_, _, output, _) in cells.items() if output}
    members = defaultdict(set)
    for target, net in targets.items():
        stack = [net] if net else []
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or cells[name][3] or target in members[name]:
                continue
            members[name].add(target)
            stack.extend(cells[name][1])
    for name, (_, _, _, new_register) in cells.items():
        if new_register:
            members[name].add(name)
    return members, driver


def fanout_buffers(cells, driver, targets):
    """Buffers that only repeat a net inside the patch: the tree under each
    root drives no more than the fanout limit, so the root can drive it."""
    loads = defaultdict(list)
    for name, (_, inputs, _, _) in cells.items():
        for net in inputs:
            loads[net].append(name)
    for target, net in targets.items():
        if net:
            loads[net].append(target)

    def buffer(name):
        return name in cells and cells[name][0].startswith("sg13g2_buf_")

    def leaves(net):
        found = []
        for load in loads[net]:
            found += leaves(cells[load][2]) if buffer(load) else [load]
        return found

    dropped = set()
    for name in cells:
        if not buffer(name):
            continue
        root = cells[name][1][0]
        while root in driver and buffer(driver[root]):
            root = cells[driver[root]][1][0]
        if len(leaves(root)) <= FANOUT_LIMIT:
            dropped.add(name)
    return dropped


def write_cones(args):
    cells, targets = read_patch(args.patch)
    members, _ = cone_members(cells, targets)
    placed = {}
    for line in open(args.added):
        words = line.split()
        if len(words) != 4:
            fail(f"unparsed line in {args.added}: {line.strip()}")
        placed[words[0].replace("\\", "")] = (words[1], float(words[2]), float(words[3]))
    released = {}
    changed = [name for name in targets if name not in cells]
    release = open(args.release_def).read()
    for name in changed:
        found = re.search(r"^\s*- " + re.escape(name.replace("[", "\\[").replace("]", "\\]")) +
                          r" (\S+) \+ \w+ \( (\d+) (\d+) \)", release, re.M)
        if not found:
            fail(f"{name} is not in {args.release_def}")
        released[name] = (found.group(1), int(found.group(2)) / 1000, int(found.group(3)) / 1000)

    lines = [f"# Generated by scripts/spare_fit.py cones from {args.added}, {args.patch} and "
             f"{args.release_def}; do not edit.",
             "# instance master x_um y_um registers_fed"]
    count = 0
    for name in sorted(members, key=lambda entry: (sorted(members[entry]), entry)):
        key = name if cells[name][3] else "eco1_cell" + name
        if key not in placed:
            continue
        master, x, y = placed[key]
        fed = ",".join(sorted(register_name(target) for target in members[name]))
        lines.append(f"{register_name(key)} {master} {x:.2f} {y:.2f} {fed}")
        count += 1
    for name, (master, x, y) in released.items():
        lines.append(f"{register_name(name)} {master} {x:.2f} {y:.2f} {register_name(name)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare fit: {count} placed cells of the patch and {len(released)} changed registers")
    return 0


def read_cones(path):
    sites = defaultdict(list)
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 5:
            fail(f"unparsed line in {path}: {line.strip()}")
        for register in words[4].split(","):
            sites[register].append((float(words[2]), float(words[3])))
    if not sites:
        fail(f"no cone in {path}")
    return {register: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for register, points in sites.items()}


def match(cells, slots, near):
    """Largest assignment of cells to island slots within reach (augmenting paths)."""
    reach = [[index for index, (x, y) in enumerate(slots) if abs(x - cx) + abs(y - cy) <= near]
             for cx, cy in cells]
    owner = {}

    def augment(cell, seen):
        for slot in reach[cell]:
            if slot in seen:
                continue
            seen.add(slot)
            if slot not in owner or augment(owner[slot], seen):
                owner[slot] = cell
                return True
        return False

    return sum(augment(cell, set()) for cell in range(len(cells)))


def mix_of(text):
    words = text.split()
    if not words or len(words) % 2:
        fail(f"SPARE_MIX is not pairs of master and count: '{text}'")
    return {master: int(count) for master, count in zip(words[::2], words[1::2])}


def plan(args):
    sizes, inputs = read_lef_cells(args.lef)
    rows, height, core, macros, places = read_def(args.def_file, sizes)
    mix = mix_of(args.mix)
    if args.spares:
        islands = read_spares(args.spares)
        source = f"islands as placed, from {args.spares}"
        ties = None
    else:
        if args.pitch is None or args.keepout is None:
            fail("a plan without a spare list needs --pitch and --keepout")
        islands, ties = grid_islands(core, height, macros, places, mix, sizes, inputs, args)
        source = (f"islands by the placement's rule: pitch {args.pitch:g} um, keep-out {args.keepout:g} um, "
                  f"channel {args.channel:g} um")
        if args.dense:
            source += f", half pitch with {args.dense_cells} control cells"
    if not islands:
        fail("no island")
    area = parse_box(args.area) if args.area else core
    distance, site, worst_type = spread(rows, height, islands, list(mix), area)
    spares = Counter(master for _, cells in islands for master, _, _ in cells)
    counted = sum(spares[master] for master in mix)

    report = [f"level {args.level}: {source}",
              f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
              f"{len(macros)} macros, {len(rows)} rows",
              f"islands {len(islands)} ({sum(kind == 'regular' for kind, _ in islands)} regular, "
              f"{sum(kind == 'control' for kind, _ in islands)} at half pitch over control logic)",
              f"spare cells {counted}, tie cells {spares['sg13g2_tielo'] + spares['sg13g2_tiehi']}"
              + (f" ({ties} an island)" if ties is not None else ""),
              "by type: " + ", ".join(f"{master} {spares[master]}" for master in mix),
              f"spread {distance:.1f} um (Manhattan, row site to the nearest spare of each type, "
              f"worst for {worst_type} at {site})"]
    if args.cells:
        report.append(f"share of the level's {args.cells} cells: {100 * counted / args.cells:.2f}%")
    status = 0

    if args.cones:
        sites = read_cones(args.cones)
        cells, targets = read_patch(args.patch)
        members, driver = cone_members(cells, targets)
        dropped = fanout_buffers(cells, driver, targets)
        needed = defaultdict(list)
        for name, (master, _, _, _) in cells.items():
            if name in dropped or master in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            spare = PLAIN_FLOP.get(master, master)
            fed = [register_name(target) for target in members[name]]
            missing = [register for register in fed if register not in sites]
            if missing or not fed:
                fail(f"{name} feeds no register with a cone site ({', '.join(missing) or 'none'})")
            x = sum(sites[register][0] for register in fed) / len(fed)
            y = sum(sites[register][1] for register in fed) / len(fed)
            needed[spare].append((x, y))
        report.append("")
        report.append(f"ECO 1 remapped: {sum(len(v) for v in needed.values())} cells, "
                      f"{len(dropped)} fanout buffers dropped; near = Manhattan {args.near:g} um "
                      "from the cell's cone site")
        report.append(f"{'type':18s} {'needed':>6s} {'near':>6s} {'placed':>6s}")
        for master in sorted(set(needed) | set(mix), key=lambda m: (-len(needed.get(m, [])), m)):
            wanted = needed.get(master, [])
            slots = [(x, y) for _, members_ in islands for kind, x, y in members_ if kind == master]
            cone_sites = set(wanted)
            near = sum(1 for x, y in slots
                       if any(abs(x - cx) + abs(y - cy) <= args.near for cx, cy in cone_sites)) if wanted else 0
            placed = match(wanted, slots, args.near) if wanted else 0
            report.append(f"{master:18s} {len(wanted):6d} {near:6d} {placed:6d}")
            if placed < len(wanted):
                status = 1
        report.append("fit: " + ("every cell has a spare near its cone" if status == 0 else
                                 "some cells find no spare of their type near their cone"))
    if args.islands_out:
        with open(args.islands_out, "w") as handle:
            for number, (kind, members_) in enumerate(islands):
                for master, x, y in members_:
                    handle.write(f"{number:03d} {kind} {master} {x:.2f} {y:.2f}\n")
    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cones = commands.add_parser("cones", help="ECO 1's placed patch by the registers its cells feed")
    cones.add_argument("--added", required=True, help="added cells with places, from the ECO stage")
    cones.add_argument("--patch", required=True, help="ECO 1's patch data from eco_patch.py")
    cones.add_argument("--release-def", required=True, help="routed DEF of ECO 1, for the changed registers in their released places")
    cones.add_argument("--out", required=True)
    cones.set_defaults(run=write_cones)

    layout = commands.add_parser("plan", help="islands, spread and the fit of the remapped patch")
    layout.add_argument("--level", required=True)
    layout.add_argument("--def", dest="def_file", required=True, help="placed DEF of the level")
    layout.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    layout.add_argument("--spares", help="spare list of a placement (instance master x y island)")
    layout.add_argument("--pitch", type=float)
    layout.add_argument("--keepout", type=float)
    layout.add_argument("--channel", type=float, default=0.0, help="more keep-out below each SRAM")
    layout.add_argument("--dense", action="append", default=[], help="control logic, by instance glob")
    layout.add_argument("--dense-cells", type=int, default=40)
    layout.add_argument("--area", help="box of the row sites whose spread counts")
    layout.add_argument("--mix", required=True)
    layout.add_argument("--cells", type=int, help="standard cells of the level")
    layout.add_argument("--cones", help="table of ECO 1's cells by register")
    layout.add_argument("--patch", help="remapped patch data")
    layout.add_argument("--near", type=float, default=200.0)
    layout.add_argument("--islands-out")
    layout.add_argument("--out")
    layout.set_defaults(run=plan)

    args = parser.parse_args()
    if getattr(args, "cones", None) and not args.patch:
        fail("--cones needs --patch")
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
