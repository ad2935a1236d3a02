#!/usr/bin/env python3
"""Standard-cell area of each level by unit and cell class, two releases side by side."""

import argparse
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

LEF_DIR = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACROS = ("fakeram7_256x32", "fakeregfile_128x64", "bf_slice", "bf_stitch")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
RTL_FOLDERS = ("common", "slice", "stitch", "top")
TOLERANCE = 0.1

# level: design, synthesized netlist, own rows for nested blocks
# The slice keeps its square roots in the rows of their delay units. The
# second revision of the top is laid out from the placed netlist of the
# first, so both read the synthesized netlist of bf_top.
LEVELS = {
    "bf_slice": ("bf_slice", "synth/bf_slice/synth.v", False),
    "bf_stitch": ("bf_stitch", "synth/bf_stitch/synth.v", True),
    "bf_top": ("bf_top", "synth/bf_top/synth.v", True),
    "bf_top_rev2": ("bf_top", "synth/bf_top/synth.v", True),
}
STAGES = ("synthesized", "floorplan", "routed")
CONTAINERS = ("bf_slice_channel",)
OWN_ROWS = re.compile(r"bf_cordic_\w+|bf_isqrt\w*|bf_prefix_adder|bf_square_rows")

REGISTER = re.compile(r"DFF|SDF|DHL|DLL")
CLOCK_GATE = re.compile(r"ICG")
TIE = re.compile(r"TIE(HI|LO)")
BUFFER = re.compile(r"BUF|INV")
CLOCK_BUFFER = re.compile(r"BUF|INV|CKINV|HB")
ADDER = re.compile(r"FA|HA|MAJ")
XOR = re.compile(r"XOR|XNOR")
ANONYMOUS = re.compile(r"_\d+_")

# Cells that layout adds, by name. A name that fits none of these stops the
# script, so that a new kind of cell is looked at before it is counted.
LAYOUT_NAMES = [
    ("hold_buffer", re.compile(r"hold\d+")),
    ("repair_buffer", re.compile(r"(rebuffer|load_slew|max_length)\d+")),
    ("port_buffer", re.compile(r"(input|output)\d+|port_buf_\d+")),
    ("clock_tree", re.compile(r"clk\w*")),
    ("logic", re.compile(r"remap\d+")),
]

UNIT_CLASSES = ("register", "logic_other", "logic_adder", "logic_xor")
LAYOUT_CLASSES = {
    "synth_buffer": "buffers and inverters from synthesis",
    "hold_buffer": "hold buffers",
    "repair_buffer": "repair buffers",
    "port_buffer": "port buffers",
    "clock_tree": "clock tree and clock gates",
    "spare": "spare cells",
    "tie": "tie cells",
}
TOP_LEVEL = "(top level)"
OUTPUT_PORTS = "(output ports)"
NO_ENDPOINT = "(no endpoint)"
SPARES = "(spare cells)"


class AreaError(Exception):
    pass


def family(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


# cell library

def read_lefs(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            raise AreaError(f"missing LEF {path}")
        text = path.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise AreaError(f"{path}: no SIZE for {name}")
            directions = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S))
            cells[name] = (float(size.group(1)) * float(size.group(2)), directions)
    if not cells:
        raise AreaError("no cells in the LEFs")
    return cells


# RTL hierarchy

def read_rtl(rtl):
    modules = {}
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)
    for folder in RTL_FOLDERS:
        for path in sorted((rtl / folder).glob("*.sv")):
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
            for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
                modules[name] = {child: module for module, child in instance.findall(body)}
    if not modules:
        raise AreaError(f"no RTL modules under {rtl}")
    return modules


def split_name(name):
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


class Units:
    """Unit labels from hierarchical names, with the copies of one block in one row."""

    def __init__(self, modules, design, own_rows):
        if design not in modules:
            raise AreaError(f"no RTL module {design}")
        self.modules = modules
        self.design = design
        self.own_rows = own_rows
        self.copies = {}
        for module, children in modules.items():
            groups = defaultdict(list)
            for child, child_module in children.items():
                match = re.fullmatch(r"(.*?)(\d+)", child)
                if match:
                    groups[(match.group(1), child_module)].append(int(match.group(2)))
            for (stem, _), numbers in groups.items():
                if len(numbers) > 1:
                    label = f"{stem}{min(numbers)}-{max(numbers)}"
                    for number in numbers:
                        self.copies[(module, f"{stem}{number}")] = (label, len(numbers))
        self.cache = {}

    def of_path(self, parts):
        key = tuple(parts)
        if key not in self.cache:
            module = self.design
            path, path_count = [], 1
            unit, unit_count = [], 1
            extend = True
            for part in parts:
                children = self.modules.get(module)
                if children is None:
                    break
                if part not in children:
                    # generate scopes carry no module
                    if part.startswith("u_"):
                        raise AreaError(f"{'.'.join(parts)}: no instance {part} in RTL module {module}")
                    continue
                name, copies = self.copies.get((module, part), (part, 1))
                module = children[part]
                path.append(name)
                path_count *= copies
                if extend or (self.own_rows and OWN_ROWS.fullmatch(module)):
                    unit, unit_count = list(path), path_count
                    extend = extend and module in CONTAINERS
            label = ".".join(unit) if unit else TOP_LEVEL
            self.cache[key] = label + (f" x{unit_count}" if unit_count > 1 else "")
        return self.cache[key]

    def of_cell(self, name):
        return self.of_path(split_name(name)[:-1])

    def of_instance(self, name):
        return self.of_path(split_name(name))


# netlists

class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = []
        self.ports = {}


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
NAME, NUMBER, MARK = range(3)


class VerilogReader:
    def __init__(self, path, design):
        if not path.is_file():
            raise AreaError(f"missing netlist {path}")
        self.path = path
        self.design = design
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
        self.tokens = [(NAME, match[1] or match[2]) if match[1] or match[2]
                       else (NUMBER, match[3]) if match[3] else (MARK, match[4])
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.ranges = {}
        self.aliases = {}

    def fail(self, message):
        raise AreaError(f"{self.path}: {message} (token {self.position})")

    def peek(self, ahead=0):
        if self.position + ahead >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.position + ahead]

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def number(self):
        kind, value = self.peek()
        if kind != NUMBER or "'" in value:
            self.fail(f"expected a number, found '{value}'")
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.take("]")
        return high, low

    @staticmethod
    def bits(name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, value = self.peek()
        if kind == MARK and value == "{":
            self.take()
            if self.peek(1)[1] == "{":
                self.fail("replication is not read")
            nets = []
            while True:
                nets += self.expression()
                if self.take() == "}":
                    return nets
        if kind == NUMBER:
            self.take()
            return []
        if kind != NAME:
            self.fail(f"unexpected '{value}' in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            high, low = self.range()
            return self.bits(name, high, low) if high != low else [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bits(name, *self.ranges[name])
        return [name]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def declaration(self, keyword, directions):
        declared = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if declared:
                self.ranges[name] = declared
            if keyword != "wire":
                for bit in self.bits(name, *declared) if declared else [name]:
                    directions[bit] = keyword
            if self.take() == ";":
                return

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        for target, source in zip(left, right):
            target, source = self.root(target), self.root(source)
            if target != source:
                self.aliases[target] = source

    def instance(self, master):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.take(), 0)
        name = self.take()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            if self.take() != ".":
                self.fail(f"{name}: connections by position are not read")
            pin = self.take()
            self.take("(")
            nets = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            pins.append((pin, nets))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        return name, master, pins

    def read(self):
        while self.position < len(self.tokens):
            if self.take() == "module" and self.take() == self.design:
                break
        else:
            self.fail(f"no module {self.design}")
        while self.take() != ";":
            pass
        directions = {}
        instances = []
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                break
            self.take()
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value, directions)
            elif value == "assign":
                self.assignment()
            elif kind == NAME:
                instances.append(self.instance(value))
            else:
                self.fail(f"unexpected '{value}'")
        netlist = Netlist(self.path)
        for name, master, pins in instances:
            netlist.cells.append((name, master, [(pin, [self.root(net) for net in nets]) for pin, nets in pins]))
        netlist.ports = {self.root(bit): direction for bit, direction in directions.items()}
        return netlist


def def_sections(path, wanted):
    if not path.is_file():
        raise AreaError(f"missing netlist {path}")
    sections = {}
    current = None
    with path.open() as lines:
        for line in lines:
            if current is None:
                words = line.split(maxsplit=1)
                if words and words[0] in wanted:
                    current, body = words[0], []
            elif line.startswith(f"END {current}"):
                sections[current] = "".join(body)
                current = None
                if len(sections) == len(wanted):
                    break
            else:
                body.append(line)
    missing = [section for section in wanted if section not in sections]
    if missing:
        raise AreaError(f"{path}: no {' or '.join(missing)} section")
    return sections


def def_components(section):
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)]


def read_def(path):
    sections = def_sections(path, ("COMPONENTS", "PINS", "NETS"))
    components = def_components(sections["COMPONENTS"])
    directions = {}
    for statement in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            directions[match.group(1).replace("\\", "")] = match.group(2).lower()
    pins = defaultdict(list)
    netlist = Netlist(path)
    for statement in sections["NETS"].split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0]):
            owner, pin = owner.replace("\\", ""), pin.replace("\\", "")
            if owner != "PIN":
                pins[owner].append((pin, [net]))
            elif pin in directions:
                netlist.ports[net] = directions[pin]
            else:
                raise AreaError(f"{path}: net {net} names pin {pin}, which PINS does not hold")
    names = set()
    for name, master in components:
        netlist.cells.append((name, master, pins.get(name, [])))
        names.add(name)
    strays = sorted(set(pins) - names)
    if strays:
        raise AreaError(f"{path}: nets name {len(strays)} cells that are not components, such as {strays[0]}")
    return netlist


def compare_components(netlist, path, library):
    def standard(cells):
        return sorted((name, master) for name, master in cells
                      if master in library and not family(master).startswith(PHYSICAL))

    placed = standard(def_components(def_sections(path, ("COMPONENTS",))["COMPONENTS"]))
    written = standard((name, master) for name, master, _ in netlist.cells)
    if placed != written:
        difference = sorted(set(placed) ^ set(written))
        raise AreaError(f"{netlist.path} and {path} hold different cells, such as {difference[:1]}")


# cell classes and cones

def classify(name, master):
    base = family(master)
    if name.startswith("spare_"):
        return "spare", None
    if TIE.match(base):
        return "tie", None
    if CLOCK_GATE.match(base):
        return "clock_tree", None
    if REGISTER.match(base):
        return "register", None
    if ANONYMOUS.fullmatch(name):
        return ("synth_buffer", None) if BUFFER.match(base) else ("logic", "cone")
    if "." in name:
        return "logic", "name"
    for kind, pattern in LAYOUT_NAMES:
        if pattern.fullmatch(name):
            return kind, "cone" if kind == "logic" else None
    raise AreaError(f"no class for cell {name} ({master})")


def logic_class(master):
    base = family(master)
    if ADDER.match(base):
        return "logic_adder"
    if XOR.match(base):
        return "logic_xor"
    return "logic_other"


def cone_masks(successors, direct):
    """Units reached forward from each cell as bit masks, by strongly connected components."""
    size = len(successors)
    index = [-1] * size
    low = [0] * size
    on_stack = [False] * size
    mask = [0] * size
    stack = []
    counter = 0
    for start in range(size):
        if index[start] >= 0:
            continue
        work = [(start, 0)]
        while work:
            node, edge = work.pop()
            if edge == 0:
                index[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack[node] = True
            children = successors[node]
            while edge < len(children):
                child = children[edge]
                edge += 1
                if index[child] < 0:
                    work.append((node, edge))
                    work.append((child, 0))
                    break
                if on_stack[child]:
                    low[node] = min(low[node], index[child])
            else:
                if low[node] == index[node]:
                    members = []
                    while True:
                        member = stack.pop()
                        on_stack[member] = False
                        members.append(member)
                        if member == node:
                            break
                    reached = 0
                    for member in members:
                        reached |= direct[member]
                        for child in successors[member]:
                            reached |= mask[child]
                    for member in members:
                        mask[member] = reached
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
    return mask


def clock_network(cells, outputs, sinks_of_net, clock_pins):
    """Buffers, inverters and clock gates that reach a clock pin, walked back from the pins."""
    driver_of_net = {net: position for position, nets in enumerate(outputs) for net in nets}
    found = set()
    pending = list(clock_pins)
    while pending:
        position = driver_of_net.get(pending.pop())
        if position is None or position in found:
            continue
        name, master, pins, kind, _, _ = cells[position]
        base = family(master)
        if CLOCK_GATE.match(base):
            pending += [net for pin, nets in pins if pin == "CLK" for net in nets]
        elif CLOCK_BUFFER.match(base) and kind != "spare":
            pending += [net for pin, nets in pins if pin == "A" for net in nets]
        else:
            continue
        found.add(position)
    return found


def tabulate(netlist, library, units):
    """Area and cell count by (class, unit), with the total and the fill, decap and tap cells."""
    rows = defaultdict(lambda: [0.0, 0.0])
    total = 0.0
    physical = [0.0, 0]
    unit_bits = {}

    def bit(unit):
        if unit not in unit_bits:
            unit_bits[unit] = len(unit_bits)
        return 1 << unit_bits[unit]

    # cells
    cells = []
    for name, master, pins in netlist.cells:
        if master in MACROS:
            cells.append((name, master, pins, "macro", None, 0.0))
            continue
        if master not in library:
            raise AreaError(f"{netlist.path}: cell {name} has master {master}, which no LEF holds")
        area = library[master][0]
        if family(master).startswith(PHYSICAL):
            physical[0] += area
            physical[1] += 1
            continue
        total += area
        kind, attribution = classify(name, master)
        cells.append((name, master, pins, kind, attribution, area))

    # nets
    direct_of_net = defaultdict(int)
    sinks_of_net = defaultdict(list)
    outputs = []
    clock_pins = []
    for position, (name, master, pins, kind, attribution, area) in enumerate(cells):
        outputs.append([])
        if kind == "macro":
            endpoint = bit(units.of_instance(name))
            for pin, nets in pins:
                for net in nets:
                    direct_of_net[net] |= endpoint
                if pin.lower().endswith("clk"):
                    clock_pins += nets
            continue
        directions = library[master][1]
        sequential = REGISTER.match(family(master)) or CLOCK_GATE.match(family(master))
        if sequential:
            endpoint = bit(SPARES if kind == "spare" else units.of_cell(name))
        for pin, nets in pins:
            direction = directions.get(pin)
            if direction is None:
                raise AreaError(f"{netlist.path}: cell {name} ({master}) has no pin {pin} in the LEF")
            if len(nets) > 1:
                raise AreaError(f"{netlist.path}: pin {name}/{pin} is wider than one bit")
            for net in nets:
                if direction == "OUTPUT":
                    outputs[position].append(net)
                elif sequential:
                    direct_of_net[net] |= endpoint
                    if pin == "CLK" and kind != "spare":
                        clock_pins.append(net)
                else:
                    sinks_of_net[net].append(position)
    for net, direction in netlist.ports.items():
        if direction == "output":
            direct_of_net[net] |= bit(OUTPUT_PORTS)

    # clock tree by name against the clock network
    named = {position for position, cell in enumerate(cells) if cell[3] == "clock_tree"}
    walked = clock_network(cells, outputs, sinks_of_net, clock_pins)
    if named != walked:
        stray = sorted(cells[position][0] for position in named ^ walked)
        raise AreaError(f"{netlist.path}: clock tree cells by name and by the clock network differ in {len(stray)}, "
                        f"such as {stray[0]}")

    # cones
    successors = [[] for _ in cells]
    direct = [0] * len(cells)
    for position, nets in enumerate(outputs):
        for net in nets:
            successors[position].extend(sinks_of_net.get(net, ()))
            direct[position] |= direct_of_net.get(net, 0)
    masks = cone_masks(successors, direct)
    unit_of_bit = {position: unit for unit, position in unit_bits.items()}

    # rows
    for position, (name, master, pins, kind, attribution, area) in enumerate(cells):
        if kind == "macro":
            continue
        if kind != "logic":
            key = (kind, units.of_cell(name) if kind == "register" else "")
            rows[key][0] += area
            rows[key][1] += 1
            continue
        if attribution == "name":
            reached = [units.of_cell(name)]
        else:
            mask = masks[position]
            reached = [unit_of_bit[index] for index in range(mask.bit_length()) if mask >> index & 1] or [NO_ENDPOINT]
        share = 1.0 / len(reached)
        for unit in reached:
            key = (logic_class(master), unit)
            rows[key][0] += area * share
            rows[key][1] += share
    return rows, total, physical


# outputs

def number(value, sign=False):
    value = round(value, 1) + 0.0
    return f"{value:+.1f}" if sign and value else f"{value:.1f}"


def cell_count(value):
    return str(round(value)) if abs(value - round(value)) < 1e-6 else f"{value:.2f}"


def write_tsv(path, results):
    lines = ["release\tlevel\tstage\tclass\tunit\tarea_um2\tshare_percent\tcells"]
    for (release, level, stage), (rows, total, physical) in results.items():
        for (kind, unit), (area, cells) in sorted(rows.items()):
            lines.append(f"{release}\t{level}\t{stage}\t{kind}\t{unit or '-'}\t{area:.3f}\t"
                         f"{100 * area / total:.2f}\t{cell_count(cells)}")
        cells = sum(share for _, share in rows.values())
        lines.append(f"{release}\t{level}\t{stage}\ttotal\t-\t{total:.3f}\t100.00\t{cell_count(cells)}")
        lines.append(f"{release}\t{level}\t{stage}\tphysical\t-\t{physical[0]:.3f}\t-\t{physical[1]}")
    path.write_text("\n".join(lines) + "\n")


def write_rst(path, results, releases, levels, command):
    base, new = releases[0][0], releases[-1][0]
    columns = [(label, stage) for label, _ in releases for stage in ("synthesized", "routed")]
    text = [f".. Generated by scripts/area_table.py with: {command}", "",
            "Standard-cell area by unit", "==========================", "",
            "These tables give the standard-cell area of each level of reefing-bf in um2, with release "
            f"{base} against release {new}, for the synthesized netlist (before the scan swap) and the routed "
            "one. Areas come from the cell sizes in the ASAP7 LEFs. The memories and, at the top, the partitions "
            "are macros and are left out. Fill, decap and tap cells are left out of the total too and stand on "
            "the last row. The floorplan netlist (after the scan swap) is tabulated in area.tsv beside this file.", "",
            "Registers belong to the unit in their hierarchical name. A logic cell from synthesis has no such "
            "name, so we follow it forward, without passing a register, to the registers, clock gates, macro "
            "inputs and output ports it reaches. When all of them lie in one unit the cell is that unit's. "
            "When they lie in several, its area is split evenly among those units. Logic that layout rebuilt "
            "during timing repair (the remap cells) is attributed the same way, and the few named logic cells "
            "from the RTL (the reset bypass at the top) by their names. The adder cells (FA, HA and MAJ) and the "
            "XOR and XNOR cells are part of the logic row above them.", "",
            "Copies of one block share a row, marked with their number (x4 for the four channels). A macro's "
            "row holds the logic that feeds its inputs. The row (top level) holds the registers outside any "
            "instance, and (no endpoint) holds logic whose outputs reach nothing. Prefix adders, square rows "
            "and the arctangent table are combinational, so their cells fall to the registers they feed. "
            "Buffers and inverters that synthesis made are one row, like the cells that layout adds. Units "
            f"are sorted by their area in release {new} after routing, and the change is that of the routed "
            f"netlists from release {base} to release {new}. Rows that are empty in every column are left out.",
            ""]
    if "bf_top_rev2" in levels:
        text += ["The second revision of the top is laid out from the netlist that the first revision's "
                 "placement writes, so its synthesized columns repeat those of bf_top.", ""]

    def value(release, level, stage, classes, unit=""):
        rows = results[(release, level, stage)][0]
        return sum(rows.get((kind, unit), (0.0, 0))[0] for kind in classes)

    for level in levels:
        units = {unit for (release, name, stage), (rows, _, _) in results.items() if name == level
                 for kind, unit in rows if kind in UNIT_CLASSES}
        order = sorted(units, key=lambda unit: (-value(new, level, "routed", UNIT_CLASSES, unit),
                                                -value(base, level, "routed", UNIT_CLASSES, unit), unit))
        table = []
        for unit in order:
            for label, classes in ((f"{unit} registers", ("register",)),
                                   (f"{unit} logic", ("logic_other", "logic_adder", "logic_xor")),
                                   (f"{unit} adder cells", ("logic_adder",)),
                                   (f"{unit} XOR and XNOR cells", ("logic_xor",))):
                figures = [value(release, level, stage, classes, unit) for release, stage in columns]
                if any(figures):
                    table.append((label, figures))
        for kind, label in LAYOUT_CLASSES.items():
            table.append((label, [value(release, level, stage, (kind,)) for release, stage in columns]))
        table.append(("total", [results[(release, level, stage)][1] for release, stage in columns]))
        table.append(("fill, decap and tap cells (not in the total)",
                      [results[(release, level, stage)][2][0] for release, stage in columns]))
        text += [level, "-" * len(level), "", ".. list-table::", "   :header-rows: 1", "",
                 "   * - row"]
        text += [f"     - {release} {stage}" for release, stage in columns]
        text += [f"     - change {base} to {new} (um2)", "     - change (%)"]
        for label, figures in table:
            change = figures[-1] - figures[1]
            percent = number(100 * change / figures[1], sign=True) if figures[1] else "new" if change else "0.0"
            text.append(f"   * - {label}")
            text += [f"     - {number(figure)}" for figure in figures]
            text += [f"     - {number(change, sign=True)}", f"     - {percent}"]
        text.append("")
    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", nargs=2, action="append", required=True, metavar=("LABEL", "BUILD"),
                        help="release label and build folder, the older release first; "
                             "the RTL is read from the rtl folder beside the build folder")
    parser.add_argument("--out", type=Path, required=True, help="folder for area.tsv and area.rst")
    parser.add_argument("--levels", nargs="+", choices=list(LEVELS), default=list(LEVELS))
    args = parser.parse_args()
    if len(args.release) != 2:
        parser.error("give --release twice")
    releases = [(label, Path(build)) for label, build in args.release]
    command = shlex.join(["python3"] + sys.argv)

    try:
        library = read_lefs(LEFS)
        results = {}
        for label, build in releases:
            modules = read_rtl(build.parent / "rtl")
            for level in args.levels:
                design, synthesized, own_rows = LEVELS[level]
                units = Units(modules, design, own_rows)
                pnr = build / "pnr" / level
                for stage in STAGES:
                    if stage == "synthesized":
                        netlist = VerilogReader(build / synthesized, design).read()
                    elif stage == "floorplan":
                        netlist = read_def(pnr / "floorplan.def")
                    else:
                        netlist = VerilogReader(pnr / "routed.v", design).read()
                        compare_components(netlist, pnr / "route.def", library)
                    rows, total, physical = tabulate(netlist, library, units)
                    difference = round(sum(area for area, _ in rows.values()) - total, 4) + 0.0
                    print(f"{label} {level} {stage}: total {total:.3f} um2, rows differ by {difference:+.4f} um2")
                    if abs(difference) >= TOLERANCE:
                        raise AreaError(f"{netlist.path}: rows add up to {total + difference:.3f} um2, "
                                        f"not {total:.3f} um2")
                    results[(label, level, stage)] = (rows, total, physical)
        args.out.mkdir(parents=True, exist_ok=True)
        write_tsv(args.out / "area.tsv", results)
        write_rst(args.out / "area.rst", results, releases, args.levels, command)
    except AreaError as error:
        sys.exit(f"area_table: {error}")
    print(f"area_table: wrote {args.out / 'area.tsv'} and {args.out / 'area.rst'}")


if __name__ == "__main__":
    main()
