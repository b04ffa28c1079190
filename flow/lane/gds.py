import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.read_lef_with_def = False
config.lef_files = lef_files.split()

# CELL LAYOUTS
# Every cell and the bank are taken from the kit's own GDS, never from their
# LEF views, so that the decks see the drawn cells.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# The bank's GDS holds a few empty bit-cell frames of its own, so only the
# cells that the DEF places are checked.
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

top.name = top_name
layout.write(out_gds)
print("gds: %s with %d cells, top %s" % (out_gds, layout.cells(), top.name))
