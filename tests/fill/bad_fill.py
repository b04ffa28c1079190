import sys

import klayout.db as db

in_gds, top_name, out_gds = sys.argv[1:4]
layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
dbu = layout.dbu

# FILL TOO CLOSE TO A WIRE
# A Metal3 filler square 0.2 um beside the first Metal3 wire of the top cell,
# under the kit's 0.42 um.
wire = next(iter(db.Region(top.shapes(layout.layer(30, 0))).merged())).bbox()
square = db.Box(wire.right + int(0.2 / dbu), wire.bottom, wire.right + int(1.2 / dbu), wire.bottom + int(1.0 / dbu))
top.shapes(layout.layer(30, 22)).insert(square)

# DRAWN METAL AND AN OFF-GRID TILE
# A drawn Metal2 box that the routed database does not hold, and one Metal4
# fill tile moved by 1 nm.
top.shapes(layout.layer(10, 0)).insert(db.Box(square.left, square.top + 2000, square.right, square.top + 3000))
tile = next(instance for instance in top.each_inst() if instance.cell.name.startswith("fill_metal4"))
tile.transform(db.Trans(db.Vector(1, 0)))

# NO METAL2 FILL
for instance in [instance for instance in top.each_inst() if instance.cell.name.startswith("fill_metal2")]:
    instance.delete()

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print("bad fill: Metal3 filler at %s, Metal2 drawn above it, %s moved by 1 nm, no Metal2 fill" % (square, tile.cell.name))
