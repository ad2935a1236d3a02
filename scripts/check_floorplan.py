#!/usr/bin/env python3
"""Floorplan and scan checks of a level's DEF against the layout flow's settings.

    check_floorplan.py LEVEL DEF [--reference DEF]
    check_floorplan.py --flow flow --pnr build/pnr

LEVEL is bf_slice, bf_stitch, bf_top or bf_top_rev2. The second form checks
every level's latest placed or floorplan DEF under the run folder.
"""

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
PARTITIONS = ("bf_slice", "bf_stitch")
TOPS = ("bf_top", "bf_top_rev2")
UTILIZATION_LOW = 0.48
UTILIZATION_HIGH = 0.56
LONGEST_CHAIN = 2000
TOP_LAYER = {"bf_slice": 6, "bf_stitch": 6, "bf_top": 7, "bf_top_rev2": 7}
SUPPLY_TOP_LAYER = {"bf_slice": 6, "bf_stitch": 6, "bf_top": 9, "bf_top_rev2": 9}
FACING_ROOM = 4.0
PIN_TOLERANCE = 0.001

TOP_WEST = re.compile(r"^(clk|rst_n|ring_\w+|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
TOP_SIDES = [
    (re.compile(r"^ch_"), "east"),
    (re.compile(r"^vox_"), "north"),
    (re.compile(r"^sync_"), "south"),
    (TOP_WEST, "west"),
]
FILL_CELLS = ("FILLER", "DECAP")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Settings

def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def layer_number(name):
    match = re.match(r"^M(\d+)$", name)
    return int(match.group(1)) if match else 0


# LEF sizes and pin sides

def read_lef(path, masters):
    name = None
    pin = None
    use = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": []}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
        elif name and pin and words[0] == "USE":
            use = words[1].rstrip(";")
        elif name and pin and words[0] == "RECT" and use == "SIGNAL":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            masters[name]["pins"].append(((x0 + x1) / 2, (y0 + y1) / 2))
        elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def masters_for(pnr_dir):
    masters = {}
    lef_dir = PLATFORM / "lef"
    for flavor in ("R", "L", "SL"):
        read_lef(lef_dir / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef", masters)
    for macro in ("fakeram7_256x32", "fakeregfile_128x64"):
        read_lef(lef_dir / f"{macro}.lef", masters)
    for cell in PARTITIONS:
        view = Path(pnr_dir) / cell / "views" / f"{cell}.lef"
        if view.is_file():
            read_lef(view, masters)
    return masters


# DEF

class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(count), int(step) / self.units)
                     for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else 0.0,
                "y": int(place.group(3)) / self.units if place else 0.0,
                "orient": place.group(4) if place else "N",
            }
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = {
                "layer": layer.group(1) if layer else "",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "supply": "USE POWER" in entry or "USE GROUND" in entry,
            }
        self.nets = {}
        self.net_layers = set()
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (section.group(1).split(";\n") if section else []):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[match.group(1)] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1))) if section else set()
        self.components = {name.replace("\\", ""): value for name, value in self.components.items()}

    def side(self, x, y):
        x0, y0, x1, y1 = self.die
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)


# Checks

def check_height(results, level, layout, plan):
    height = float(plan["partition_height"])
    die_height = layout.die[3] - layout.die[1]
    results.check("partition height", abs(die_height - height) < PIN_TOLERANCE,
                  f"{die_height:.3f} um, shared height {height:.3f} um")


def check_utilization(results, layout, masters):
    x0 = min(x for x, _, _, _ in layout.rows)
    x1 = max(x + sites * step for x, _, sites, step in layout.rows)
    y0 = min(y for _, y, _, _ in layout.rows)
    y1 = max(y for _, y, _, _ in layout.rows) + row_height(layout)
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    spares = 0
    for instance, component in layout.components.items():
        name = component["master"]
        if name.startswith(FILL_CELLS) or name not in masters:
            continue
        width, height = masters[name]["size"]
        area += width * height
        spares += instance.startswith("spare_")
    # Rows are cut around the macros, so the core is the rows' outline.
    share = area / core if core else 0.0
    results.check("utilization", UTILIZATION_LOW <= share <= UTILIZATION_HIGH,
                  f"{100 * share:.1f}% of the core with {spares} spare cells (aim 52%, at most {100 * UTILIZATION_HIGH:.0f}%)")


def row_height(layout):
    ys = sorted({y for _, y, _, _ in layout.rows})
    return ys[1] - ys[0] if len(ys) > 1 else 0.27


def check_partition_pins(results, level, layout):
    wrong = []
    for name, pin in layout.pins.items():
        if pin["supply"] or pin["x"] is None:
            continue
        want = "north" if level == "bf_stitch" and name.startswith("vox_") else "south"
        if layout.side(pin["x"], pin["y"]) != want:
            wrong.append(name)
    results.check("pin sides", not wrong,
                  "all signal pins on their edge" if not wrong else f"{len(wrong)} off their edge, first {wrong[0]}")


def check_top_pins(results, layout):
    wrong = []
    unplaced = []
    for name, pin in layout.pins.items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        want = next((side for pattern, side in TOP_SIDES if pattern.match(name)), None)
        if want and layout.side(pin["x"], pin["y"]) != want:
            wrong.append(name)
    results.check("pin sides", not wrong and not unplaced,
                  f"{len(wrong)} off their edge, {len(unplaced)} unplaced" + (f", first {(wrong + unplaced)[0]}" if wrong or unplaced else ""))

    clk = layout.pins.get("clk")
    west = [pin["y"] for name, pin in layout.pins.items()
            if not pin["supply"] and pin["x"] is not None and layout.side(pin["x"], pin["y"]) == "west"]
    ok = clk is not None and clk["x"] is not None and clk["y"] <= min(west) + PIN_TOLERANCE
    results.check("clk at the southwest corner", ok,
                  f"clk at y = {clk['y']:.3f} um" if clk and clk["y"] is not None else "clk not placed")


def strip_x(plan, full_width):
    share = float(plan["east_strip_share"])
    step = 2 * float(plan["site_width"])
    return int((1.0 - share) * full_width / step + 1e-9) * step


def check_east_strip(results, level, layout, masters, plan, full_width):
    x_strip = strip_x(plan, full_width)
    partitions = []
    for name, component in layout.components.items():
        if component["master"] in PARTITIONS:
            width, height = masters[component["master"]]["size"]
            if component["x"] + width > x_strip + PIN_TOLERANCE:
                partitions.append(name)
    results.check("east strip free of partitions", not partitions,
                  f"strip from x = {x_strip:.3f} um" + (f", entered by {partitions[0]}" if partitions else ""))
    pins = [name for name, pin in layout.pins.items()
            if pin["x"] is not None and not pin["supply"] and pin["x"] > x_strip + PIN_TOLERANCE
            and not name.startswith("ch_")]
    results.check("east strip free of pins but ch_*", not pins,
                  f"{len(pins)} other pins in the strip" + (f", first {pins[0]}" if pins else ""))
    if level == "bf_top_rev2":
        width = layout.die[2] - layout.die[0]
        results.check("second revision width", abs(width - x_strip) < PIN_TOLERANCE,
                      f"{width:.3f} um against the strip's edge at {x_strip:.3f} um")


def check_kept_pins(results, layout, reference):
    moved = []
    for name, pin in reference.pins.items():
        if name.startswith("ch_") or pin["supply"] or pin["x"] is None:
            continue
        other = layout.pins.get(name)
        if other is None or other["x"] is None or abs(other["x"] - pin["x"]) > PIN_TOLERANCE \
                or abs(other["y"] - pin["y"]) > PIN_TOLERANCE:
            moved.append(name)
    results.check("west, north and south pins kept", not moved,
                  f"{len(moved)} moved against the first revision" + (f", first {moved[0]}" if moved else ""))


def pin_side_of(master, orient):
    width, _ = master["size"]
    if not master["pins"]:
        return None
    mean_x = sum(x for x, _ in master["pins"]) / len(master["pins"])
    west = mean_x < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_macros(results, layout, masters):
    macros = []
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master and component["master"].startswith(("fakeram", "fakeregfile")):
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, component, master, component["x"], component["y"], width, height))
    core_x0 = min(x for x, _, _, _ in layout.rows)
    core_x1 = max(x + sites * step for x, _, sites, step in layout.rows)
    blocked = []
    for name, component, master, x, y, width, height in macros:
        # A macro turned by a quarter has its pin edge to the north or south,
        # away from the logic beside it.
        if component["orient"] in ("E", "W", "FE", "FW"):
            blocked.append(f"{name} turned {component['orient']}")
            continue
        side = pin_side_of(master, component["orient"])
        if side == "east":
            room = (x + width, x + width + FACING_ROOM)
        else:
            room = (x - FACING_ROOM, x)
        if room[0] < core_x0 - PIN_TOLERANCE or room[1] > core_x1 + PIN_TOLERANCE:
            blocked.append(f"{name} faces the edge")
            continue
        for other, _, _, ox, oy, owidth, oheight in macros:
            if other != name and ox < room[1] and ox + owidth > room[0] and oy < y + height and oy + oheight > y:
                blocked.append(f"{name} faces {other}")
                break
    results.check("macro pins face the logic", macros and not blocked,
                  f"{len(macros)} macros" + (f", {blocked[0]}" if blocked else ""))


def check_top_partitions(results, layout):
    placed = [(name, component) for name, component in layout.components.items() if component["master"] in PARTITIONS]
    wrong = [name for name, component in placed if component["orient"] != "N" or component["status"] != "FIXED"]
    ok = len(placed) == 5 and not wrong
    results.check("partitions fixed, south pins to the spine", ok,
                  f"{len(placed)} partitions" + (f", {wrong[0]} turned or not fixed" if wrong else ""))


def scan_chains(layout):
    loads = {}
    driven = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y"):
                driven[inst] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    chains = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN" and re.match(r"^scan_in\[\d+\]$", pin):
                chains[pin] = follow(layout, net, loads, driven)
    return chains


def next_in_chain(layout, net, loads, driven):
    """First scan input or scan_out port behind a net, through repair buffers."""
    frontier = [net]
    seen = set()
    while frontier:
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    return None, pin
            for inst, pin in loads.get(current, []):
                if pin == "SI":
                    return inst, None
            for inst, pin in loads.get(current, []):
                master = layout.components.get(inst, {}).get("master", "")
                if PASS_THROUGH.match(master) and inst in driven:
                    following.append(driven[inst])
        frontier = following
    return None, None


def follow(layout, net, loads, driven):
    count = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        flop, end = next_in_chain(layout, net, loads, driven)
        if flop is None:
            return count, end
        count += 1
        net = driven.get(flop)
    return count, None


def check_chains(results, layout, expected):
    stitched = any(pin == "SI" for connections in layout.nets.values() for _, pin in connections)
    chains = scan_chains(layout) if stitched else {}
    ended = {name: value for name, value in chains.items() if value[1] is not None}
    longest = max((count for count, _ in chains.values()), default=0)
    ok = stitched and len(ended) == expected and 0 < longest <= LONGEST_CHAIN
    results.check("scan chains", ok,
                  f"{len(ended)} of {expected} chains reach scan_out, longest {longest} flops (at most {LONGEST_CHAIN})")


def check_layers(results, level, layout, settings, flow_dir):
    top = TOP_LAYER[level]
    low, high = settings["routing_layers"].split("-")
    eco = Path(flow_dir) / level_dir_name(level) / "eco.tcl"
    clock_high = layer_number(tcl_settings(eco)["clock_routing_layers"].split("-")[1]) if eco.is_file() else 0
    ok = layer_number(high) <= top and clock_high <= top
    results.check("routing layers in the flow", ok, f"signal {settings['routing_layers']}, clock up to M{clock_high}, limit M{top}")
    used = sorted(layout.net_layers, key=layer_number)
    pins = sorted({pin["layer"] for pin in layout.pins.values() if not pin["supply"] and pin["layer"]}, key=layer_number)
    supply = sorted(layout.supply_layers, key=layer_number)
    ok = all(layer_number(layer) <= top for layer in used + pins) \
        and all(layer_number(layer) <= SUPPLY_TOP_LAYER[level] for layer in supply)
    results.check("layers in the DEF", ok,
                  f"signal wires {' '.join(used) or 'none yet'}, pins {' '.join(pins)}, supply {' '.join(supply)}")


def level_dir_name(level):
    return "bf_top" if level in TOPS else level


def run(level, def_path, flow_dir, pnr_dir, reference_path, results):
    print(f"{level}: {def_path}")
    plan = tcl_settings(Path(flow_dir) / "lib" / "plan.tcl")
    settings = tcl_settings(Path(flow_dir) / level_dir_name(level) / "setup.tcl")
    masters = masters_for(pnr_dir)
    layout = Def(def_path)
    placed = any(component["status"] == "PLACED" for component in layout.components.values())

    if level in PARTITIONS:
        check_height(results, level, layout, plan)
        # Utilization is the placed design's: the tree and hold buffers that
        # come later are not the floorplan's, and a routed DEF reads about a
        # point higher.
        placed_def = Path(def_path).with_name("place.def")
        if Path(def_path).name in ("cts.def", "grt.def", "route.def") and placed_def.is_file():
            print(f"{level}: utilization from {placed_def}")
            check_utilization(results, Def(placed_def), masters)
        else:
            check_utilization(results, layout, masters)
        check_partition_pins(results, level, layout)
        check_macros(results, layout, masters)
    else:
        if level == "bf_top":
            full_width = layout.die[2] - layout.die[0]
        else:
            reference = Def(reference_path)
            full_width = reference.die[2] - reference.die[0]
            check_kept_pins(results, layout, reference)
        check_top_pins(results, layout)
        check_top_partitions(results, layout)
        check_east_strip(results, level, layout, masters, plan, full_width)
    if placed:
        chains = sum(int(count) for _, count, _ in re.findall(r"(\w+)\s+(\d+)\s+(\d+)", settings["scan_chains"]))
        check_chains(results, layout, chains)
    check_layers(results, level, layout, settings, flow_dir)


def latest_def(folder):
    for stage in ("route", "cts", "place", "floorplan"):
        path = Path(folder) / f"{stage}.def"
        if path.is_file():
            return path
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", nargs="?", choices=PARTITIONS + TOPS)
    parser.add_argument("def_file", nargs="?", type=Path)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pnr", default="build/pnr")
    parser.add_argument("--reference", type=Path, help="first revision's DEF, for bf_top_rev2")
    args = parser.parse_args()

    results = Results()
    if args.level:
        if args.def_file is None or not args.def_file.is_file():
            results.check("DEF", False, f"{args.def_file} not found")
        else:
            reference = args.reference or latest_def(Path(args.pnr) / "bf_top")
            if args.level == "bf_top_rev2" and (reference is None or not Path(reference).is_file()):
                results.check("reference DEF", False, "the first revision's DEF is needed")
            else:
                run(args.level, args.def_file, args.flow, args.pnr, reference, results)
    else:
        for level in PARTITIONS + TOPS:
            path = latest_def(Path(args.pnr) / level)
            if path is None:
                results.check(level, False, "no DEF under the run folder")
                continue
            run(level, path, args.flow, args.pnr, latest_def(Path(args.pnr) / "bf_top"), results)

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
