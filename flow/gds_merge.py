import re
import sys

import pya

# inputs come as -rd name=value
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells' own drawings replace the abstracts made from their LEF
library = pya.LoadLayoutOptions()
library.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, library)

# the SRAM views hold a few empty placeholder cells, and nothing else may be empty
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")
used = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty() and not placeholder.fullmatch(cell.name))
if empty:
    print("gds merge: cells without a drawing: " + " ".join(empty[:20]))
    sys.exit(1)

layout.write(out)
print("gds merge: wrote %s, top %s, %d cells" % (out, top.name, len(used)))
