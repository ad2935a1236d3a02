#!/usr/bin/env python3
"""Depth of the top's clk tree in each revision, from the routed netlists.

tree_depth.py NAME=NETLIST [NAME=NETLIST ...]

Walks from the clk port through buffers, inverters and clock gates, and
counts the cells to every sink: each partition's clock pin and each
register's clock pin. The floorplan document (Clock tree) states the tree's
depth in both revisions; the check passes only if every netlist has a tree,
every partition pin lies at one depth, and the revisions' depth tables are
equal.
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK = "clk"
PARTITIONS = ("bf_slice", "bf_stitch")
# cells the walk crosses, with the pin it enters by and the pin it leaves by
CROSS = (
    (re.compile(r"^(BUF|HB)\w*_ASAP7"), "A", "Y"),
    (re.compile(r"^(INV|CKINV)\w*_ASAP7"), "A", "Y"),
    (re.compile(r"^ICG\w*_ASAP7"), "CLK", "GCLK"),
)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text):
    """(cell, name, {pin: net}) of every instance of the netlist's first module."""
    body = text.split(");", 1)[1] if ");" in text else text
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        yield cell, name.strip(), {pin: net.strip() for pin, net in PIN.findall(pins)}


def depths(path):
    """{kind: [depth, ...]} of the clk tree's sinks in one netlist."""
    text = Path(path).read_text()
    loads = defaultdict(list)
    for cell, name, pins in instances(text):
        for pin, net in pins.items():
            loads[net].append((cell, name, pin, pins))
    found = defaultdict(list)
    front = [(CLOCK, 0)]
    seen = set()
    while front:
        net, depth = front.pop()
        if net in seen:
            raise ValueError(f"{path}: the clock reaches net {net} twice")
        seen.add(net)
        for cell, name, pin, pins in loads.get(net, ()):
            for pattern, entry, exit_pin in CROSS:
                if pattern.match(cell):
                    if pin == entry and exit_pin in pins:
                        front.append((pins[exit_pin], depth + 1))
                    break
            else:
                if cell in PARTITIONS:
                    if pin == "clk":
                        found["partition clock pins"].append(depth)
                elif pin == "CLK":
                    found["registers"].append(depth)
    return found


def table(found):
    return {kind: (len(values), min(values), max(values)) for kind, values in sorted(found.items())}


def main():
    if len(sys.argv) < 3:
        print("TREE DEPTH FAIL: give at least two NAME=NETLIST arguments")
        return 1
    tables = {}
    failed = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        if not Path(path).is_file():
            print(f"tree depth: {name}: no netlist {path}")
            failed.append(f"{name} has no netlist")
            continue
        try:
            found = depths(path)
        except ValueError as error:
            print(f"tree depth: {error}")
            failed.append(f"{name} has a clock loop")
            continue
        tables[name] = table(found)
        for kind, (count, low, high) in tables[name].items():
            print(f"tree depth: {name}: {kind}: {count} sinks, {low} to {high} cells from the clk pin")
        if "registers" not in found or "partition clock pins" not in found:
            failed.append(f"{name} has no clk tree to registers and partition pins")
        elif len(set(found["partition clock pins"])) != 1:
            failed.append(f"{name}'s partition pins lie at different depths")
    if len(set(map(str, tables.values()))) > 1:
        failed.append("the revisions' depth tables differ")
    if failed:
        print("TREE DEPTH FAIL: " + "; ".join(failed))
        return 1
    first = next(iter(tables.values()))
    count, low, high = first["registers"]
    print(f"TREE DEPTH PASS: the same depth in {len(tables)} netlists: "
          f"partition pins {first['partition clock pins'][1]} cells, registers {low} to {high} cells from the clk pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
