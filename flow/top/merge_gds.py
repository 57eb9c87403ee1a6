import re
import sys

import pya

# Set by klayout -rd: def_file, gds_out, tech_file, lef_files, gds_files,
# block_gds (the hardened blocks' own GDS files), allow_empty (a regular
# expression of cells that have no layout).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology names its LEF files relative to the DEF's folder, which
# loses every via of a DEF streamed from elsewhere with only a warning, so
# the LEFs the layout was made with are given by their full paths.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL AND BLOCK LAYOUTS
# The LEF abstracts are emptied and marked as ghosts, which a GDS that
# defines the cell replaces. Cells already defined are kept as they are,
# so that a block's copies of the library cells and vias add nothing.
via_prefix = options.lefdef_config.via_cellname_prefix
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
        cell.ghost_cell = True
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in gds_files.split() + block_gds.split():
    layout.read(gds, gds_options)

# Every cell under the top needs a layout, apart from those allowed none.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not re.match(allow_empty, cell.name):
        missing.append(cell.name)
if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Only the top's tree goes out, without the libraries' other cells.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(gds_out)
print("merge_gds: wrote %s with %d cells" % (gds_out, merged.cells()))
