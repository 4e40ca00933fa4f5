# ===========================================================================
# handoff_gds.py : flat top GDS with its partitions checked
# ===========================================================================

import sys

import pya


def fail(reason):
    print(f"FAIL gds: {reason}")
    sys.exit(1)


# Shapes of each layer under a cell, counted through the hierarchy: each
# cell's own shapes times the number of its placements under the cell.
def flat_counts(layout, cell):
    placements = {cell.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for index, count in placements.items():
        for layer in layout.layer_indexes():
            shapes = layout.cell(index).shapes(layer).size()
            if shapes:
                info = layout.get_info(layer)
                key = (info.layer, info.datatype)
                counts[key] = counts.get(key, 0) + shapes * count
    return counts, placements


def differences(ours, theirs):
    keys = sorted(set(ours) | set(theirs))
    return [f"{key[0]}/{key[1]} {ours.get(key, 0)} against {theirs.get(key, 0)}"
            for key in keys if ours.get(key, 0) != theirs.get(key, 0)]


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
top_layout = pya.Layout()
top_layout.read(top_gds)
tops = top_layout.top_cells()
if len(tops) != 1 or tops[0].name != top_name:
    fail(f"{top_gds} has the top cells {[cell.name for cell in tops]}, not {top_name} alone")
top = tops[0]

partition_layout = pya.Layout()
partition_layout.read(partition_gds)
partition_tops = partition_layout.top_cells()
if len(partition_tops) != 1 or partition_tops[0].name != partition_name:
    fail(f"{partition_gds} has the top cells {[cell.name for cell in partition_tops]}")

# ---------------------------------------------------------------------------
# Partitions in the top
# ---------------------------------------------------------------------------
# The top must place the routed partition's own layout, not its abstract:
# every layer holds as many shapes under the top's partition cell as in the
# partition's GDS.
if not top_layout.has_cell(partition_name):
    fail(f"{top_gds} holds no cell {partition_name}")
top_counts, placements = flat_counts(top_layout, top)
placed = placements.get(top_layout.cell(partition_name).cell_index(), 0)
if placed != int(partition_count):
    fail(f"{top_gds} places {partition_name} {placed} times, the netlist {partition_count}")

inside, _ = flat_counts(top_layout, top_layout.cell(partition_name))
alone, _ = flat_counts(partition_layout, partition_tops[0])
if sum(inside.values()) == 0:
    fail(f"{partition_name} is empty in {top_gds}")
mismatch = differences(inside, alone)
if mismatch:
    fail(f"{partition_name} in {top_gds} differs from {partition_gds} on {len(mismatch)} layers: "
         + ", ".join(mismatch[:5]))
print(f"gds: {placed} placements of {partition_name}, {sum(alone.values())} shapes each, "
      f"{len(alone)} layers, as in {partition_gds}")

# ---------------------------------------------------------------------------
# Flat layout
# ---------------------------------------------------------------------------
# The kit's SRAM cells are empty, so they leave no trace in the flat layout.
top.flatten(-1, True)
top_layout.write(flat_gds)
print(f"gds: {flat_gds}, {sum(top_counts.values())} shapes on {len(top_counts)} layers, {top_name} flat")
