import klayout.db as db

layout = db.Layout()
layout.read(in_gds)
top = layout.cell(top_name)
um = 1 / layout.dbu

# SEAL RING
seal_layout = db.Layout()
seal_layout.read(seal_gds)
seal_top = seal_layout.top_cell()
seal = layout.create_cell("sealring")
seal.copy_tree(seal_top)
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
edge_seal = db.Region(seal.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = edge_seal.holes().merged().sized(int(-2 * um))
print("fill: inside the seal ring %s" % inside.bbox())


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype=0):
    iterator = db.RecursiveShapeIterator(layout, top, layer(number, datatype))
    iterator.unselect_cells(outlined)
    return db.Region(iterator)


def grown(region, distance):
    return region.sized(int(distance * um))


# INSTANCES
# Cells with their own fill or dense layers (logic, SRAMs, pads, lanes) are
# kept clear of fill as whole outlines. The kit's fill cells and I/O fillers
# carry only rails and guard rings, so fill goes round their shapes. The bond
# pads hold only top metal, so Activ and GatPoly may lie under them.
outlined = set()
logic_outlines = db.Region()
block_outlines = db.Region()
bond_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = db.Region(instance.bbox())
    if name.startswith("sg13g2_fill_") or name.startswith("sg13g2_Filler") or name == "sealring":
        continue
    if name.startswith("sg13g2_") and not name.startswith("sg13g2_IOPad") and name != "sg13g2_Corner":
        logic_outlines += box
        outlined.add(instance.cell_index)
    elif name.startswith("bondpad"):
        bond_outlines += box
        outlined.add(instance.cell_index)
    elif instance.bbox().width() > 20 * um:
        block_outlines += box
        outlined.add(instance.cell_index)
logic_outlines.merge()
block_outlines.merge()
row_outlines = logic_outlines.dup()
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_fill_"):
        row_outlines += db.Region(instance.bbox())
row_outlines.merge()
outlined = list(outlined)


def fill(region, name, boxes, width, height):
    cell = layout.create_cell(name)
    for number, datatype, box in boxes:
        cell.shapes(layer(number, datatype)).insert(db.DBox(*box).to_itype(layout.dbu))
    footprint = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    before = top.child_instances()
    top.fill_region(region, cell.cell_index(), footprint, db.Point(0, 0))
    print("fill: %s, %d tiles in %.3f mm2" % (name, top.child_instances() - before, region.area() / um / um / 1e6))


# ACTIV AND GATPOLY
# One pattern carries a 3.6 um Activ square and a 4.2 x 2.9 um GatPoly bar
# 1.1 um above it, which keeps the kit's spacings between them.
activ = shapes(1)
poly = shapes(5)
contacts = shapes(6)
nwell = shapes(31)
select = shapes(14)
well_edges = grown(nwell, 1.1) - grown(nwell, -1.1)
keepout = (grown(block_outlines, 2.0) + grown(logic_outlines, 1.1) + grown(activ, 1.1)
           + grown(poly, 1.1) + grown(contacts, 1.1) + grown(select, 1.1) + well_edges)
fill(inside - keepout, "fill_activ_poly",
     [(1, 22, (0.7, 0.7, 4.3, 4.3)), (5, 22, (0.4, 5.4, 4.6, 8.3))], 5.0, 9.1)

# METALS
# Metal1 is filled only off the rows. Metal2 to Metal5 are filled round the
# routing and the grid, 1.0 um clear of every drawn shape.
for number, name in ((8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")):
    drawn = shapes(number)
    keepout = grown(block_outlines + bond_outlines, 2.0) + grown(drawn, 1.0)
    if number == 8:
        keepout += grown(row_outlines, 1.0)
    fill(inside - keepout, "fill_" + name.lower(), [(number, 22, (0.3, 0.3, 4.7, 4.7))], 5.0, 5.0)

layout.write(out_gds)
print("gds: %s" % out_gds)
