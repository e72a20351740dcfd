# GDS of ilkn_bridge from its final DEF, with the library cells' own layouts
#
# klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd gds_file=GDS -rd lyt=LYT
#   -rd lefs=A.lef:B.lef -rd cells=A.gds:B.gds -rd empty=NAME:NAME

import sys
import pya

lef_files = [path for path in lefs.split(":") if path]
cell_files = [path for path in cells.split(":") if path]
empty_cells = set(name for name in empty.split(":") if name)

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# Cells are placeholders by their FOREIGN name, filled from the cell GDS below,
# so each one stays an instance of its library cell.
config.macro_resolution_mode = 2
config.macro_layout_files = cell_files

layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit("expected one top cell in %s, found %d" % (def_file, len(top_cells)))
top = top_cells[0]

# Every placed master needs a layout, except the macros that have none
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.name not in empty_cells:
        missing.append(cell.name)
if missing:
    sys.exit("cells without layout: %s" % " ".join(sorted(missing)[:20]))

layout.write(gds_file)
print("stream_gds: %s with %d cells under %s" % (gds_file, layout.cells() - 1, top.name))
