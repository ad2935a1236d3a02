#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist, against the specification's 35%."""

import argparse
import collections
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(text):
    flavors = collections.Counter()
    for name, flavor in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            flavors[flavor] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="NETLIST, or NETLIST*COPIES for a level placed several times")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    failed = False
    overall = collections.Counter()
    for argument in args.netlists:
        name, _, copies = argument.partition("*")
        netlist = Path(name)
        if not netlist.is_file():
            print(f"{netlist}: missing: FAIL")
            failed = True
            continue
        flavors = count(netlist.read_text())
        total = sum(flavors.values())
        if not total:
            print(f"{netlist}: no standard cells: FAIL")
            failed = True
            continue
        share = 100.0 * flavors["SL"] / total
        verdict = "pass" if share <= args.max_percent else "FAIL"
        failed |= verdict != "pass"
        print(f"{netlist}: {total} cells, LVT {flavors['L']}, RVT {flavors['R']}, SLVT {flavors['SL']} "
              f"({share:.1f}%, at most {args.max_percent:g}%): {verdict}")
        for flavor, cells in flavors.items():
            overall[flavor] += cells * int(copies or 1)

    if len(args.netlists) > 1 and sum(overall.values()):
        total = sum(overall.values())
        share = 100.0 * overall["SL"] / total
        verdict = "pass" if share <= args.max_percent else "FAIL"
        failed |= verdict != "pass"
        print(f"overall: {total} cells, SLVT {overall['SL']} ({share:.1f}%, at most {args.max_percent:g}%): {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
