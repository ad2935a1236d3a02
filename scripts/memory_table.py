#!/usr/bin/env python3
"""Worst setup (SS, func) and hold (FF, any mode) of the paths into and out of the SRAM macros, for every level."""

import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")


def read_run(path):
    """(memory count, {(check, side): (slack ps or None, start, end)}); raises ValueError on an unread line."""
    count = None
    paths = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "memories" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] in ("setup", "hold") and fields[1] in ("in", "out") and len(fields) == 5:
                slack = None if fields[2] == "none" else float(fields[2])
                if slack is not None and not math.isfinite(slack):
                    raise ValueError
                paths[(fields[0], fields[1])] = (slack, fields[3], fields[4])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: unread line '{line}'") from None
    if count is None or len(paths) != 4:
        raise ValueError(f"{path}: incomplete")
    return count, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="+",
                        help="NAME=FOLDER=MEMORIES: a level's runs, one MODE/CORNER a run, and its macro count")
    args = parser.parse_args()

    faults = []
    rows = []
    for entry in args.level:
        try:
            name, folder, expected = entry.split("=")
            expected = int(expected)
        except ValueError:
            print(f"MEMORY PATHS FAIL: bad level argument '{entry}'")
            return 1
        worst = {}
        for mode in MODES:
            for corner in CORNERS:
                run = Path(folder) / mode / corner / "memory.txt"
                if not run.is_file():
                    faults.append(f"{name} {mode} {corner} did not run")
                    continue
                try:
                    count, paths = read_run(run)
                except ValueError as error:
                    faults.append(str(error))
                    continue
                if count != expected:
                    faults.append(f"{name} {mode} {corner}: {count} macros, not {expected}")
                for (check, side), (slack, start, end) in paths.items():
                    # The timer finds no clock at the macros in scan shift, so only the functional mode must have every path.
                    if slack is None:
                        if mode == "func":
                            faults.append(f"{name} {mode} {corner}: no {check} path {side}")
                        continue
                    # setup at the slow corner in the functional mode, hold at the fast corner in any mode
                    if check == "setup" and (mode, corner) != ("func", "SS"):
                        continue
                    if check == "hold" and corner != "FF":
                        continue
                    key = (check, side)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, mode, start, end)
        rows.append((name, worst))

    print(f"{'level':14} {'setup SS in':>12} {'setup SS out':>13} {'hold FF in':>11} {'hold FF out':>12}")
    for name, worst in rows:
        cells = []
        for key in (("setup", "in"), ("setup", "out"), ("hold", "in"), ("hold", "out")):
            if key not in worst:
                faults.append(f"{name}: no {key[0]} figure {key[1]}")
                cells.append("none")
            else:
                cells.append(f"{worst[key][0]:.1f}")
        print(f"{name:14} {cells[0]:>12} {cells[1]:>13} {cells[2]:>11} {cells[3]:>12}")
    for name, worst in rows:
        for (check, side), (slack, mode, start, end) in sorted(worst.items()):
            print(f"{name} {check} {side}: {slack:.1f} ps ({mode}) {start} -> {end}")
    if faults:
        print(f"MEMORY PATHS FAIL: {'; '.join(faults)}")
        return 1
    print("MEMORY PATHS DONE: estimates, since the macros' timing views are typical only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
