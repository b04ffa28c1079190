import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

merged_gds, final_gds, top_name, out_dir = sys.argv[1:5]
out = Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
threads = os.environ.get("THREADS", "4")
kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
lines = []
misses = []


def say(text=""):
    print(text)
    lines.append(text)


# ADDED SHAPES
# Sign-off holds the GDS to the routed database, so the fill step may add the
# seal ring and cells of filler shapes (datatype 22) to the top cell and
# nothing else.
before = db.Layout()
before.read(merged_gds)
after = db.Layout()
after.read(final_gds)
top = after.cell(top_name)


def shape_counts(cell):
    layout = cell.layout()
    return {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()
            if cell.shapes(index).size()}


def children(cell):
    found = {}
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (instance.cell.name, str(array.trans), str(array.a), str(array.b), array.na, array.nb)
        found[key] = found.get(key, 0) + 1
    return found


changed = []
for cell in before.each_cell():
    other = after.cell(cell.name)
    if other is None:
        changed.append("%s is missing" % cell.name)
    elif shape_counts(cell) != shape_counts(other):
        changed.append("%s has other shapes" % cell.name)
    elif cell.name != top_name and children(cell) != children(other):
        changed.append("%s has other instances" % cell.name)
added = children(top)
for key, count in children(before.cell(top_name)).items():
    if added.get(key, 0) < count:
        changed.append("%s lost instances of %s" % (top_name, key[0]))
    added[key] = added.get(key, 0) - count
fill_cells = set()
for (name, *_), count in added.items():
    if count <= 0:
        continue
    if name == "sealring":
        continue
    if not name.startswith("fill_"):
        changed.append("%s gained an instance of %s" % (top_name, name))
        continue
    fill_cells.add(name)
for name in sorted(fill_cells):
    cell = after.cell(name)
    wrong = [str(after.get_info(index)) for index in after.layer_indexes()
             if after.get_info(index).datatype != 22 and not cell.bbox_per_layer(index).empty()]
    if wrong or cell.child_instances():
        changed.append("%s holds more than filler shapes (%s)" % (name, " ".join(wrong)))
off_grid = 0
for instance in top.each_inst():
    if instance.cell.name in fill_cells:
        array = instance.cell_inst
        vectors = [array.trans.disp] + ([array.a, array.b] if array.is_regular_array() else [])
        off_grid += any(vector.x % 5 or vector.y % 5 for vector in vectors)
if off_grid:
    changed.append("%d fill instances off the 5 nm grid" % off_grid)
say("Added shapes: %d fill cells, %s" % (len(fill_cells), "; ".join(changed[:10]) or "nothing else"))
if len(changed) > 10:
    say("  and %d more differences" % (len(changed) - 10))
if changed:
    misses.append("added shapes")

# FILL AGAINST FILL
# The kit's extra rules on filler width and spacing, which its main deck does
# not hold: (layer, least width, least space, largest width) in um.
limits = [(1, 1.0, 0.42, 5.0), (5, 0.7, 0.8, 5.0), (8, 1.0, 0.42, 5.0), (10, 1.0, 0.42, 5.0), (30, 1.0, 0.42, 5.0),
          (50, 1.0, 0.42, 5.0), (67, 1.0, 0.42, 5.0), (126, 5.0, 3.0, 10.0), (134, 5.0, 3.0, 10.0)]
broken = []
for number, width, space, widest in limits:
    index = after.find_layer(number, 22)
    if index is None:
        continue
    region = db.Region(top.begin_shapes_rec(index)).merged()
    counts = (region.width_check(int(round(width / after.dbu))).count(),
              region.space_check(int(round(space / after.dbu))).count(),
              region.sized(-int(round(widest / 2 / after.dbu))).count())
    for count, what in zip(counts, ("under %.2f um wide" % width, "under %.2f um apart" % space,
                                    "over %.1f um wide" % widest)):
        if count:
            broken.append("%d on %d/22 %s" % (count, number, what))
say("Fill against fill: %s" % ("; ".join(broken) or "no marker"))
if broken:
    misses.append("fill against fill")

# WINDOWS
# The kit's deck reports only the windows that fail, so the lowest and highest
# window of each layer are measured here on the same grid: 800 um windows in
# 400 um steps from the lower left corner, with one more row and column on
# the top and right edges.
die = top.dbbox()
size, step = 800.0, 400.0


def starts(low, high):
    count = max(1 + int((high - low - size) // step), 1)
    found = [low + index * step for index in range(count)]
    if high - low > size + (count - 1) * step:
        found.append(high - size)
    return found


windows = [db.DBox(x, y, x + size, y + size) for x in starts(die.left, die.right) for y in starts(die.bottom, die.top)]
say()
say("%-10s %8s %8s %8s" % ("layer", "global", "lowest", "highest"))
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    region = db.Region()
    for datatype in (0, 22):
        index = after.find_layer(number, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    ratios = [region.area(window.to_itype(after.dbu)) * after.dbu ** 2 / window.area() for window in windows]
    whole = region.area() * after.dbu ** 2 / die.area()
    say("%-10s %7.1f%% %7.1f%% %7.1f%%" % (name, 100 * whole, 100 * min(ratios), 100 * max(ratios)))


# KIT DECKS
def markers(report):
    root = ElementTree.parse(report).getroot()
    counts = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        counts[rule] = counts.get(rule, 0) + 1
    return counts


def run_deck(name, deck, switches, finished):
    report, log = out / (name + ".lyrdb"), out / (name + ".log")
    report.unlink(missing_ok=True)
    values = {"input": Path(final_gds).resolve(), "report": report.resolve(), "topcell": top_name,
              "threads": threads, "run_mode": "deep", "log": log.resolve()} | switches
    command = ["klayout", "-b", "-r", str(deck)] + [word for key, value in values.items()
                                                     for word in ("-rd", "%s=%s" % (key, value))]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode or not re.search(finished, result.stdout):
        say("%s: the deck stopped early, see %s" % (name, log))
        misses.append(name)
        return
    counts = markers(report)
    say()
    say("%s: %d markers%s" % (name, sum(counts.values()),
                              "".join("\n  %s: %d" % rule for rule in sorted(counts.items()))))
    if counts:
        misses.append(name)
    return result.stdout


# Density runs as in sign-off. The filler tables of the main deck hold the
# fill to drawn shapes of every cell. The deck's grid and angle tables take
# over half an hour on the whole chip, so the fill's grid is checked above
# and the rest is left to sign-off.
rules = {"drc_json": kit / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
         "drc_json_default": kit / "tech/drc/rule_decks/sg13g2_tech_default.json"}
density = run_deck("density", kit / "tech/drc/rule_decks/density.drc", rules, "density table completed")
if density:
    say()
    for found in re.finditer(r": (\w+)\s+Density % =\s*([\d.]+)%", density):
        say("kit density %-10s %s%%" % found.groups())
run_deck("fill_rules", kit / "tech/drc/ihp-sg13g2.drc",
         {"tables": "activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler",
          "no_feol": "true", "no_beol": "true", "no_pin": "true", "no_forbidden": "true"},
         r"tables '[\w ]+' completed")

say()
say("fill check: %s" % ("fail (%s)" % ", ".join(misses) if misses else "pass"))
(out / "report.txt").write_text("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
