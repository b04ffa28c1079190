import sys
from pathlib import Path

import klayout.db as db

final_gds, top_name, out_file = sys.argv[1:4]
lines = []


def say(text=""):
    print(text)
    lines.append(text)


# WINDOWS
# The kit's deck reports only the windows that fail, so the lowest and highest
# window of each layer are measured here on the same grid: 800 um windows in
# 400 um steps from the lower left corner, with one more row and column on
# the top and right edges.
after = db.Layout()
after.read(final_gds)
top = after.cell(top_name)
fill_cells = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("fill_"))
say("%s: %d instances of fill cells" % (final_gds, fill_cells))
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

Path(out_file).write_text("\n".join(lines) + "\n")
