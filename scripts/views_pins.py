#!/usr/bin/env python3
"""Table of a routed DEF's signal pins for chip integration.

    views_pins.py DEF TABLE --note TEXT

Each pin shape gives a row: name, direction, edge of the die (N, S, E or W),
layer, and the shape's lower left corner, width and height in um. Supply
pins are left out, since they are the grid's straps.
"""

import argparse
import re
import sys
from pathlib import Path

# DEF orientations as maps of a point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
COLUMNS = ["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not found:
        raise ValueError(f"no {name} section")
    return found[1]


def pin_rows(statement, die, units):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[0]
    fields = {"DIRECTION": None, "USE": "SIGNAL"}
    shapes, ports = [], []
    index = 1
    while index < len(tokens):
        word = tokens[index]
        if word in fields:
            fields[word] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            ports.append((shapes, None))
            shapes = []
            index += 1
        elif word == "LAYER":
            layer = tokens[index + 1]
            index = tokens.index("(", index)
            numbers = [tok for tok in tokens[index:index + 8] if tok not in "()"]
            shapes.append((layer, [int(value) for value in numbers]))
            index += 8
        elif word in ("POLYGON", "VIA"):
            raise ValueError(f"pin {name} has a {word} shape, which the table cannot give")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            ports.append((shapes, (x, y, orient)))
            shapes = []
            index += 6
        else:
            index += 1
    if fields["USE"] in ("POWER", "GROUND"):
        return []

    rows = []
    for port_shapes, place in ports:
        if not port_shapes:
            continue
        if place is None:
            raise ValueError(f"pin {name} has a shape without a placement")
        x0, y0, orient = place
        for layer, (ax, ay, bx, by) in port_shapes:
            corners = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
            left, right = sorted(x0 + cx for cx, _ in corners)
            bottom, top = sorted(y0 + cy for _, cy in corners)
            edges = [edge for edge, on in (("W", left == die[0]), ("S", bottom == die[1]),
                                           ("E", right == die[2]), ("N", top == die[3])) if on]
            if len(edges) != 1:
                raise ValueError(f"pin {name} on {layer} touches {len(edges)} edges of the die")
            rows.append([name, fields["DIRECTION"], edges[0], layer] + [
                f"{value / units:.3f}" for value in (left, bottom, right - left, top - bottom)])
    if not rows:
        raise ValueError(f"pin {name} has no placed shape")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    text = args.def_file.read_text()
    try:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
        points = [int(value) for value in re.search(r"^DIEAREA (.*?);", text, re.M)[1].replace("(", " ").replace(")", " ").split()]
        xs, ys = points[0::2], points[1::2]
        die = (min(xs), min(ys), max(xs), max(ys))
        statements = [part.strip() for part in section(text, "PINS").split(";") if part.strip()]
        rows = []
        for statement in statements:
            if not statement.startswith("- "):
                raise ValueError(f"unread line in PINS: {statement[:60]}")
            rows += pin_rows(statement[2:], die, units)
    except (TypeError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"views_pins: FAIL {args.def_file}: {error}")

    lines = [f"# {args.note}", "\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    args.table.write_text("\n".join(lines) + "\n")
    print(f"views_pins: {len({row[0] for row in rows})} signal pins, {len(rows)} shapes")


if __name__ == "__main__":
    main()
