import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.read_lef_with_def = False
config.lef_files = lef_files.split()

# CELL LAYOUTS
# Cells, SRAMs, pads and the lanes are taken from their GDS, never from their
# LEF views, so that the decks see what is drawn.
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()

# Every cell that the DEF places must have a layout of its own.
placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

top.name = top_name
layout.write(out_gds)
print("gds: %s with %d cells, top %s" % (out_gds, layout.cells(), top.name))
