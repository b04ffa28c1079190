import os
import time

import klayout.db as db

started = time.time()
layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
dbu = layout.dbu
um = 1 / dbu
threads = int(os.environ.get("THREADS", "4"))
added = {}


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def grown(region, distance):
    return region.sized(int(round(distance * um)))


# SEAL RING
seal_layout = db.Layout()
seal_layout.read(seal_gds)
seal = layout.create_cell("sealring")
seal.copy_tree(seal_layout.top_cell())
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
edge_seal = db.Region(seal.begin_shapes_rec(layer(39, 0))).merged()
inside = grown(edge_seal.holes().merged(), -2.0)
print("fill: inside the seal ring %s" % inside.bbox())

# OUTLINES
# Pads, bond pads, corners and I/O fillers get no fill of any kind. Standard
# cells (the rows' filler cells too), SRAMs and lanes get no Activ, GatPoly or
# Metal1 fill over them, while Metal2 and up are filled between their shapes.
pads = db.Region()
rows = db.Region()
blocks = db.Region()
srams = db.Region()
outlined = set()
for instance in top.each_inst():
    name = instance.cell.name
    box = db.Region(instance.bbox())
    if name == "sealring" or name.startswith("VIA"):
        continue
    outlined.add(instance.cell_index)
    if name.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")):
        pads += box
    elif name.startswith("sg13g2_"):
        rows += box
    else:
        blocks += box
        if name.startswith("RM_"):
            srams += box
pads.merge()
rows.merge()
blocks.merge()
srams.merge()
outlined = sorted(outlined)


# SPACE LEFT ON A LAYER
# The layer's shapes are grown by the clearance and taken from the room in
# tiles of 200 um, which run in parallel.
def free(room, layers, clearance, skip_outlined=False):
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = threads
    tiles.tile_size(200.0, 200.0)
    tiles.tile_border(clearance + 1.0, clearance + 1.0)
    tiles.input("room", room)
    names = []
    for number, datatype in layers:
        iterator = db.RecursiveShapeIterator(layout, top, layer(number, datatype))
        if skip_outlined:
            iterator.unselect_cells(outlined)
        names.append("layer%d_%d" % (number, datatype))
        tiles.input(names[-1], iterator)
    result = db.Region()
    tiles.output("result", result)
    tiles.var("clearance", int(round(clearance * um)))
    drawn = " + ".join(names)
    tiles.queue("_output(result, (room & _tile) - (%s).sized(clearance))" % drawn)
    tiles.execute("free space")
    return result.merged()


# FILL PASSES
# Each pass places one tile shape where it fits whole, and the next pass works
# on what is left. A tile's shape sits half its spacing inside its footprint,
# so tiles of one pass and of two passes keep at least that spacing.
def fill(region, name, shapes_of_pass):
    placed = 0
    for index, (width, height, spacing, shapes) in enumerate(shapes_of_pass):
        cell = layout.create_cell("%s_%d" % (name, index))
        for number, datatype, box in shapes:
            cell.shapes(layer(number, datatype)).insert(db.DBox(*box).to_itype(dbu))
        footprint = db.DBox(0, 0, width + spacing, height + spacing).to_itype(dbu)
        left = db.Region()
        top.fill_region(region, cell.cell_index(), footprint, None, left, db.Vector(), None)
        tiles = sum(parent.inst().size() for parent in cell.each_parent_inst())
        for number, datatype, box in shapes:
            added[number] = added.get(number, 0.0) + tiles * db.DBox(*box).area()
        placed += tiles
        region = left
    print("fill: %s, %d tiles, %.0f s" % (name, placed, time.time() - started))


def squares(number, passes):
    return [(width, height, spacing,
             [(number, 22, (spacing / 2, spacing / 2, width + spacing / 2, height + spacing / 2))])
            for width, height, spacing in passes]


# ACTIV AND GATPOLY
# Only the channels between blocks and the bands beside the pad ring are free
# of cells, so the patterns are dense. The first carries a 4.6 x 4.3 um Activ
# block and a 4.9 x 3.4 um GatPoly block, 0.5 um apart, which the kit allows
# between the two fills. The next passes fill what is left with GatPoly bars
# and Activ squares. GatPoly sits 0.4 um or more inside every footprint, so
# that GatPoly of two passes keeps the kit's 0.8 um. Every shape keeps 1.2 um
# from the cells, so no device layer lies over a cell.
room = inside - grown(pads + rows + blocks, 1.2)
fill(room, "fill_activ_poly", [
    (5.8, 8.9, 0.0, [(1, 22, (0.6, 0.3, 5.2, 4.6)), (5, 22, (0.45, 5.1, 5.35, 8.5))]),
    (4.9, 1.7, 0.9, [(5, 22, (0.45, 0.45, 5.35, 2.15))]),
    (3.0, 3.0, 0.9, [(1, 22, (0.45, 0.45, 3.45, 3.45))]),
    (1.2, 1.2, 0.9, [(1, 22, (0.45, 0.45, 1.65, 1.65))]),
])

# METALS
# Fill keeps 0.6 um from drawn metal, above the kit's 0.42 um, and the passes
# go from squares down to 1 um bars in the gaps between routes. Metal1 and
# Metal2 are drawn sparsely, so their squares are 4.4 um on a 5 um pitch to
# reach the global minimum of 35%. Metal3 to Metal5 are drawn at about 35%
# already and take 3 um squares on a 4.2 um pitch, which keeps them under the
# global maximum of 60%. Metal1 stays off the rows and blocks, whose own
# Metal1 is dense, and Metal2 to Metal4 stay off the SRAMs, which route on
# them inside.
dense = [(4.4, 4.4, 0.6), (1.0, 4.4, 0.6), (4.4, 1.0, 0.6), (1.0, 1.0, 0.6)]
sparse = [(3.0, 3.0, 1.2), (1.0, 3.0, 0.6), (3.0, 1.0, 0.6), (1.0, 1.0, 0.6)]
for number, name, passes in ((8, "metal1", dense), (10, "metal2", dense), (30, "metal3", sparse),
                             (50, "metal4", sparse), (67, "metal5", sparse)):
    keep_out = grown(pads, 2.0)
    if number == 8:
        keep_out += grown(rows + blocks, 0.6)
    elif number != 67:
        keep_out += grown(srams, 0.6)
    room = free(inside - keep_out, [(number, 0), (number, 2)], 0.3, number == 8)
    fill(room, "fill_" + name, squares(number, passes))

# TOP METALS
# The kit asks for 5 to 10 um squares, 3 um apart and 3 um from drawn metal.
# They are placed 3.2 um apart and 3.6 um from drawn metal.
for number, name in ((126, "topmetal1"), (134, "topmetal2")):
    room = free(inside - grown(pads, 3.0), [(number, 0), (number, 2)], 2.0)
    fill(room, "fill_" + name, squares(number, [(6.0, 6.0, 3.2)]))

die = top.dbbox().area()
for number in sorted(added):
    print("fill: layer %d, %.3f mm2, %.1f%% of the die" % (number, added[number] * 1e-6, 100 * added[number] / die))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
print("gds: %s in %.0f s" % (out_gds, time.time() - started))
