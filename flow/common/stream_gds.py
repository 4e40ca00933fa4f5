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

# A block's abstract names itself as its FOREIGN cell; its LEF drawing is
# taken here and replaced below by the block's own GDS.
options.lefdef_config.macro_resolution_mode = 1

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
# Hardened blocks
# ---------------------------------------------------------------------------
# A block's GDS brings the cells that it places and the vias of its own
# routing. A cell that the top already holds must be drawn alike in both,
# and the top's copy is cleared so that reading the block fills it once.


def drawing(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            info = source.get_info(index)
            shapes[(info.layer, info.datatype)] = region
    return shapes


for gds in block_files.split():
    block = pya.Layout()
    block.read(gds)
    if abs(block.dbu - layout.dbu) > 1e-9:
        print(f"stream: {gds} has a database unit of {block.dbu}, the top {layout.dbu}")
        sys.exit(1)
    block_tops = {cell.name for cell in block.top_cells()}
    for cell in block.each_cell():
        if cell.name in block_tops or not layout.has_cell(cell.name):
            continue
        mine = layout.cell(cell.name)
        ours = drawing(layout, mine)
        theirs = drawing(block, cell)
        if ours.keys() != theirs.keys() or any(not (ours[key] ^ theirs[key]).is_empty() for key in ours):
            print(f"stream: {cell.name} is drawn differently in {gds} and in the top")
            sys.exit(1)
        mine.clear()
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
