#!/usr/bin/env python3
"""The flow's worst port paths of each top beside sign-off's extraction, and the hold buffers on the sync inputs."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = ("ch", "vox", "sync", "ring", "scan")
# ports whose relief and buffers the table counts
SYNC = re.compile(r"^sync_")


class ReadError(Exception):
    pass


def read_report(path):
    """{(group, direction, check): (slack, endpoint, startpoint)} and {input: (buffers, hold buffers)}."""
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    paths = {}
    inputs = {}
    section = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "group":
            section = "paths"
            continue
        if fields[0] == "input":
            section = "inputs"
            continue
        if section == "paths" and len(fields) == 7:
            group, direction, check, _, slack, end, start = fields
            if slack == "unconstrained":
                continue
            paths[(group, direction, check)] = (float(slack), end, start)
        elif section == "inputs" and len(fields) == 4:
            inputs[fields[0]] = (int(fields[1]), int(fields[2]))
        else:
            raise ReadError(f"{path}: cannot read '{line}'")
    if not paths or not inputs:
        raise ReadError(f"{path}: no port paths or no inputs")
    return paths, inputs


def rows(flow, slow, fast):
    table = []
    for group in GROUPS:
        for direction in ("in", "out"):
            for check, signoff in (("min", fast), ("max", slow)):
                key = (group, direction, check)
                if key not in flow and key not in signoff:
                    continue
                if key not in flow or key not in signoff:
                    raise ReadError(f"{group} {direction} {check}: in one report only")
                table.append((group, direction, check, flow[key], signoff[key]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", type=Path, default=Path("build/pnr"))
    parser.add_argument("--flow-report", default="route.ports.rpt", help="the flow's report in each top's folder")
    parser.add_argument("--signoff-dir", default="signoff-ports", help="folder of the one-corner reports")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps by which the flow may differ")
    parser.add_argument("tops", nargs="+")
    args = parser.parse_args()

    worst = 0.0
    try:
        for top in args.tops:
            folder = args.pnr / top
            flow, inputs = read_report(folder / args.flow_report)
            slow, _ = read_report(folder / args.signoff_dir / "ss.ports.rpt")
            fast, _ = read_report(folder / args.signoff_dir / "ff.ports.rpt")
            print(f"{top}: group direction check flow_ps signoff_ps difference_ps endpoint")
            for group, direction, check, mine, theirs in rows(flow, slow, fast):
                difference = mine[0] - theirs[0]
                # far from missing, a difference says nothing of the port budget
                if min(mine[0], theirs[0]) < 100:
                    worst = max(worst, abs(difference))
                corner = "FF hold" if check == "min" else "SS setup"
                print(f"{top}: {group} {direction} {corner} {mine[0]:.1f} {theirs[0]:.1f} {difference:+.1f} {theirs[1]}")
            sync = {name: counts for name, counts in inputs.items() if SYNC.match(name)}
            if not sync:
                raise ReadError(f"{top}: no sync_* input in {args.flow_report}")
            holds = [counts[1] for counts in sync.values()]
            print(f"{top}: hold buffers on {len(sync)} sync_* inputs: {min(holds)} to {max(holds)}, {sum(holds)} in all")
    except ReadError as error:
        print(f"PORT TABLE FAIL: {error}")
        return 1

    verdict = "within" if worst <= args.tolerance else "beyond"
    print(f"port paths: the flow and sign-off's extraction differ by at most {worst:.1f} ps under 100 ps of slack, "
          f"{verdict} {args.tolerance:.1f} ps")
    return 0 if worst <= args.tolerance else 1


if __name__ == "__main__":
    sys.exit(main())
