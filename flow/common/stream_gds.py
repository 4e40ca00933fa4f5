# ===========================================================================
# stream_gds.py : GDS of a routed DEF with the cells' layouts
# ===========================================================================

import re
import sys

import pya

# ---------------------------------------------------------------------------
# Routed design
# ---------------------------------------------------------------------------
# The LEF files are named in full, since the technology file's own LEF
# paths count from the DEF's folder and would drop the signal vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# The DEF reader draws each master from its LEF. Those drawings are cleared,
# vias aside, so that the library's own layout replaces them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in cell_files.split():
    layout.read(gds)

# ---------------------------------------------------------------------------
# Missing layouts
# ---------------------------------------------------------------------------
empty_allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    print(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
# Only the design's tree is written, with no other top cell from the
# libraries.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top.name).copy_tree(top)
output.write(gds_file)
print(f"stream: {gds_file}, {len(list(top.called_cells()))} cells under {top.name}")
