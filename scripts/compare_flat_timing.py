#!/usr/bin/env python3
# ===========================================================================
# compare_flat_timing.py : flat timing of two designs, path by path
# ===========================================================================
# Reads the flat timing reports that scripts/flat_timing.sh writes for two
# designs (MODE_CORNER.setup.rpt and .hold.rpt in each folder) and prints,
# for each report, the worst slack of both and the paths that changed: an
# endpoint listed in one report only, or listed in both with a slack that
# moved by more than the tolerance. Each report lists the worst paths of
# every path group, so a path that left the list is still met with more
# slack than the list's last one.
#
#   compare_flat_timing.py BEFORE_DIR AFTER_DIR [TOLERANCE_PS]
#
# A missing report, or one in which no path can be read, fails (exit 1).

import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")


def read_paths(path):
    """Paths of one report as (group, startpoint, endpoint, slack)."""
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not start:
            continue
        if not (end and group and slack):
            raise ValueError(f"{path}: a path from {start.group(1)} cannot be read")
        paths.append((group.group(1).strip(), start.group(1), end.group(1), float(slack.group(1))))
    if not paths:
        raise ValueError(f"{path}: no path read")
    return paths


def by_endpoint(paths):
    worst = {}
    for group, start, end, slack in paths:
        key = (group, end)
        if key not in worst or slack < worst[key][1]:
            worst[key] = (start, slack)
    return worst


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__ or "usage: compare_flat_timing.py BEFORE_DIR AFTER_DIR [TOLERANCE_PS]")
        return 2
    before_dir, after_dir = sys.argv[1], sys.argv[2]
    tolerance = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    try:
        reports = []
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    name = f"{mode}_{corner}.{check}.rpt"
                    reports.append((mode, corner, check,
                                    read_paths(os.path.join(before_dir, name)),
                                    read_paths(os.path.join(after_dir, name))))
    except ValueError as error:
        print(f"FAIL flat timing comparison: {error}")
        return 1

    changed_total = 0
    print(f"flat timing comparison: {before_dir} -> {after_dir} (tolerance {tolerance:.1f} ps)")
    for mode, corner, check, before, after in reports:
        worst_before = min(p[3] for p in before)
        worst_after = min(p[3] for p in after)
        print(f"{mode} {corner} {check}: worst {worst_before:.1f} -> {worst_after:.1f} ps")
        old, new = by_endpoint(before), by_endpoint(after)
        for key in sorted(set(old) | set(new)):
            group, end = key
            if key in old and key in new:
                delta = new[key][1] - old[key][1]
                if abs(delta) > tolerance:
                    changed_total += 1
                    print(f"  changed {group}: {end} {old[key][1]:.1f} -> {new[key][1]:.1f} ps")
            elif key in new:
                changed_total += 1
                print(f"  new     {group}: {end} from {new[key][0]} {new[key][1]:.1f} ps")
            else:
                changed_total += 1
                print(f"  gone    {group}: {end} from {old[key][0]} {old[key][1]:.1f} ps")
    print(f"COMPARED {len(reports)} reports: {changed_total} listed paths changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
