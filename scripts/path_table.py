#!/usr/bin/env python3
"""Worst setup path of each unit, from a report written by flow/stages/paths.tcl."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(?P<fanout>\d+)?\s+(?P<delay>-?[\d.]+)\s+(?P<time>-?[\d.]+)\s+[v^]\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def unit_of(name):
    parts = re.split(r"[./]", name)
    if not parts[0].startswith("u_"):
        return "ports"
    if re.match(r"u_channel\d", parts[0]) and len(parts) > 1 and parts[1].startswith("u_"):
        return f"u_channel*.{parts[1]}"
    if re.match(r"u_slice\d|u_stitch", parts[0]):
        return parts[0] + " (pin)"
    return re.sub(r"\d+$", "*", parts[0])


def parse(path):
    text = path.read_text()
    if "No paths found." in text and "Startpoint" not in text:
        return []
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not slack:
            sys.exit(f"path_table: no slack for the path to {end}")
        arrival = block.split("data arrival time")[0]
        cells, wires, fanouts = [], [], []
        for line in arrival.splitlines():
            match = LINE.match(line)
            if not match or "clock" in line:
                continue
            pin = match["pin"].rsplit("/", 1)[-1]
            if match["fanout"]:
                cells.append(match["cell"])
                fanouts.append(int(match["fanout"]))
            elif pin not in ("CLK",):
                wires.append(float(match["delay"]))
        logic = [cell for cell in cells[1:] if not BUFFER.match(cell)]
        adders = sum(1 for cell in logic if re.match(r"(FA|HA|MAJ)", cell))
        paths.append(dict(start=start, end=end, slack=float(slack.group(1)), depth=len(logic),
                          buffers=len(cells) - 1 - len(logic), adders=adders,
                          wire=sum(wires), fanout=max(fanouts or [0])))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    args = parser.parse_args()
    print("level | unit | endpoints | worst ps | depth | buffers | FA/HA/MAJ | wire ps | fanout | start -> end")
    for report in args.reports:
        if not report.exists():
            sys.exit(f"path_table: {report} is missing")
        level = report.name.split(".")[0]
        units = {}
        for path in parse(report):
            unit = unit_of(path["end"]) if not path["end"].startswith(("u_slice", "u_stitch")) else unit_of(path["start"]) + " -> " + path["end"].split("/")[0]
            units.setdefault(unit, []).append(path)
        for unit, paths in sorted(units.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(paths, key=lambda p: p["slack"])
            print(f"{level} | {unit} | {len(paths)} | {worst['slack']:+.1f} | {worst['depth']} | {worst['buffers']} | "
                  f"{worst['adders']} | {worst['wire']:.1f} | {worst['fanout']} | {worst['start']} -> {worst['end']}")


if __name__ == "__main__":
    main()
