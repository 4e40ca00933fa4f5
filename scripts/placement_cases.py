#!/usr/bin/env python3
# ===========================================================================
# placement_cases.py : small start and moved placements for placement_kept
# ===========================================================================
# placement_cases.py FOLDER writes start.def and moved.def there. The moved
# placement shifts two of twenty cells by one site and one filler, so it
# keeps 90% of its cells and must fail a bound of 95%.

import os
import sys

SITE = 54
MOVED = {"u_a3", "u_a11"}


def components(moved):
    rows = []
    for index in range(20):
        name = f"u_a{index}"
        master = "AND2x2_ASAP7_75t_L" if index % 3 == 0 else "INVx1_ASAP7_75t_R"
        x = 1000 + 216 * index + (SITE if moved and name in MOVED else 0)
        y = 270 * (index % 4)
        orient = "N" if index % 2 == 0 else "FS"
        rows.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    filler_x = 6100 if moved else 6000
    rows.append("    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;")
    rows.append(f"    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( {filler_x} 270 ) FS ;")
    return rows


def write(path, moved):
    rows = components(moved)
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN placement_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write("DIEAREA ( 0 0 ) ( 8000 2000 ) ;\n")
        out.write(f"COMPONENTS {len(rows)} ;\n")
        out.write("\n".join(rows) + "\nEND COMPONENTS\nEND DESIGN\n")


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "start.def"), False)
write(os.path.join(folder, "moved.def"), True)
