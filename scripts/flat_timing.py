#!/usr/bin/env python3
"""Setup and hold WNS of the flat top, every mode at the slow and fast corners, from the timer's runs."""

import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "FF")


def read_run(path):
    """{setup, hold: (slack in ps or None, endpoint)}, copies; raises ValueError on an unread line."""
    result = {}
    copies = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] in ("setup", "hold") and len(fields) == 3:
                slack = None if fields[1] == "none" else float(fields[1])
                if slack is not None and not math.isfinite(slack):
                    raise ValueError
                result[fields[0]] = (slack, fields[2])
            elif fields[0] == "copies" and len(fields) == 2:
                copies = fields[1].split()
            elif fields[0] == "cells" and len(fields) == 2:
                int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: unread line '{line}'") from None
    if set(result) != {"setup", "hold"}:
        raise ValueError(f"{path}: no setup or hold line")
    return result, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder of the runs, one MODE/CORNER a run")
    args = parser.parse_args()

    inputs = args.out / "inputs"
    if not inputs.is_file():
        print(f"FLAT FAIL: no inputs record in {args.out}")
        return 1
    dry = inputs.read_text().splitlines()[0] != "dry 0"

    # A run that is missing or unread fails even in a dry run, because only
    # the slack figures of a dry run are stand-ins.
    faults = []
    failures = []
    worst = {"setup": None, "hold": None}
    print(f"{'mode':8} {'corner':6} {'setup WNS ps':>13} {'hold WNS ps':>12}")
    for mode in MODES:
        for corner in CORNERS:
            slack_file = args.out / mode / corner / "slack.txt"
            if not slack_file.is_file():
                faults.append(f"{mode} {corner} did not run")
                print(f"{mode:8} {corner:6} {'no run':>13} {'no run':>12}")
                continue
            try:
                result, copies = read_run(slack_file)
            except ValueError as error:
                faults.append(str(error))
                continue
            if len(copies) != 5:
                faults.append(f"{mode} {corner}: {len(copies)} partition copies linked, not 5")
            cells = []
            for check in ("setup", "hold"):
                slack, endpoint = result[check]
                if slack is None:
                    faults.append(f"{mode} {corner}: no {check} path")
                    cells.append("none")
                    continue
                cells.append(f"{slack:.1f}")
                if worst[check] is None or slack < worst[check][0]:
                    worst[check] = (slack, mode, corner, endpoint)
                if slack < 0:
                    failures.append(f"{check} {mode} {corner} {slack:.1f} ps at {endpoint}")
            print(f"{mode:8} {corner:6} {cells[0]:>13} {cells[1]:>12}")

    if faults or None in worst.values():
        for failure in failures:
            print(f"flat: {failure}")
        print(f"FLAT FAIL: {'; '.join(faults)}")
        return 1
    figure = (f"setup WNS {worst['setup'][0]:.1f} ps ({worst['setup'][1]} {worst['setup'][2]}), "
              f"hold WNS {worst['hold'][0]:.1f} ps ({worst['hold'][1]} {worst['hold'][2]})")
    if dry:
        print(f"FLAT DRY RUN: {figure}; placed or synthesized netlists without parasitics, so the figure means nothing")
        return 3
    if failures:
        for failure in failures:
            print(f"flat: {failure}")
        print(f"FLAT FAIL: {figure}")
        return 1
    print(f"FLAT PASS: {figure}, every mode at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
