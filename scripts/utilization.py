#!/usr/bin/env python3
"""Utilization of each partition and of the top's spine and east column, from the placed DEFs."""

import argparse
import os
import re
import sys
from pathlib import Path

LIMIT = 0.52
LIMIT_RESHAPED = 0.56
TOLERANCE = 0.01
PHYSICAL = ("FILLER", "DECAP")
PARTITIONS = ("bf_slice", "bf_stitch")
STAGES = ("route", "grt", "cts", "place")


class ReadError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise ReadError(f"{path}: missing")
        for kind, name, width, height in re.findall(
                r"^(MACRO|SITE)\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.M | re.S):
            sizes[name if kind == "MACRO" else f"site {name}"] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    site_height = None
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        if f"site {site}" not in sizes:
            raise ReadError(f"{path}: no LEF size of site {site}")
        site_height = sizes[f"site {site}"][1]
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    if not rows:
        raise ReadError(f"{path}: no rows")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no components")
    cells = []
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M | re.S):
        if master not in sizes:
            raise ReadError(f"{path}: no LEF size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master in PARTITIONS or master.startswith("fake"):
            macros.append((master, box))
        elif not master.startswith(PHYSICAL):
            cells.append((master, box))
    placed = len(cells)
    total = len(re.findall(r"^\s*- \S+ \S+", section.group(1), re.M))
    return rows, site_height, cells, macros, total - placed - len(macros)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def capacity(rows, site_height, macros, region):
    area = 0.0
    for x, y, length in rows:
        row = (x, y, x + length, y + site_height)
        free = overlap(row, region)
        for _, box in macros:
            free -= overlap((max(row[0], region[0]), max(row[1], region[1]),
                             min(row[2], region[2]), min(row[3], region[3])), box)
        area += max(free, 0.0)
    return area


def used(cells, region):
    return sum(overlap(box, region) for _, box in cells)


def netlist_area(path, sizes):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", path.read_text(), re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no components")
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section.group(1), re.M):
        if master not in sizes:
            raise ReadError(f"{path}: no LEF size of {master}")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def spare_area(folder, sizes):
    """Area and count of the spare cells in a partition's latest placed DEF, which its floorplan has not yet."""
    path, stage = latest_def(folder)
    if path is None:
        return 0.0, 0, None
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", path.read_text(), re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no components")
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*- spare_\S+ (\S+)", section.group(1), re.M):
        if master not in sizes:
            raise ReadError(f"{path}: no LEF size of {master}")
        width, height = sizes[master]
        area += width * height
        count += 1
    return area, count, stage


def read_plan(path):
    values = {}
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M):
        values[name] = value
    try:
        return float(values["channel_width"]), float(values["ingress_width"])
    except (KeyError, ValueError):
        raise ReadError(f"{path}: no channel_width or ingress_width") from None


def kept_widths(path):
    """Partition widths that the plan keeps from the release whose netlists sized them at 52%."""
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    match = re.search(r"^\s*set\s+partition_widths\s+\{([^}]*)\}", path.read_text(), re.M)
    if not match:
        return {}
    words = match.group(1).split()
    if len(words) % 2:
        raise ReadError(f"{path}: partition_widths is not a list of names and widths")
    try:
        return {name: float(width) for name, width in zip(words[::2], words[1::2])}
    except ValueError:
        raise ReadError(f"{path}: partition_widths holds a width that is not a number") from None


def die_width(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no DIEAREA")
    return (int(die.group(2)) - int(die.group(1))) / int(units.group(1))


def die_east(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text, re.M)
    if not units or not die:
        raise ReadError(f"{path}: no DIEAREA")
    return int(die.group(1)) / int(units.group(1))


def latest_def(folder):
    for stage in STAGES:
        path = folder / f"{stage}.def"
        if path.is_file():
            return path, stage
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", type=Path, default=Path("build/pnr"))
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--reshaped", action="append", default=[], help="a partition allowed up to 56%%")
    parser.add_argument("--top", default="bf_top", help="folder of the top under --pnr")
    parser.add_argument("--plan", type=Path,
                        help="the floorplan sizes (flow/lib/plan.tcl); with it the ingress room is checked too")
    parser.add_argument("--outlines", type=Path, default=Path("flow/lib/plan.tcl"),
                        help="the plan whose partition_widths name the kept partition outlines")
    args = parser.parse_args()

    lefs = [args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [args.platform / "lef" / f"{macro}.lef" for macro in ("fakeram7_256x32", "fakeregfile_128x64")]
    failures = []
    dry = []
    try:
        sizes = read_lef_sizes(lefs)
        kept = kept_widths(args.outlines)
        # A partition starts at 52%: judge its floorplan, where the netlist is
        # the synthesized one with its scan flops, before the tree and repair.
        for cell in PARTITIONS:
            path, stage = args.pnr / cell / "floorplan.def", "floorplan"
            if not path.is_file():
                path = None
            if path is None:
                failures.append(f"{cell} has no placed DEF")
                continue
            rows, site_height, cells, macros, _ = read_def(path, sizes)
            core = (min(r[0] for r in rows), min(r[1] for r in rows),
                    max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + site_height)
            # Counted as the sign-off placement check does (cells, taps and
            # macros over the core), with the cells not yet placed included.
            # Spares come in at placement and count too.
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            spares, spare_count, spare_stage = spare_area(args.pnr / cell, sizes)
            share = (netlist_area(path, sizes) + spares) / core_area
            limit = LIMIT_RESHAPED if cell in args.reshaped else LIMIT
            outline = ""
            # An outline kept from an earlier release must still be the one
            # laid out, and its netlist must still start it at 52%.
            width = die_width(path)
            if cell in kept:
                if abs(width - kept[cell]) > 0.001:
                    failures.append(f"{cell} outline {width:.3f} um wide, not the kept {kept[cell]:.3f} um")
                    continue
                outline = f", outline kept at {width:.3f} um"
            with_spares = f" with {spare_count} spares of {spare_stage}" if spare_stage else ", not placed yet, so no spares"
            print(f"utilization: {cell} {100 * share:.1f}% at {stage}{with_spares} "
                  f"({len(cells)} cells{outline}, limit {100 * limit:.0f}%"
                  f"{'' if cell in args.reshaped else f' and {100 * TOLERANCE:.0f} point for row and site snapping'})")
            # The outline snaps to rows and sites, so a start within a point
            # of the aim is taken as on it; a reshaped partition may go up
            # to its limit.
            if cell in args.reshaped:
                over = share > limit
            else:
                over = share > limit + TOLERANCE
            if over or (cell not in args.reshaped and share < LIMIT - TOLERANCE):
                failures.append(f"{cell} {100 * share:.1f}%")

        top_folder = args.pnr / args.top
        path, stage = latest_def(top_folder)
        if path is None:
            path, stage = top_folder / "floorplan.def", "floorplan"
            if not path.is_file():
                raise ReadError(f"{top_folder}: no DEF")
            dry.append(f"{args.top} is not placed, only its floorplan")
        sizes.update(read_lef_sizes([args.pnr / cell / "views" / f"{cell}.lef" for cell in PARTITIONS]))
        rows, site_height, cells, macros, _ = read_def(path, sizes)
        blocks = [box for master, box in macros if master in PARTITIONS]
        if not blocks:
            raise ReadError(f"{path}: no partition placed")
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + site_height)
        spine_top = min(box[1] for box in blocks)
        partitions_east = max(box[2] for box in blocks)
        regions = {
            "spine": (core[0], core[1], core[2], spine_top),
            "east column": (partitions_east, spine_top, core[2], core[3]),
        }
        for name, region in regions.items():
            room = capacity(rows, site_height, macros, region)
            if room <= 0:
                failures.append(f"{args.top} {name} has no rows")
                continue
            share = used(cells, region) / room
            print(f"utilization: {args.top} {name} {100 * share:.1f}% at {stage} of {room:.0f} um2 "
                  f"(x {region[0]:.2f} to {region[2]:.2f}, y {region[1]:.2f} to {region[3]:.2f} um, limit {100 * LIMIT:.0f}%)")
            if share > LIMIT:
                failures.append(f"{args.top} {name} {100 * share:.1f}%")

        # The ingress needs its width between the last slice's channel and
        # the die's east edge, which the second revision moves west.
        if args.plan:
            channel_width, ingress_width = read_plan(args.plan)
            ingress_west = partitions_east + channel_width
            east = die_east(path)
            ingress_room = east - ingress_west
            print(f"utilization: {args.top} ingress room {ingress_room:.2f} um east of the last slice's channel "
                  f"(x {ingress_west:.2f} to {east:.2f} um, at least {ingress_width:.2f} um)")
            if ingress_room < ingress_width:
                failures.append(f"{args.top} ingress room {ingress_room:.2f} um")
    except (ReadError, OSError, ValueError, AttributeError) as error:
        print(f"UTILIZATION FAIL: {', '.join(failures + [str(error)])}")
        return 1

    if failures:
        print(f"UTILIZATION FAIL: {', '.join(failures)}")
        return 1
    if dry:
        print(f"UTILIZATION DRY RUN: {', '.join(dry)}, so its regions hold no cells yet")
        return 3
    ingress = f", ingress room {ingress_room:.2f} um" if args.plan else ""
    print(f"UTILIZATION PASS: every partition and the top's spine and east column within their limits{ingress}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
