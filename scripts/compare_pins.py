#!/usr/bin/env python3
"""Kept-edge pin comparison between the first and second revisions of bf_top.

Every signal pin of the first revision's routed DEF is looked up in the
second's. A west, north or south pin must keep its layer, shape and place.
A ch_* pin must keep its layer, shape and height, stand on the second
revision's east edge, and keep its place in the order up that edge. The
table of every pin goes to --table (RST). Exit 1 with a FAIL line for each
miss, or when either DEF can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

MOVING = re.compile(r"ch_")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class DefError(Exception):
    pass


def read_def(path):
    """Die box and signal pins {name: (direction, layer, shape, x, y)} in DEF units."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    count = 0
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        count += 1
        start = PIN_START.match(entry.splitlines()[0])
        if not start:
            raise DefError(f"{path}: unreadable pin entry: {entry.splitlines()[0]}")
        name = start.group(1)
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layers = LAYER.findall(entry)
        placed = PLACED.findall(entry)
        if not direction or len(layers) != 1 or len(placed) != 1:
            raise DefError(f"{path}: pin {name} has no direction, or not one shape and one place")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orient = placed[0]
        pins[name] = (direction.group(1), layer, (int(x0), int(y0), int(x1), int(y1), orient), int(x), int(y))

    if count != int(section.group(1)):
        raise DefError(f"{path}: PINS says {section.group(1)} pins, {count} read")
    return int(units.group(1)), tuple(int(v) for v in die.groups()), pins


def order_up_edge(pins, names):
    return sorted(names, key=lambda name: (pins[name][4], pins[name][3], name))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="first revision's routed DEF")
    parser.add_argument("second", help="second revision's routed DEF")
    parser.add_argument("--table", help="RST table of every pin")
    args = parser.parse_args()

    try:
        units, first_die, first = read_def(args.first)
        second_units, second_die, second = read_def(args.second)
    except DefError as error:
        print(f"FAIL {error}")
        return 1
    if units != second_units:
        print(f"FAIL DEF units differ: {units} and {second_units}")
        return 1
    if not first:
        print(f"FAIL {args.first}: no signal pins")
        return 1

    misses = []
    rows = []
    east = second_die[2]
    if first_die[1] != second_die[1] or first_die[3] != second_die[3] or first_die[0] != second_die[0]:
        misses.append("the outline's west, south or north edge moved")
    if east >= first_die[2]:
        misses.append("the second revision's east edge is not west of the first's")

    for name in sorted(set(second) - set(first)):
        misses.append(f"{name}: only in the second revision")

    for name in sorted(first):
        direction, layer, shape, x, y = first[name]
        if name not in second:
            misses.append(f"{name}: missing from the second revision")
            rows.append((name, direction, layer, x, y, None, None, "missing"))
            continue
        new_direction, new_layer, new_shape, new_x, new_y = second[name]
        moving = bool(MOVING.match(name))
        problems = []
        if new_direction != direction:
            problems.append(f"direction {direction} -> {new_direction}")
        if new_layer != layer:
            problems.append(f"layer {layer} -> {new_layer}")
        if new_shape != shape:
            problems.append("shape changed")
        if moving:
            if new_y != y:
                problems.append(f"height {y / units:.3f} -> {new_y / units:.3f} um")
            if x + shape[2] != first_die[2] or new_x + new_shape[2] != east:
                problems.append("not on the east edge")
            state = "moved with the edge" if not problems else "; ".join(problems)
        else:
            if (new_x, new_y) != (x, y):
                problems.append(f"moved to ({new_x / units:.3f}, {new_y / units:.3f})")
            state = "kept" if not problems else "; ".join(problems)
        misses.extend(f"{name}: {problem}" for problem in problems)
        rows.append((name, direction, layer, x, y, new_x, new_y, state))

    moving_names = [name for name in first if MOVING.match(name) and name in second]
    if order_up_edge(first, moving_names) != order_up_edge(second, moving_names):
        misses.append("the ch_* pins changed their order up the east edge")

    kept = sum(1 for row in rows if row[7] == "kept")
    moved = sum(1 for row in rows if row[7] == "moved with the edge")
    if args.table:
        lines = [
            "Kept-edge pin comparison",
            "========================",
            "",
            f"Generated by scripts/compare_pins.py from {args.first} and {args.second}.",
            f"East edge {first_die[2] / units:.3f} um in the first revision, {east / units:.3f} um in the second.",
            f"{len(rows)} signal pins: {kept} kept, {moved} moved with the east edge, {len(misses)} misses.",
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            "   * - pin",
            "     - direction",
            "     - layer",
            "     - first x, y (um)",
            "     - second x, y (um)",
            "     - state",
        ]
        for name, direction, layer, x, y, new_x, new_y, state in rows:
            second_place = "" if new_x is None else f"{new_x / units:.3f}, {new_y / units:.3f}"
            lines += [
                f"   * - ``{name}``",
                f"     - {direction.lower()}",
                f"     - {layer}",
                f"     - {x / units:.3f}, {y / units:.3f}",
                f"     - {second_place}",
                f"     - {state}",
            ]
        Path(args.table).write_text("\n".join(lines) + "\n")

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    print(f"PASS {len(rows)} signal pins: {kept} kept, {moved} ch_* pins moved with the east edge, order and heights kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
