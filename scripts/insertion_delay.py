#!/usr/bin/env python3
# ===========================================================================
# insertion_delay.py : clock insertion delays of a timing view
# ===========================================================================
# Prints, for every clock pin of a Liberty timing view, the rising clock
# tree paths from the pin to its earliest and latest register
# (min_clock_tree_path and max_clock_tree_path) at an input transition of
# 0 ps, the first point of each table. Fails on a view without them, or on
# a table whose first transition is not 0.
#
#   insertion_delay.py VIEW.lib [PIN=MAX_PS ...]
#
# Each PIN=MAX_PS also checks that the latest register of that pin comes
# no later than MAX_PS; a miss fails.

import re
import sys


def tables(text):
    """Transition index of each lu_table_template, by name."""
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}', text):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', match.group(2))
        if index:
            found[match.group(1)] = [float(value) for value in index.group(1).split(',')]
    return found


def pin_blocks(text):
    """Name and body of each pin group, by brace counting."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == '{':
                depth += 1
            elif text[position] == '}':
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def main(argv):
    if len(argv) < 2:
        print("usage: insertion_delay.py VIEW.lib [PIN=MAX_PS ...]", file=sys.stderr)
        return 2
    with open(argv[1]) as handle:
        text = handle.read()
    templates = tables(text)
    bounds = {}
    for item in argv[2:]:
        pin, _, bound = item.partition('=')
        bounds[pin] = float(bound)
    pattern = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*'
                         r'cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"')
    figures = {}
    for pin, body in pin_blocks(text):
        for kind, template, values in pattern.findall(body):
            if template not in templates or templates[template][0] != 0.0:
                print(f"FAIL {pin}: table {template} does not start at a transition of 0")
                return 1
            figures.setdefault(pin, {})[kind] = float(values.split(',')[0])
    if not figures:
        print(f"FAIL {argv[1]}: no clock tree path")
        return 1
    status = 0
    for pin in sorted(figures):
        entry = figures[pin]
        if set(entry) != {'min', 'max'}:
            print(f"FAIL {pin}: only {', '.join(sorted(entry))} clock tree path")
            status = 1
            continue
        line = f"{pin}: {entry['min']:.1f} to {entry['max']:.1f} ps"
        if pin in bounds:
            verdict = "PASS" if entry['max'] <= bounds[pin] else "FAIL"
            status |= verdict == "FAIL"
            line = f"{verdict} {line}, latest register against at most {bounds[pin]:.1f} ps"
        print(line)
    missing = set(bounds) - set(figures)
    for pin in sorted(missing):
        print(f"FAIL {pin}: no clock tree path in the view")
        status = 1
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv))
