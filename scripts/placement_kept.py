#!/usr/bin/env python3
# ===========================================================================
# placement_kept.py : share of a layout's cells kept in place
# ===========================================================================
"""placement_kept.py START.def FINAL.def MIN_PCT

A cell of the start layout counts as kept when the final layout holds an
instance of the same name at the same location and orientation, whatever
its master (a resized cell keeps its place). Filler cells are left out of
both, since every layout removes and places them again. Taps and the SRAMs
count like any other cell.
"""

import re
import sys

FILLER = re.compile(r"^FILLER")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def placements(path):
    cells = {}
    with open(path) as text:
        inside = False
        entry = ""
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            name, master = fields[1], fields[2]
            if FILLER.match(master):
                continue
            match = PLACED.search(" ".join(fields))
            cells[name] = (match.group(2), match.group(3), match.group(4)) if match else None
    if not cells:
        sys.exit(f"FAIL placement kept: no components in {path}")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start = placements(sys.argv[1])
    final = placements(sys.argv[2])
    minimum = float(sys.argv[3])

    kept = 0
    moved = []
    removed = []
    for name, place in start.items():
        if name not in final:
            removed.append(name)
        elif place is not None and final[name] == place:
            kept += 1
        else:
            moved.append(name)
    added = len(set(final) - set(start))
    share = 100.0 * kept / len(start)

    print(f"start cells {len(start)}, kept {kept}, moved {len(moved)}, removed {len(removed)}, added {added}")
    for name in moved[:10]:
        print(f"  moved   {name}")
    for name in removed[:10]:
        print(f"  removed {name}")
    verdict = "PASS" if share >= minimum else "FAIL"
    print(f"{verdict} placement kept: {share:.2f}% of {len(start)} cells (at least {minimum}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
