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

# Without time stamps the same DEF always streams to the same file.
top.name = top_name
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_gds, save)
print("gds: %s with %d cells, top %s" % (out_gds, layout.cells(), top.name))
