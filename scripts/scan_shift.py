#!/usr/bin/env python3
"""Scan chains of a gate netlist: trace them, write the shift bench's inputs, judge its log.

We trace every chain backwards from scan_out[k] through the SI pins, buffers,
inverters and the chains of hardened partitions, so the lengths and
polarities come from the netlist itself. The bench then shifts a walking
pattern through all chains at once and compares each scan_out with the
pattern delayed by exactly the traced length.
"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SHIFT_PERIOD_NS = 10
MAX_CHAIN = 2000
EXTRA_BITS = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1", "tri"}

CLOCK_PORTS = ("clk", "ring_clk")
HIGH_RESETS = ("rst",)
LOW_RESETS = ("rst_n", "ring_rst_n")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.expand(name)


def tokens_of(text):
    for token in TOKEN.findall(COMMENT.sub(" ", text)):
        yield token[1:] if token.startswith("\\") else token


def parse_netlists(paths):
    modules = {}
    for path in paths:
        if not path.is_file():
            raise NetlistError(f"{path}: missing")
        tokens = list(tokens_of(path.read_text()))
        position = 0
        while position < len(tokens):
            if tokens[position] == "module":
                module, position = parse_module(tokens, position + 1)
                known = modules.get(module.name)
                if known is None or len(module.instances) > len(known.instances):
                    modules[module.name] = module
            else:
                position += 1
    return modules


def parse_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    end = tokens.index("]", position)
    msb, lsb = int(tokens[position + 1]), int(tokens[end - 1])
    return (msb, lsb), end + 1


def parse_reference(tokens, position, module):
    """A net expression: a name, a bit of a bus, a constant or a concatenation; gives its bits."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            more, position = parse_reference(tokens, position, module)
            bits.extend(more)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'[bB]", token):
        digits = token.split("'")[1][1:].replace("_", "")
        return [f"1'b{digit}" for digit in digits], position + 1
    if tokens[position + 1] == "[":
        end = tokens.index("]", position)
        if end == position + 3:
            return [f"{token}[{tokens[position + 2]}]"], end + 1
        msb, lsb = int(tokens[position + 2]), int(tokens[end - 1])
        step = -1 if msb >= lsb else 1
        return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)], end + 1
    return module.expand(token), position + 1


def parse_module(tokens, position):
    module = Module(tokens[position])
    position += 1
    if tokens[position] == "(":
        while tokens[position] != ")":
            if tokens[position] not in ("(", ","):
                module.ports.append(tokens[position])
            position += 1
    position = tokens.index(";", position) + 1

    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bus, position = parse_range(tokens, position + 1)
            while tokens[position] != ";":
                name = tokens[position]
                if name != ",":
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if bus:
                        module.ranges[name] = bus
                position += 1
            position += 1
        elif word == "assign":
            left, position = parse_reference(tokens, position + 1, module)
            position += 1
            right, position = parse_reference(tokens, position, module)
            for target, source in zip(left, right):
                module.aliases[target] = source
            position = tokens.index(";", position) + 1
        else:
            master, name = word, tokens[position + 1]
            position += 2
            if tokens[position] == "#":
                raise NetlistError(f"{module.name}: parameterized instance {name}")
            pins = {}
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_reference(tokens, position, module)
                    pins[pin] = bits
                    position += 1
                else:
                    position += 1
            module.instances.append((master, name, pins))
            position = tokens.index(";", position) + 1
    return module, position + 1


def model_outputs(model_files):
    """Output pins of every cell model, from its declarations."""
    outputs = {}
    for path in model_files:
        text = COMMENT.sub(" ", path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = names
    return outputs


def base_cell(master):
    return CELL_SUFFIX.sub("", master)


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.drivers = {}
        self.chains = {}

    def output_pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port for port, kind in module.directions.items() if kind == "output"}
        name = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
        if name not in self.outputs:
            raise NetlistError(f"no model of cell {master}")
        return self.outputs[name]

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for master, name, pins in module.instances:
                outputs = self.output_pins(master)
                for pin, bits in pins.items():
                    if master in self.modules:
                        port_bits = self.modules[master].port_bits(pin)
                    else:
                        port_bits = [pin] if len(bits) == 1 else [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                    if pin not in outputs:
                        continue
                    for port_bit, net in zip(port_bits, bits):
                        drivers[net] = (master, name, pins, port_bit)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def chain(self, module_name, index):
        """Length, inversions, input index and flops of chain index of a module."""
        key = (module_name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{module_name} chain {index}: loop at net {net}")
            seen.add(net)
            if net in module.aliases:
                net = module.aliases[net]
                continue
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise NetlistError(f"{module_name} chain {index}: reaches input {net}")
                start = int(match.group(1))
                break
            if net not in drivers:
                raise NetlistError(f"{module_name} chain {index}: net {net} has no driver")
            master, name, pins, pin = drivers[net]
            cell = base_cell(master)
            if master in self.modules:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise NetlistError(f"{module_name} chain {index}: passes {name} pin {pin}")
                length, inner, start_inner, inner_flops = self.chain(master, int(match.group(1)))
                flops.extend(f"{name}/{flop}" for flop in reversed(inner_flops))
                inversions += inner
                inputs = self.modules[master].port_bits("scan_in")
                net = pins["scan_in"][inputs.index(f"scan_in[{start_inner}]")]
            elif cell.startswith("SDFH"):
                if pin not in ("QN", "Q"):
                    raise NetlistError(f"{module_name} chain {index}: {name} pin {pin}")
                flops.append(name)
                inversions += pin == "QN"
                net = pins["SI"][0]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"][0]
            else:
                raise NetlistError(f"{module_name} chain {index}: passes {cell} {name}")
        flops.reverse()
        result = (len(flops), inversions % 2, start, flops)
        self.chains[key] = result
        return result


def scan_flops(modules, module_name, prefix=""):
    found = []
    for master, name, _ in modules[module_name].instances:
        if master in modules:
            found.extend(scan_flops(modules, master, f"{prefix}{name}/"))
        elif base_cell(master).startswith("SDFH"):
            found.append(prefix + name)
    return found


def walking_pattern(length, first_run):
    bits = []
    run = first_run
    while len(bits) < length:
        bits.extend([1] * run + [0] * run)
        run += 1
    return bits[:length]


def prepare(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    modules = parse_netlists(args.netlist)
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in the netlists")
    top = modules[args.top]
    model_files = [args.cells / name for name in args.cell_files.split(",")] + list(args.models)
    tracer = Tracer(modules, model_outputs(model_files))

    count = len(top.port_bits("scan_out"))
    chains = []
    problems = []
    owner = defaultdict(list)
    for index in range(count):
        try:
            length, parity, start, flops = tracer.chain(args.top, index)
        except NetlistError as error:
            problems.append(str(error))
            continue
        if start != index:
            problems.append(f"chain {index} starts at scan_in[{start}]")
        if length > MAX_CHAIN:
            problems.append(f"chain {index} has {length} flops, over {MAX_CHAIN}")
        if length == 0:
            problems.append(f"chain {index} holds no flop")
        for flop in flops:
            owner[flop].append(index)
        chains.append({"index": index, "length": length, "inverts": parity, "first": flops[0] if flops else "",
                       "last": flops[-1] if flops else ""})

    every_flop = scan_flops(modules, args.top)
    shared = [flop for flop, indices in owner.items() if len(indices) > 1]
    missing = [flop for flop in every_flop if flop not in owner]
    if shared:
        problems.append(f"{len(shared)} flops on more than one chain, e.g. {shared[0]}")
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {missing[0]}")

    summary = {"top": args.top, "chains": chains, "scan_flops": len(every_flop), "problems": problems}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    for chain in chains:
        print(f"scan: chain {chain['index']}: {chain['length']} flops, "
              f"{'inverting' if chain['inverts'] else 'same polarity'}, {chain['first']} .. {chain['last']}")
    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        print(f"SCAN FAIL: {len(problems)} faults in the chains' structure of {args.top}")
        return 1

    longest = max(chain["length"] for chain in chains)
    pattern_bits = longest + EXTRA_BITS
    cycles = longest + pattern_bits
    stimulus = [[0] * count for _ in range(cycles)]
    expected = [["x"] * count for _ in range(cycles)]
    for chain in chains:
        index, length = chain["index"], chain["length"]
        pattern = walking_pattern(pattern_bits, 1 + index)
        for cycle, bit in enumerate(pattern):
            stimulus[cycle][index] = bit
            expected[cycle + length][index] = str(bit ^ chain["inverts"])
        for cycle in range(length + pattern_bits, cycles):
            expected[cycle][index] = "?"
    with open(out / "stimulus.mem", "w") as handle:
        for row in stimulus:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(out / "expected.mem", "w") as handle:
        for row in expected:
            handle.write("".join("0" if bit == "?" else bit for bit in reversed(row)) + "\n")
    with open(out / "checked.mem", "w") as handle:
        for row in expected:
            handle.write("".join("0" if bit == "?" else "1" for bit in reversed(row)) + "\n")
    write_dut(out, top, count)
    write_netlist_copy(out, args.netlist)
    (out / "parameters").write_text(f"CHAINS={count}\nCYCLES={cycles}\nPERIOD_NS={SHIFT_PERIOD_NS}\n")
    print(f"scan: {count} chains, {len(every_flop)} scan flops, {cycles} shift cycles prepared")
    return 0


def write_dut(out, top, count):
    connections = []
    for port in top.ports:
        kind = top.directions.get(port)
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in CLOCK_PORTS:
            value = "clk"
        elif port in LOW_RESETS:
            value = "1'b1"
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    text = f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n"
    (out / "scan_dut.svh").write_text(text)


def write_netlist_copy(out, netlists):
    """The kit's models cover the RVT cells, so the copy names every flavor's cell as its RVT twin."""
    copies = []
    for number, path in enumerate(netlists):
        text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", path.read_text())
        copy = out / f"netlist{number}.v"
        copy.write_text(text)
        copies.append(str(copy.resolve()))
    (out / "netlists.f").write_text("\n".join(copies) + "\n")


def judge(args):
    summary_path = args.out / "chains.json"
    log_path = args.out / "sim.log"
    if not summary_path.is_file() or not log_path.is_file():
        print(f"SCAN FAIL: no chains or no log in {args.out}")
        return 1
    summary = json.loads(summary_path.read_text())
    log = log_path.read_text(errors="replace")
    results = {}
    for match in re.finditer(r"^scan_tb: chain (\d+): (\d+) mismatches(?:, first at cycle (-?\d+))?", log, re.M):
        results[int(match.group(1))] = (int(match.group(2)), match.group(3))
    finished = re.search(r"^scan_tb: (\d+) cycles shifted", log, re.M)

    failed = []
    for chain in summary["chains"]:
        index = chain["index"]
        if index not in results:
            failed.append(f"chain {index} not reported")
            continue
        mismatches, first = results[index]
        line = f"scan: chain {index}: {chain['length']} flops, {mismatches} mismatches"
        if mismatches:
            line += f", first at cycle {first}"
            failed.append(f"chain {index}")
        print(line)
    if args.sim_status != 0:
        failed.append(f"simulator exit {args.sim_status}")
    if not finished:
        failed.append("the bench did not finish")

    chains = summary["chains"]
    lengths = sorted(chain["length"] for chain in chains)
    inverting = sum(chain["inverts"] for chain in chains)
    figure = (f"{len(chains)} chains of {summary['top']}, {sum(lengths)} flops, lengths {lengths[0]} to {lengths[-1]}, "
              f"{inverting} inverting")
    if failed:
        print(f"SCAN FAIL: {figure}; {', '.join(failed)}")
        return 1
    print(f"SCAN PASS: {figure}; every chain shifted at {SHIFT_PERIOD_NS} ns with its traced length and polarity")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--out", required=True, type=Path)
    setup.add_argument("--cells", required=True, type=Path, help="folder of the kit's cell models")
    setup.add_argument("--cell-files", default="asap7sc7p5t_AO_RVT_TT_201020.v,asap7sc7p5t_INVBUF_RVT_TT_201020.v,"
                       "asap7sc7p5t_OA_RVT_TT_201020.v,asap7sc7p5t_SEQ_RVT_TT_220101.v,"
                       "asap7sc7p5t_SIMPLE_RVT_TT_201020.v,empty.v")
    setup.add_argument("--model", dest="models", action="append", type=Path, default=[], help="a macro model")
    setup.add_argument("netlist", nargs="+", type=Path)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True, type=Path)
    verdict.add_argument("--sim-status", required=True, type=int)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
