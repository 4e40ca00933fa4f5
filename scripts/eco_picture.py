#!/usr/bin/env python3
# ===========================================================================
# eco_picture.py : the ECO partition, with its changed cells marked
# ===========================================================================
"""eco_picture.py CLOSED.def ECO.def IMAGE.png [WIDTH_PX]

Draws the ECO layout's cells at their places, each coloured by what the
ECO did to it against the closed layout: kept (same name, place,
orientation and master), resized (same name and place, another master),
added (a name that the closed layout lacks). Cells that the ECO removed
are drawn at their closed places. SRAMs are dark grey, fillers are left
out. Cell sizes come from the kit's LEF files under
$FLOW_HOME/platforms/asap7/lef, read and not copied. A pixel takes the
colour of the class that covers most of it, changed cells first, so that
one added cell stays visible in a pixel of kept cells; a pixel that cells
cover less than a fifth of stays white. Prints the count of each class;
a DEF without components, or a cell of unknown size, fails.
"""

import glob
import os
import re
import struct
import sys
import zlib

COLOURS = {
    "kept": (190, 190, 190),
    "sram": (90, 90, 90),
    "resized": (245, 150, 0),
    "added": (220, 20, 40),
    "removed": (30, 90, 220),
}
# Later classes win a pixel that they cover at all
PRIORITY = ["kept", "sram", "resized", "removed", "added"]
ENTRY = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(message):
    print(f"FAIL eco picture: {message}")
    sys.exit(1)


def lef_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    if not sizes:
        fail(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    units, die, cells = None, None, {}
    inside, entry = False, ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                match = ENTRY.match(entry)
                entry = ""
                if match:
                    name, master, _, x, y, orient = match.groups()
                    if not master.startswith("FILLER"):
                        cells[name] = (master, int(x), int(y), orient)
    if not units or not die or not cells:
        fail(f"{path}: no units, die area or placed components")
    return units, die, cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        return 2
    closed_def, eco_def, image = sys.argv[1:4]
    width_px = int(sys.argv[4]) if len(sys.argv) == 5 else 1600
    sizes = lef_sizes()
    units, die, closed = read_def(closed_def)
    eco_units, eco_die, eco = read_def(eco_def)
    if (units, die) != (eco_units, eco_die):
        fail("the two layouts differ in units or die area")

    placed = []
    counts = dict.fromkeys(PRIORITY, 0)
    for name, (master, x, y, orient) in eco.items():
        if master.startswith("fakeregfile") or master.startswith("fakeram"):
            kind = "sram"
        elif name not in closed:
            kind = "added"
        elif closed[name][1:] != (x, y, orient):
            kind = "moved"
        elif closed[name][0] != master:
            kind = "resized"
        else:
            kind = "kept"
        if kind == "moved":
            fail(f"{name} moved, which this picture has no colour for")
        placed.append((kind, master, x, y, orient))
    for name, (master, x, y, orient) in closed.items():
        if name not in eco:
            placed.append(("removed", master, x, y, orient))
    for kind, *_ in placed:
        counts[kind] += 1

    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    scale = width_px / die_w
    height_px = int(die_h * scale + 0.999)
    cover = {kind: {} for kind in PRIORITY}
    for kind, master, x, y, orient in placed:
        if master not in sizes:
            fail(f"no size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = ((x - die[0]) / units) * scale
        y0 = ((y - die[1]) / units) * scale
        x1, y1 = x0 + w * scale, y0 + h * scale
        for px in range(int(x0), min(int(x1) + 1, width_px)):
            dx = min(x1, px + 1) - max(x0, px)
            if dx <= 0:
                continue
            for py in range(int(y0), min(int(y1) + 1, height_px)):
                dy = min(y1, py + 1) - max(y0, py)
                if dy > 0:
                    key = (px, py)
                    cover[kind][key] = cover[kind].get(key, 0.0) + dx * dy

    rows = [[255] * (3 * width_px) for _ in range(height_px)]
    total = {}
    for kind in PRIORITY:
        for key, area in cover[kind].items():
            total[key] = total.get(key, 0.0) + area
    for kind in PRIORITY:
        for (px, py), area in cover[kind].items():
            if kind in ("kept", "sram") and total[(px, py)] < 0.2:
                continue
            if kind == "kept" and cover["sram"].get((px, py), 0.0) > area:
                continue
            row = rows[height_px - 1 - py]
            row[3 * px:3 * px + 3] = COLOURS[kind]
    # Die outline
    for px in range(width_px):
        rows[0][3 * px:3 * px + 3] = (0, 0, 0)
        rows[-1][3 * px:3 * px + 3] = (0, 0, 0)
    for row in rows:
        row[0:3] = (0, 0, 0)
        row[-3:] = (0, 0, 0)
    write_png(image, width_px, height_px, rows)
    print("eco picture: " + ", ".join(f"{kind} {counts[kind]}" for kind in PRIORITY)
          + f"; {width_px} x {height_px} px, {scale:.2f} px a micron -> {image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
