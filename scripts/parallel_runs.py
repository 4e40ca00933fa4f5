#!/usr/bin/env python3
# ===========================================================================
# parallel_runs.py : longest side-by-side wires of the top's strip buses
# ===========================================================================
#
#   parallel_runs.py ROUTED.def [ROWS]
#
# A bus is the nets traced from its start pins through buffers, inverters
# and the data pins of flops. Two wires run side by side where they lie on
# one layer on adjacent tracks of the DEF's own track grid, and a run is
# the length over which both are present.

import re
import sys
from bisect import bisect_left
from collections import defaultdict

# Bus, partition pins, top pins, SRAM pins, direction of the trace
BUSES = [
    ("receive reversal", {"dsk_data", "dsk_start", "dsk_valid"}, set(), set(), "forward"),
    ("receive reversal", set(), {"trc_data", "trc_start", "trc_valid"}, set(), "backward"),
    ("transmit payload", {"pay_data", "pay_valid", "pay_run"}, set(), set(), "backward"),
    ("transmit payload", set(), set(), {"rd_out"}, "forward"),
]
PARTITION_MASTER = "lane_quad"
PAYLOAD_SRAM_MASTER = "fakeram_256x128"
LONG_RUN_UM = 20

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"FAIL parallel runs: {message}")
    sys.exit(1)


def pin_base(pin):
    return re.sub(r"\\?\[.*$", "", pin)


def sections(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if match is None:
            fail(f"{path} has no {name} section")
        found[name] = match.group(1)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if units is None:
        fail(f"{path} has no UNITS line")
    tracks = re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M)
    if not tracks:
        fail(f"{path} has no TRACKS")
    return found, int(units.group(1)), tracks


# ---------------------------------------------------------------------------
# Track grid
# ---------------------------------------------------------------------------
# An X track is a vertical line, so it carries vertical wires.
def track_grid(tracks):
    grid = defaultdict(set)
    for axis, origin, count, step, layer in tracks:
        wire_axis = "V" if axis == "X" else "H"
        for index in range(int(count)):
            grid[(layer, wire_axis)].add(int(origin) + index * int(step))
    neighbours = {}
    for key, coords in grid.items():
        ordered = sorted(coords)
        neighbours[key] = {coord: ordered[index + 1] for index, coord in enumerate(ordered[:-1])}
    return neighbours


# ---------------------------------------------------------------------------
# Netlist and wires
# ---------------------------------------------------------------------------
def read_components(text):
    masters = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    return masters


def route_segments(tokens):
    segments = []
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            previous = None
            index += 2
            continue
        if token == "RECT":
            index += 7
            continue
        # A virtual point starts a new wire with no wire before it.
        if token == "VIRTUAL":
            x, y = tokens[index + 2], tokens[index + 3]
            previous = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            index += 5
            continue
        if token == "(" and layer is not None:
            x = tokens[index + 1]
            y = tokens[index + 2]
            end = tokens.index(")", index)
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) \
                if previous else (int(x), int(y))
            if previous is not None and point != previous:
                segments.append((layer, previous, point))
            previous = point
            index = end + 1
            continue
        if token == "+":
            layer = None
            previous = None
        index += 1
    return segments


def read_nets(text):
    connections = {}
    wires = {}
    for block in text.split(";\n"):
        tokens = block.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        pins = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        connections[name] = pins
        wires[name] = route_segments(tokens[index:])
    return connections, wires


# ---------------------------------------------------------------------------
# Bus membership
# ---------------------------------------------------------------------------
def data_pins(master):
    if BUFFER.match(master):
        return {"A"}, {"Y"}
    if FLOP.match(master):
        return {"D"}, {"Q", "QN"}
    return None, None


def bus_nets(connections, masters):
    pin_nets = defaultdict(list)
    for net, pins in connections.items():
        for inst, pin in pins:
            pin_nets[inst].append((pin, net))

    # Each net keeps the start pin that its trace began from.
    members = defaultdict(dict)
    for bus, partition_pins, top_pins, sram_pins, direction in BUSES:
        queue = []
        for net, pins in connections.items():
            for inst, pin in pins:
                master = masters.get(inst, "")
                base = pin_base(pin)
                if (master == PARTITION_MASTER and base in partition_pins) \
                        or (inst == "PIN" and base in top_pins) \
                        or (master == PAYLOAD_SRAM_MASTER and base in sram_pins):
                    queue.append((net, f"{inst}/{pin}".replace("\\", "")))
                    break
        while queue:
            net, origin = queue.pop()
            if net in members[bus]:
                continue
            members[bus][net] = origin
            for inst, pin in connections[net]:
                inputs, outputs = data_pins(masters.get(inst, ""))
                if inputs is None:
                    continue
                if direction == "forward" and pin in inputs:
                    queue.extend((other, origin) for other_pin, other in pin_nets[inst] if other_pin in outputs)
                if direction == "backward" and pin in outputs:
                    queue.extend((other, origin) for other_pin, other in pin_nets[inst] if other_pin in inputs)
    return members


# ---------------------------------------------------------------------------
# Side-by-side runs
# ---------------------------------------------------------------------------
# Each net's wires on one track are merged first, so that a run is not cut
# where a via joins two of its segments.
def track_intervals(wires):
    raw = defaultdict(list)
    for net, segments in wires.items():
        for layer, (x1, y1), (x2, y2) in segments:
            if y1 == y2:
                raw[(layer, "H", y1)].append((min(x1, x2), max(x1, x2), net))
            elif x1 == x2:
                raw[(layer, "V", x1)].append((min(y1, y2), max(y1, y2), net))
    tracks = {}
    for key, items in raw.items():
        by_net = defaultdict(list)
        for start, end, net in items:
            by_net[net].append((start, end))
        merged = []
        for net, spans in by_net.items():
            spans.sort()
            start, end = spans[0]
            for next_start, next_end in spans[1:]:
                if next_start <= end:
                    end = max(end, next_end)
                else:
                    merged.append((start, end, net))
                    start, end = next_start, next_end
            merged.append((start, end, net))
        merged.sort()
        tracks[key] = (merged, [item[0] for item in merged], max(item[1] - item[0] for item in merged))
    return tracks


def parallel_runs(tracks, neighbours, bus_members):
    inside = defaultdict(lambda: (0, None))
    outside = defaultdict(lambda: (0, None))
    for (layer, axis, coord), (items, _, _) in tracks.items():
        upper = neighbours.get((layer, axis), {}).get(coord)
        if upper is None or (layer, axis, upper) not in tracks:
            continue
        others, starts, longest = tracks[(layer, axis, upper)]
        for start, end, net in items:
            first = bisect_left(starts, start - longest)
            for other_start, other_end, other in others[first:bisect_left(starts, end)]:
                length = min(end, other_end) - max(start, other_start)
                if length <= 0 or other == net:
                    continue
                place = (max(start, other_start), coord) if axis == "H" else (coord, max(start, other_start))
                for bus, members in bus_members.items():
                    both = net in members and other in members
                    one = (net in members) != (other in members)
                    if not both and not one:
                        continue
                    table = inside if both else outside
                    pair = (bus, layer) + tuple(sorted((net, other), key=lambda name: name not in members))
                    if length > table[pair][0]:
                        table[pair] = (length, place)
    return inside, outside


# A bus net is named with the start pin of its trace.
def print_table(title, table, bus, members, rows, units):
    runs = sorted(((value, pair) for pair, value in table.items() if pair[0] == bus),
                  key=lambda item: -item[0][0])
    longer = sum(1 for (length, _), _ in runs if length >= LONG_RUN_UM * units)
    print(f"{bus}: {title} ({longer} pairs of {LONG_RUN_UM} um or more)")
    print(f"  {'length um':>9}  {'layer':<5}  {'at x, y um':<18}  nets")
    for (length, (x, y)), (_, layer, first, second) in runs[:rows]:
        names = [f"{net} ({members[net]})" if net in members else net for net in (first, second)]
        print(f"  {length / units:9.2f}  {layer:<5}  {x / units:8.2f}, {y / units:7.2f}  {'  '.join(names)}")
    if not runs:
        print("  none")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: parallel_runs.py ROUTED.def [ROWS]")
    rows = int(sys.argv[2]) if len(sys.argv) == 3 else 5

    found, units, track_lines = sections(sys.argv[1])
    masters = read_components(found["COMPONENTS"])
    connections, wires = read_nets(found["NETS"])
    if not any(wires.values()):
        fail(f"{sys.argv[1]} has no routed nets")

    members = bus_nets(connections, masters)
    for bus in dict.fromkeys(name for name, *_ in BUSES):
        if not members[bus]:
            fail(f"no net of the {bus} bus found in {sys.argv[1]}")

    tracks = track_intervals(wires)
    inside, outside = parallel_runs(tracks, track_grid(track_lines), members)

    for bus, nets in members.items():
        length = sum(abs(x2 - x1) + abs(y2 - y1) for net in nets for _, (x1, y1), (x2, y2) in wires[net])
        print(f"{bus}: {len(nets)} nets, {length / units / 1000:.1f} mm of wire")
        print_table("longest runs of two of its nets on adjacent tracks", inside, bus, nets, rows, units)
        print_table("longest runs against another net", outside, bus, nets, rows, units)
        print()


if __name__ == "__main__":
    main()
