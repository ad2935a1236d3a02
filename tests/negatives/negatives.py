#!/usr/bin/env python3
"""Each own check fed a bad input made from the build, which it must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CRASH = ROOT / "tests" / "negatives" / "crash.sh"
PYTHON = sys.executable
LEVELS = ("bf_slice", "bf_stitch", "bf_top")
PARTITIONS = ("bf_slice", "bf_stitch")
FAIL_WORD = re.compile(r"\bFAIL\b")
TIMEOUT_S = 1800


class NoInput(Exception):
    pass


@dataclass
class Run:
    command: list
    expect: object = None  # pattern or test that one FAIL line must meet
    detail: str = None  # pattern the whole output must hold
    env: dict = field(default_factory=dict)
    codes: tuple = (1,)  # exit codes a control may give as built


@dataclass
class Context:
    build: Path
    folder: Path
    check_folder: Path


CASES = []


def case(check, name, control=False):
    def register(function):
        CASES.append((check, name, control, function))
        return function
    return register


# Edits

def read(path):
    if not path.is_file():
        raise NoInput(f"{path} is missing")
    return path.read_text()


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise NoInput(f"{where}: {old.strip()!r} found {count} times")
    return text.replace(old, new)


def substitute_once(pattern, replacement, text, where):
    new, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if not count:
        raise NoInput(f"{where}: nothing matches {pattern!r}")
    return new


def number_after(line, word):
    match = re.search(rf"\b{word} (-?[\d.]+)", line)
    return float(match.group(1)) if match else None


def drop_rows(text, doomed):
    """DEF text without the ROW lines that doomed(y, rank, ys) picks; rank counts the distinct ys from the south."""
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
    if not rows:
        raise NoInput("no ROW in the DEF")
    rank = {y: index for index, y in enumerate(rows)}

    def keep(line):
        match = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)
        return not match or not doomed(int(match.group(1)), rank[int(match.group(1))], rows)

    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if keep(line)]
    if len(kept) == len(lines):
        raise NoInput("no ROW dropped")
    return "".join(kept)


def die_of(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise NoInput("no DIEAREA")
    return [int(value) for value in match.groups()]


def move_pin_east(text, name_pattern):
    """DEF text with the first signal pin matching name_pattern on the east edge; the text and the pin."""
    x0, y0, x1, y1 = die_of(text)
    pin = re.compile(rf"^( *- ({name_pattern}) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL[^;]*?\+ (?:PLACED|FIXED) )"
                     r"\( -?\d+ -?\d+ \) \S+ ;", re.M)
    match = pin.search(text)
    if not match:
        raise NoInput(f"no signal pin {name_pattern}")
    moved = f"{match.group(1)}( {x1} {(y0 + y1) // 2} ) W ;"
    return text[:match.start()] + moved + text[match.end():], match.group(2).replace("\\", "")


# Scan flops of a gate netlist

FLOP = re.compile(r"^ *SDFH\w+ +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)


def scan_flops(text):
    flops = []
    for match in FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        flops.append((match, pins))
    if not flops:
        raise NoInput("no scan flop in the netlist")
    return flops


def flop_name(match):
    return match.group(1).strip().lstrip("\\")


def connect(text, edits):
    """The netlist with each (flop match, pin, net) of edits connected anew."""
    for match, pin, net in sorted(edits, key=lambda edit: -edit[0].start()):
        body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(0))
        if count != 1:
            raise NoInput(f"{flop_name(match)} has {count} {pin} pins")
        text = text[:match.start()] + body + text[match.end():]
    return text


def slice_netlist(context):
    for name in ("routed.v", "placed.v"):
        path = context.build / "pnr" / "bf_slice" / name
        if path.is_file():
            return path
    raise NoInput("no routed or placed netlist of bf_slice")


def scan_run(context, netlist, **more):
    return Run(["tools/scan_shift.sh", "bf_slice", str(context.folder / "run"), str(netlist)], **more)


def damaged_netlist(context, edit):
    text = read(slice_netlist(context))
    netlist = context.folder / "bf_slice.v"
    netlist.write_text(edit(text, scan_flops(text)))
    return netlist


# Arrivals of the clock check

def pnr_env(context, **more):
    return {"PNR_DIR": str(context.build / "pnr"), "SIGNOFF_DIR": str(context.build / "signoff"), **more}


def control_arrivals(context):
    return {level: read(context.check_folder / "as-built" / f"{level}.arrivals") for level in LEVELS}


def clock_run(context, texts, **more):
    paths = {}
    for level, text in texts.items():
        paths[level] = context.folder / f"{level}.arrivals"
        paths[level].write_text(text)
    command = [PYTHON, "scripts/clock_tree.py", "--top", str(paths["bf_top"])]
    for cell in PARTITIONS:
        command += ["--partition", f"{cell}={paths[cell]}"]
    return Run(command, **more)


def edit_sinks(text, edit):
    """Arrivals with edit(fields) applied to every sink line; it returns the new fields or None to drop one."""
    lines = []
    changed = 0
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            new = edit(list(fields))
            changed += new != fields
            if new is None:
                continue
            fields = new
        lines.append("\t".join(fields))
    if not changed:
        raise NoInput("no sink changed")
    return "\n".join(lines) + "\n"


def later(ps):
    def edit(fields):
        fields[6] = f"{float(fields[6]) + ps:.6f}"
        return fields
    return edit


def clock_figures(insertion_over, skew_over):
    def test(line):
        insertion, skew = number_after(line, "insertion"), number_after(line, "skew")
        return (line.startswith("CLOCK FAIL") and insertion is not None and skew is not None
                and (insertion > 590) == insertion_over and (skew > 100) == skew_over)
    return test


# Runs of the flat timing check

def flat_source(context):
    source = context.check_folder / "as-built"
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "FF"):
            read(source / mode / corner / "slack.txt")
    read(source / "inputs")
    return source


def flat_copy(context):
    copy = context.folder / "run"
    shutil.copytree(flat_source(context), copy, ignore=shutil.ignore_patterns("*.rpt", "*.log"))
    return copy


def replace_line(path, key, line):
    path.write_text(substitute_once(rf"^{key}\b.*$", lambda _: line, read(path), str(path)))


def set_slack(path, check, value):
    path.write_text(substitute_once(rf"^{check}\t[^\t\n]*", lambda _: f"{check}\t{value}", read(path), str(path)))


# Run folders for the utilization check

def top_def(build):
    for stage in ("route", "grt", "cts", "place"):
        path = build / "pnr" / "bf_top" / f"{stage}.def"
        if path.is_file():
            return path
    raise NoInput("no DEF of bf_top")


def utilization_tree(context, damage):
    """A run folder that links the build's DEFs and views; damage[(cell, name)] edits a DEF into a file of its own.

    The top's latest DEF goes by the name "latest".
    """
    pnr = context.folder / "pnr"
    sources = {(cell, name): context.build / "pnr" / cell / name for cell in PARTITIONS for name in ("floorplan.def", "views")}
    sources[("bf_top", "latest")] = top_def(context.build)
    for (cell, name), source in sources.items():
        if not source.exists():
            raise NoInput(f"{source} is missing")
        target = pnr / cell / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (cell, name) in damage:
            target.write_text(damage[(cell, name)](read(source)))
        else:
            target.symlink_to(source.resolve())
    return pnr


def spine_rows(text):
    tops = [int(y) for y in re.findall(r"^ *- \S+ (?:bf_slice|bf_stitch) \+ (?:FIXED|PLACED) \( -?\d+ (-?\d+) \)", text, re.M)]
    if not tops:
        raise NoInput("no partition placed in the top")
    return min(tops)


# Copies of the RTL

def rtl_copy(context, path, old, new):
    copy = context.folder / "rtl"
    shutil.copytree(ROOT / "rtl", copy)
    source = copy / path
    source.write_text(replace_once(read(source), old, new, path))
    return copy


# SLVT share

def vt_netlist(context, level):
    routed = context.build / "pnr" / level / "routed.v"
    return routed if routed.is_file() else context.build / "synth" / level / "synth.v"


def vt_run(context, slice_netlist, **more):
    return Run([PYTHON, "scripts/check_vt.py", f"{slice_netlist}*4", str(vt_netlist(context, "bf_stitch")),
                str(vt_netlist(context, "bf_top"))], **more)


@case("vt", "as-built", control=True)
def vt_control(context):
    return vt_run(context, vt_netlist(context, "bf_slice"), codes=(0,))


@case("vt", "rvt-to-slvt")
def vt_slvt(context):
    source = vt_netlist(context, "bf_slice")
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)R(\s)", r"\1SL\2", read(source), flags=re.M)
    if not count:
        raise NoInput("no RVT cell in the slice's netlist")
    netlist = context.folder / source.name
    netlist.write_text(text)
    return vt_run(context, netlist, expect=rf"^{re.escape(str(netlist))}: .*SLVT \d+ \(\d+\.\d%, at most 35%\): FAIL")


@case("vt", "missing")
def vt_missing(context):
    return vt_run(context, context.folder / "routed.v", expect=r"routed\.v: missing: FAIL")


# Scan shift

@case("scan", "as-built", control=True)
def scan_control(context):
    return scan_run(context, slice_netlist(context), codes=(0,))


@case("scan", "si-cut")
def scan_cut(context):
    def edit(text, flops):
        match, _ = flops[len(flops) // 2]
        return connect(text, [(match, "SI", "1'b0")])
    return scan_run(context, damaged_netlist(context, edit), expect=r"faults in the chains' structure",
                    detail=r"net 1'b0 has no driver")


@case("scan", "si-swapped")
def scan_swap(context):
    # The SI pins of a flop and of the flop it feeds trade nets, so the first
    # is left shifting into itself.
    found = {}

    def edit(text, flops):
        outputs = {pins.get("QN", pins.get("Q")): (match, pins) for match, pins in flops}
        for match, pins in flops[len(flops) // 2:]:
            if pins.get("SI") in outputs:
                feeder, feeder_pins = outputs[pins["SI"]]
                found["name"] = flop_name(feeder)
                return connect(text, [(match, "SI", feeder_pins["SI"]), (feeder, "SI", pins["SI"])])
        raise NoInput("no flop fed straight by another")

    netlist = damaged_netlist(context, edit)
    return scan_run(context, netlist, expect=r"faults in the chains' structure",
                    detail=rf"1 scan flops on no chain, e\.g\. {re.escape(found['name'])}$")


@case("scan", "se-tied-low")
def scan_enable(context):
    def edit(text, flops):
        match, _ = flops[len(flops) // 2]
        return connect(text, [(match, "SE", "1'b0")])
    return scan_run(context, damaged_netlist(context, edit), expect=r"; chain \d+$",
                    detail=r"chain \d+: \d+ flops, [1-9]\d* mismatches")


@case("scan", "simulator-crash")
def scan_crash(context):
    log = context.check_folder / "as-built" / "run" / "sim.log"
    read(log)
    return scan_run(context, slice_netlist(context), expect=r"simulator exit 1",
                    env={"SIM": str(CRASH), "CRASH_SOURCE": str(log)})


@case("scan", "missing")
def scan_missing(context):
    return scan_run(context, context.folder / "routed.v", expect=r"routed\.v: missing")


# Clock tree across the levels

@case("clock", "as-built", control=True)
def clock_control(context):
    return Run(["tools/clock_tree.sh", str(context.folder)], env=pnr_env(context), codes=(0,))


@case("clock", "insertion")
def clock_insertion(context):
    texts = control_arrivals(context)
    texts["bf_top"] = edit_sinks(texts["bf_top"], later(300.0))
    return clock_run(context, texts, expect=clock_figures(insertion_over=True, skew_over=False))


@case("clock", "skew")
def clock_skew(context):
    texts = control_arrivals(context)
    picked = []

    def earlier(fields):
        if not picked and fields[2] == "flop" and fields[5] == "clk":
            picked.append(fields[1])
            return later(-150.0)(fields)
        return fields

    texts["bf_top"] = edit_sinks(texts["bf_top"], earlier)
    return clock_run(context, texts, expect=clock_figures(insertion_over=False, skew_over=True))


@case("clock", "unread-line")
def clock_unread(context):
    texts = control_arrivals(context)
    texts["bf_slice"] = substitute_once(r"^(#.*\n)", r"\1sink\tu_broken/CLK\tflop\n", texts["bf_slice"], "bf_slice")
    return clock_run(context, texts, expect=r"bf_slice\.arrivals:2: unread line")


@case("clock", "no-stitch-pin")
def clock_no_stitch(context):
    texts = control_arrivals(context)
    texts["bf_top"] = edit_sinks(texts["bf_top"],
                                 lambda fields: None if fields[2] == "partition" and fields[3] == "bf_stitch" else fields)
    return clock_run(context, texts, expect=r"clk pin of bf_stitch in the top")


@case("clock", "missing")
def clock_missing(context):
    texts = control_arrivals(context)
    run = clock_run(context, texts, expect=r"bf_top\.arrivals: missing")
    (context.folder / "bf_top.arrivals").unlink()
    return run


@case("clock", "no-database")
def clock_no_database(context):
    return Run(["tools/clock_tree.sh", str(context.folder / "run")], expect=r"no arrivals of the top",
               env={"PNR_DIR": str(context.folder / "pnr")})


@case("clock", "timer-crash")
def clock_crash(context):
    control_arrivals(context)
    return Run(["tools/clock_tree.sh", str(context.folder / "run")], expect=r"arrivals: missing",
               detail=r"timer failed on bf_slice",
               env=pnr_env(context, PNR=str(CRASH), CRASH_SOURCE=str(context.check_folder / "as-built")))


# Flat timing

@case("flat", "as-built", control=True)
def flat_control(context):
    return Run(["tools/flat_timing.sh", str(context.folder)], env=pnr_env(context), codes=(0, 3))


@case("flat", "negative-setup")
def flat_negative(context):
    # The copy is marked as a run with parasitics, because a dry run does not
    # judge its slacks.
    run = flat_copy(context)
    replace_line(run / "inputs", "dry", "dry 0")
    set_slack(run / "func" / "SS" / "slack.txt", "setup", "-250.0")
    return Run([PYTHON, "scripts/flat_timing.py", str(run)], expect=r"setup WNS -250\.0 ps \(func SS\)")


@case("flat", "unread-line")
def flat_unread(context):
    run = flat_copy(context)
    replace_line(run / "func" / "FF" / "slack.txt", "hold", "hold\t-")
    return Run([PYTHON, "scripts/flat_timing.py", str(run)], expect=r"func/FF/slack\.txt: unread line 'hold")


@case("flat", "nan-slack")
def flat_nan(context):
    run = flat_copy(context)
    set_slack(run / "shift" / "SS" / "slack.txt", "setup", "nan")
    return Run([PYTHON, "scripts/flat_timing.py", str(run)], expect=r"shift/SS/slack\.txt: unread line 'setup\tnan")


@case("flat", "run-missing")
def flat_run_missing(context):
    run = flat_copy(context)
    (run / "capture" / "FF" / "slack.txt").unlink()
    return Run([PYTHON, "scripts/flat_timing.py", str(run)], expect=r"capture FF did not run")


@case("flat", "missing")
def flat_missing(context):
    return Run([PYTHON, "scripts/flat_timing.py", str(context.folder / "run")], expect=r"no inputs record")


@case("flat", "timer-crash")
def flat_crash(context):
    flat_source(context)
    return Run(["tools/flat_timing.sh", str(context.folder / "run")], expect=r"func SS did not run",
               detail=r"timer failed in func SS",
               env=pnr_env(context, FLAT_TIMER=str(CRASH), CRASH_SOURCE=str(context.check_folder / "as-built")))


# Paths into and out of the SRAM macros, from the flat timing's runs

def memory_copy(context):
    source = context.check_folder.parent / "flat" / "as-built"
    for mode in ("func", "shift", "capture"):
        for corner in ("SS", "FF"):
            read(source / mode / corner / "memory.txt")
    copy = context.folder / "run"
    shutil.copytree(source, copy, ignore=shutil.ignore_patterns("*.rpt", "*.log"))
    return copy


def memory_command(copy):
    return [PYTHON, "scripts/memory_table.py", f"bf_top={copy}=34"]


@case("memory", "as-built", control=True)
def memory_control(context):
    return Run(memory_command(memory_copy(context)), codes=(0,))


@case("memory", "unread-line")
def memory_unread(context):
    run = memory_copy(context)
    replace_line(run / "func" / "SS" / "memory.txt", "memories", "memories\tmany")
    return Run(memory_command(run), expect=r"func/SS/memory\.txt: unread line 'memories")


@case("memory", "run-missing")
def memory_run_missing(context):
    run = memory_copy(context)
    (run / "capture" / "FF" / "memory.txt").unlink()
    return Run(memory_command(run), expect=r"bf_top capture FF did not run")


@case("memory", "macro-count")
def memory_count(context):
    run = memory_copy(context)
    replace_line(run / "shift" / "FF" / "memory.txt", "memories", "memories\t33")
    return Run(memory_command(run), expect=r"bf_top shift FF: 33 macros, not 34")


# Utilization

@case("utilization", "as-built", control=True)
def utilization_control(context):
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(context.build / "pnr")], codes=(0,))


@case("utilization", "slice-core-cut")
def utilization_slice(context):
    # The north 15% of the rows go, so the same cells share a smaller core.
    def cut(text):
        return drop_rows(text, lambda y, rank, rows: rank >= int(0.85 * len(rows)))
    pnr = utilization_tree(context, {("bf_slice", "floorplan.def"): cut})
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(pnr)], expect=r"UTILIZATION FAIL: bf_slice \d+\.\d%$")


@case("utilization", "slice-outline-not-kept")
def utilization_outline(context):
    # The plan keeps a slice 2 um wider than the one laid out.
    plan = read(Path("flow/lib/plan.tcl"))
    match = re.search(r"(partition_widths \{bf_slice )([\d.]+)", plan)
    if not match:
        raise NoInput("flow/lib/plan.tcl has no kept slice width")
    outlines = context.folder / "plan.tcl"
    outlines.write_text(plan.replace(match.group(0), f"{match.group(1)}{float(match.group(2)) + 2:.3f}"))
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(context.build / "pnr"), "--outlines", str(outlines)],
               expect=r"UTILIZATION FAIL: bf_slice outline [\d.]+ um wide, not the kept [\d.]+ um$")


@case("utilization", "spine-rows-thinned")
def utilization_spine(context):
    def thin(text):
        spine_top = spine_rows(text)
        return drop_rows(text, lambda y, rank, rows: y < spine_top and rank % 4 != 0)
    pnr = utilization_tree(context, {("bf_top", "latest"): thin})
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(pnr)], expect=r"UTILIZATION FAIL: bf_top spine \d+\.\d%$")


@case("utilization", "spine-rows-lost")
def utilization_no_rows(context):
    def strip(text):
        spine_top = spine_rows(text)
        return drop_rows(text, lambda y, rank, rows: y < spine_top)
    pnr = utilization_tree(context, {("bf_top", "latest"): strip})
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(pnr)], expect=r"bf_top spine has no rows")


@case("utilization", "missing")
def utilization_missing(context):
    return Run([PYTHON, "scripts/utilization.py", "--pnr", str(context.folder / "pnr")],
               expect=r"bf_slice has no placed DEF")


# Clock gating

def gating_tree(context, damage):
    """Run folders that link each level's routed netlist and each partition's activity; damage[(level, name)] edits one into a file of its own."""
    sources = {(level, "routed.v"): Path("pnr") / level / "routed.v" for level in LEVELS}
    sources.update({(level, "activity.tcl"): Path("signoff") / level / "activity" / "activity.tcl" for level in LEVELS})
    for key, path in sources.items():
        source = context.build / path
        if not source.is_file():
            raise NoInput(f"{source} is missing")
        target = context.folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        if key in damage:
            target.write_text(damage[key](read(source)))
        else:
            target.symlink_to(source.resolve())
    return context.folder


def gating_run(context, tree, **more):
    return Run([PYTHON, "scripts/clock_gating.py", "--pnr", str(tree / "pnr"), "--signoff", str(tree / "signoff"),
                "--out", str(context.folder / "out")], **more)


@case("gating", "as-built", control=True)
def gating_control(context):
    return gating_run(context, context.build, codes=(0,))


@case("gating", "slice-gate-bypassed")
def gating_bypassed(context):
    # The slice's pipeline gate, its only one over flops, becomes a buffer
    # from CLK to GCLK, so its flops trace back to the clock port.
    def bypass(text):
        return substitute_once(r"(?s)^ *ICGx\w+ +(\\u_pipe_gate\.u_icg) *\(.*?\.GCLK\((\S+?)\).*?\.CLK\((\S+?)\)\);",
                               lambda match: f" BUFx2_ASAP7_75t_R {match.group(1)} (.A({match.group(3)}), .Y({match.group(2)}));",
                               text, "bf_slice")
    tree = gating_tree(context, {("bf_slice", "routed.v"): bypass})
    return gating_run(context, tree, expect=r"GATING FAIL bf_slice: no flop behind a clock gate$")


@case("gating", "stitch-memory-gate-bypassed")
def gating_memory_bypassed(context):
    # Bank 0's write gate becomes a buffer, so its wclk runs on the free clock.
    def bypass(text):
        return substitute_once(r"(?s)^ *ICGx\w+ +(\\u_bank0\.u_write_gate\.u_icg) *\(.*?\.GCLK\((\S+?)\).*?\.CLK\((\S+?)\)\);",
                               lambda match: f" BUFx2_ASAP7_75t_R {match.group(1)} (.A({match.group(3)}), .Y({match.group(2)}));",
                               text, "bf_stitch")
    tree = gating_tree(context, {("bf_stitch", "routed.v"): bypass})
    return gating_run(context, tree, expect=r"GATING FAIL bf_stitch: memory clock pin u_bank0\.u_macro\.wclk is on the free clock$")


@case("gating", "stitch-clock-cut")
def gating_cut(context):
    def cut(text):
        return substitute_once(r"^( *SDFH\w+ +\S+ +\(\.CLK\()[^()]*\)", r"\1gating_cut)", text, "bf_stitch")
    tree = gating_tree(context, {("bf_stitch", "routed.v"): cut})
    return gating_run(context, tree, expect=r"GATING FAIL bf_stitch: \S+routed\.v: clock net gating_cut has no driver$")


@case("gating", "stitch-netlist-garbled")
def gating_garbled(context):
    # A flop loses its closing ");", so it swallows the instance after it.
    def garble(text):
        return substitute_once(r"(?s)(^ *SDFH\w+ +\S+ +\(.*?\))\);", r"\1)", text, "bf_stitch")
    tree = gating_tree(context, {("bf_stitch", "routed.v"): garble})
    return gating_run(context, tree, expect=r"GATING FAIL bf_stitch: \S+routed\.v: 1 instances unread$")


@case("gating", "activity-unread-line")
def gating_unread(context):
    def garble(text):
        return substitute_once(r'^(set "::so::activity\(u_correlator\.u_clock_gate\.u_icg\.GCLK\)" \{)\S+ ', r"\1",
                               text, "bf_stitch activity")
    tree = gating_tree(context, {("bf_stitch", "activity.tcl"): garble})
    return gating_run(context, tree, expect=r"GATING FAIL bf_stitch: \S+activity\.tcl:\d+: unread line$")


@case("gating", "activity-no-gate")
def gating_no_activity(context):
    def drop(text):
        return substitute_once(r'^set "::so::activity\(u_pipe_gate\.u_icg\.GCLK\)" .*\n', "", text, "bf_slice activity")
    tree = gating_tree(context, {("bf_slice", "activity.tcl"): drop})
    return gating_run(context, tree, expect=r"GATING FAIL bf_slice: \S+activity\.tcl: no activity of u_pipe_gate\.u_icg\.GCLK$")


@case("gating", "missing")
def gating_missing(context):
    return gating_run(context, context.folder, expect=r"GATING FAIL bf_slice: \S+routed\.v missing$")


# Power breakdown

@case("power", "as-built", control=True)
def power_control(context):
    return Run([PYTHON, "scripts/power_breakdown.py", "--signoff", str(context.build / "signoff"),
                "--gating", str(context.build / "checks" / "gating")], codes=(0,))


@case("power", "flop-unknown")
def power_flop_unknown(context):
    # The gating check's table loses its first flop, which the power table
    # still lists.
    folder = context.folder / "gating"
    folder.mkdir(parents=True, exist_ok=True)
    for level in LEVELS:
        source = context.build / "checks" / "gating" / f"{level}.roots.tsv"
        if not source.is_file():
            raise NoInput(f"{source} is missing")
        lines = read(source).splitlines(keepends=True)
        (folder / source.name).write_text("".join(lines[:1] + lines[2:]) if level == "bf_slice" else "".join(lines))
    return Run([PYTHON, "scripts/power_breakdown.py", "--signoff", str(context.build / "signoff"), "--gating", str(folder)],
               expect=r"POWER FAIL bf_slice: \S+instances\.tsv:\d+: flop \S+ is not in the gating check's table$")


@case("power", "missing")
def power_missing(context):
    return Run([PYTHON, "scripts/power_breakdown.py", "--signoff", str(context.folder), "--gating", str(context.folder)],
               expect=r"POWER FAIL bf_slice: \S+report\.json missing$")


# Four states after reset

@case("xcheck", "as-built", control=True)
def xcheck_control(context):
    return Run(["tools/xcheck.sh", str(ROOT / "rtl"), str(context.folder)], codes=(0,))


@case("xcheck", "queue-count-unreset")
def xcheck_queue(context):
    rtl = rtl_copy(context, "top/bf_tile_control.sv",
                   "            write_pointer <= '0;\n            queue_count <= '0;\n",
                   "            write_pointer <= '0;\n")
    return Run(["tools/xcheck.sh", str(rtl), str(context.folder / "run")], expect=r"XCHECK FAIL: \d+ errors",
               detail=r"sync_ready x")


@case("xcheck", "ch-tready-unreset")
def xcheck_ready(context):
    rtl = rtl_copy(context, "top/bf_tile_control.sv",
                   "        if (port_rst) begin\n            ch_tready <= 1'b0;\n",
                   "        if (port_rst) begin\n")
    return Run(["tools/xcheck.sh", str(rtl), str(context.folder / "run")], expect=r"XCHECK FAIL: \d+ errors",
               detail=r"port not closed in reset: ch_tready x")


@case("xcheck", "simulator-crash")
def xcheck_crash(context):
    log = context.check_folder / "as-built" / "sim.log"
    read(log)
    return Run(["tools/xcheck.sh", str(ROOT / "rtl"), str(context.folder / "run")], expect=r"simulator exit 1",
               env={"SIM": str(CRASH), "CRASH_SOURCE": str(log)})


@case("xcheck", "missing")
def xcheck_missing(context):
    return Run(["tools/xcheck.sh", str(context.folder / "rtl"), str(context.folder / "run")],
               expect=r"XCHECK FAIL: simulator exit [1-9]")


# Floorplan

@case("floorplan", "as-built", control=True)
def floorplan_control(context):
    return Run([PYTHON, "scripts/check_floorplan.py", "bf_slice", str(context.build / "pnr" / "bf_slice" / "place.def")],
               codes=(0,))


@case("floorplan", "as-built-top", control=True)
def floorplan_top_control(context):
    return Run([PYTHON, "scripts/check_floorplan.py", "bf_top", str(context.build / "pnr" / "bf_top" / "place.def"),
                "--pnr", str(context.build / "pnr")], codes=(0,))


def floorplan_copy(context, level, edit):
    text = read(context.build / "pnr" / level / "place.def")
    layout = context.folder / "place.def"
    text, expect = edit(text)
    layout.write_text(text)
    return Run([PYTHON, "scripts/check_floorplan.py", level, str(layout), "--pnr", str(context.build / "pnr")],
               expect=expect)


@case("floorplan", "slice-core-cut")
def floorplan_slice_core(context):
    # The north 15% of the rows go, so the placed cells share a smaller core.
    def edit(text):
        text = drop_rows(text, lambda y, rank, rows: rank >= int(0.85 * len(rows)))
        return text, r"FAIL utilization: \d+\.\d% of the core with \d+ spare cells"
    return floorplan_copy(context, "bf_slice", edit)


@case("floorplan", "slice-pin-east")
def floorplan_slice_pin(context):
    def edit(text):
        text, pin = move_pin_east(text, r"\S+")
        return text, rf"pin sides: 1 off their edge, first {re.escape(pin)}$"
    return floorplan_copy(context, "bf_slice", edit)


@case("floorplan", "slice-macro-turned")
def floorplan_slice_macro(context):
    def edit(text):
        match = re.search(r"^( *- (\S+) fakeram\w+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", text, re.M)
        if not match:
            raise NoInput("no memory placed N")
        name = match.group(2).replace("\\", "")
        return (text[:match.start()] + match.group(1) + "E ;" + text[match.end():],
                rf"macro pins face the logic: \d+ macros, {re.escape(name)} turned E$")
    return floorplan_copy(context, "bf_slice", edit)


@case("floorplan", "top-partition-turned")
def floorplan_top_partition(context):
    def edit(text):
        match = re.search(r"^( *- (\S+) bf_slice \+ FIXED \( -?\d+ -?\d+ \) )N ;", text, re.M)
        if not match:
            raise NoInput("no slice placed N")
        return (text[:match.start()] + match.group(1) + "S ;" + text[match.end():],
                rf"partitions fixed, south pins to the spine: \d+ partitions, {re.escape(match.group(2))} turned")
    return floorplan_copy(context, "bf_top", edit)


@case("floorplan", "top-pin-east")
def floorplan_top_pin(context):
    def edit(text):
        text, pin = move_pin_east(text, r"vox_\S+")
        return text, rf"east strip free of pins but ch_\*: 1 other pins in the strip, first {re.escape(pin)}$"
    return floorplan_copy(context, "bf_top", edit)


@case("floorplan", "missing")
def floorplan_missing(context):
    return Run([PYTHON, "scripts/check_floorplan.py", "bf_slice", str(context.folder / "place.def")],
               expect=r"DEF: \S+place\.def not found")


@case("floorplan", "missing-run-folder")
def floorplan_missing_folder(context):
    return Run([PYTHON, "scripts/check_floorplan.py", "--flow", "flow", "--pnr", str(context.folder / "pnr")],
               expect=r"bf_slice: no DEF under the run folder")


# Spare cells

SPARE_FILES = ("route.def", "spares.tsv", "route.spares.rpt")


def spares_tree(context, damage):
    """A run folder that links each level's routed DEF, spare pattern and spare report; damage[(level, name)] edits one into a file of its own."""
    pnr = context.folder / "pnr"
    sources = {(level, name): context.build / "pnr" / level / name
               for level in LEVELS + ("bf_top_rev2",) for name in SPARE_FILES}
    sources.update({(cell, "views"): context.build / "pnr" / cell / "views" for cell in PARTITIONS})
    for (level, name), source in sources.items():
        if not source.exists():
            raise NoInput(f"{source} is missing")
        target = pnr / level / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (level, name) in damage:
            target.write_text(damage[(level, name)](read(source)))
        else:
            target.symlink_to(source.resolve())
    return pnr


def spares_run(pnr, *levels, **more):
    command = [PYTHON, "scripts/check_spares.py", "--pnr", str(pnr)]
    for level in levels:
        command += ["--level", level]
    return Run(command, **more)


@case("spares", "as-built", control=True)
def spares_control(context):
    return spares_run(context.build / "pnr", codes=(0,))


@case("spares", "spare-moved")
def spares_moved(context):
    # Five microns east, still on a row and inside the core
    def move(text):
        return substitute_once(r"^( *- spare_0 \S+ \+ FIXED \( )(-?\d+)( -?\d+ \))",
                               lambda match: f"{match.group(1)}{int(match.group(2)) + 5000}{match.group(3)}", text, "bf_slice")
    pnr = spares_tree(context, {("bf_slice", "route.def"): move})
    return spares_run(pnr, "bf_slice", expect=r"^SPARES FAIL: bf_slice: spare_0 moved off its pattern")


@case("spares", "spare-removed")
def spares_removed(context):
    def remove(text):
        return substitute_once(r"^ *- spare_5 [^;]*;\n", "", text, "bf_slice")
    pnr = spares_tree(context, {("bf_slice", "route.def"): remove})
    return spares_run(pnr, "bf_slice", expect=r"^SPARES FAIL: bf_slice: spare_5 missing$")


@case("spares", "input-on-logic")
def spares_input_used(context):
    # Input A of spare_3 leaves its tie for the first net of the logic that
    # a flop drives.
    def rewire(text):
        text = replace_once(text, "( spare_3 A ) ", "", "bf_slice")
        return substitute_once(r"^( *- (?!spare_)\S+ \( \S+ QN \))", r"\1 ( spare_3 A )", text, "bf_slice")
    pnr = spares_tree(context, {("bf_slice", "route.def"): rewire})
    return spares_run(pnr, "bf_slice", expect=r"^SPARES FAIL: bf_slice: net \S+ of a spare reaches \S+/QN")


@case("spares", "not-held")
def spares_not_held(context):
    def release(text):
        return substitute_once(r"^(spare\tspare_7\t.*\t)1$", r"\g<1>0", text, "bf_slice spare report")
    pnr = spares_tree(context, {("bf_slice", "route.spares.rpt"): release})
    return spares_run(pnr, "bf_slice", expect=r"^SPARES FAIL: bf_slice: spare_7 not dont_touch$")


@case("spares", "missing")
def spares_missing(context):
    return spares_run(context.folder / "pnr", "bf_slice", expect=r"^SPARES FAIL: bf_slice: \S+: no DEF$")


# Kept-edge pins of the second revision

def routed_def(context, level):
    path = context.build / "pnr" / level / "route.def"
    if not path.is_file():
        raise NoInput(f"{path} is missing")
    return path


def shift_pin(text, name_pattern, dy, dx=0):
    """DEF text with the first signal pin matching name_pattern moved by dx, dy DEF units; the text and the pin."""
    pin = re.compile(rf"^( *- ({name_pattern}) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL[^;]*?\+ (?:PLACED|FIXED) )"
                     r"\( (-?\d+) (-?\d+) \)", re.M)
    match = pin.search(text)
    if not match:
        raise NoInput(f"no signal pin {name_pattern}")
    moved = f"{match.group(1)}( {int(match.group(3)) + dx} {int(match.group(4)) + dy} )"
    return text[:match.start()] + moved + text[match.end():], match.group(2).replace("\\", "")


def pins_run(context, second, **more):
    return Run([PYTHON, "scripts/compare_pins.py", str(routed_def(context, "bf_top")), str(second),
                "--table", str(context.folder / "pins.rst")], **more)


def pins_copy(context, name_pattern, dy):
    text, pin = shift_pin(read(routed_def(context, "bf_top_rev2")), name_pattern, dy)
    layout = context.folder / "route.def"
    layout.write_text(text)
    return layout, pin


@case("pins", "as-built", control=True)
def pins_control(context):
    return pins_run(context, routed_def(context, "bf_top_rev2"), codes=(0,))


@case("pins", "west-pin-moved")
def pins_west(context):
    # Two M4 tracks north, still on the west edge
    layout, pin = pins_copy(context, r"rst_n", 96)
    return pins_run(context, layout, expect=rf"^FAIL {re.escape(pin)}: moved to \(")


@case("pins", "ch-pin-height")
def pins_height(context):
    # A quarter of the pin pitch, so the order up the edge holds and only
    # the height is wrong.
    layout, pin = pins_copy(context, r"ch_tvalid", 192)
    return pins_run(context, layout, expect=rf"^FAIL {re.escape(pin)}: height [\d.]+ -> [\d.]+ um$")


@case("pins", "missing")
def pins_missing(context):
    return pins_run(context, context.folder / "route.def", expect=r"route\.def: No such file or directory$")


# The top's clk tree: the same depth in both revisions

def routed_netlist(context, level):
    path = context.build / "pnr" / level / "routed.v"
    if not path.is_file():
        raise NoInput(f"{path} is missing")
    return path


def depth_run(context, second, **more):
    return Run([PYTHON, "scripts/tree_depth.py", f"bf_top={routed_netlist(context, 'bf_top')}",
                f"bf_top_rev2={second}"], **more)


@case("tree-depth", "as-built", control=True)
def depth_control(context):
    return depth_run(context, routed_netlist(context, "bf_top_rev2"), codes=(0,))


@case("tree-depth", "leaf-buffer-added")
def depth_leaf(context):
    # One more buffer between a leaf of the second revision and its
    # registers: those registers sit one cell deeper than in the first.
    text = read(routed_netlist(context, "bf_top_rev2"))
    match = re.search(r"^ (BUF\w+_ASAP7_75t_L) (clk_tree_\d+) \(\.A\((\S+)\),\n\s+\.Y\((\S+)\)\);", text, re.M)
    if not match:
        raise NoInput("no leaf of the register tree in the second revision's netlist")
    cell, name, source, leaf_net = match.groups()
    extra = f" {cell} {name}_extra (.A({leaf_net}_extra),\n    .Y({leaf_net}));\n"
    text = text.replace(match.group(0), f" {cell} {name} (.A({source}),\n    .Y({leaf_net}_extra));\n{extra}", 1)
    netlist = context.folder / "routed.v"
    netlist.write_text(text)
    return depth_run(context, netlist, expect=r"^TREE DEPTH FAIL: the revisions' depth tables differ$")


@case("tree-depth", "partition-pin-moved")
def depth_partition(context):
    # Slice 3's pin moved onto the split's pad: one partition pin sits a cell
    # nearer the clk pin than the others.
    text = read(routed_netlist(context, "bf_top_rev2"))
    match = re.search(r"(\bu_slice3 \([^;]*?\.clk\()(\S+)\)", text, re.S)
    if not match:
        raise NoInput("no clk pin of u_slice3 in the second revision's netlist")
    text = text[:match.start(2)] + "clk_trunk_split_pad_2_net" + text[match.end(2):]
    netlist = context.folder / "routed.v"
    netlist.write_text(text)
    return depth_run(context, netlist, expect=r"partition pins lie at different depths")


@case("tree-depth", "missing")
def depth_missing(context):
    return depth_run(context, context.folder / "routed.v", expect=r"^TREE DEPTH FAIL: bf_top_rev2 has no netlist")


# Each revision's pins against the block's pin definition

PIN_DEFINITION = ROOT / "constraints" / "bf_top.pins.tsv"


def definition_run(context, layout, **more):
    return Run([PYTHON, "scripts/compare_pins.py", "--definition", str(PIN_DEFINITION), str(layout)], **more)


def definition_copy(context, level, name_pattern, dy, dx=0):
    text, pin = shift_pin(read(routed_def(context, level)), name_pattern, dy, dx)
    layout = context.folder / "route.def"
    layout.write_text(text)
    return layout, pin


@case("pin-definition", "as-built", control=True)
def definition_control(context):
    return definition_run(context, routed_def(context, "bf_top"), codes=(0,))


@case("pin-definition", "as-built-rev2", control=True)
def definition_control_rev2(context):
    return definition_run(context, routed_def(context, "bf_top_rev2"), codes=(0,))


@case("pin-definition", "vox-pin-moved")
def definition_vox(context):
    # Two M5 tracks east, still on the north edge
    layout, pin = definition_copy(context, "bf_top", r"vox_tdata\[0\]", 0, 96)
    return definition_run(context, layout, expect=rf"^FAIL {re.escape(pin)}: moved to \([\d.]+, [\d.]+\), defined at ")


@case("pin-definition", "ch-pin-moved")
def definition_ch(context):
    # A quarter of the pin pitch up the second revision's east edge
    layout, pin = definition_copy(context, "bf_top_rev2", r"ch_tvalid", 192)
    return definition_run(context, layout, expect=rf"^FAIL {re.escape(pin)}: moved to \([\d.]+, [\d.]+\), defined at ")


@case("pin-definition", "missing")
def definition_missing(context):
    return definition_run(context, context.folder / "route.def", expect=r"route\.def: No such file or directory$")


# Runner

def matches(expect, line):
    return expect(line) if callable(expect) else re.search(expect, line) is not None


def last_line(output):
    lines = [line for line in output.splitlines() if line.strip()]
    return lines[-1] if lines else "no output"


def judge(run, code, output):
    """The FAIL line that shows the expected reason, or an error; one of the two is None."""
    fails = [line for line in output.splitlines() if FAIL_WORD.search(line)]
    if code != 1:
        return None, f"exit {code}, not 1: {last_line(output)}"
    if not fails:
        return None, f"exit 1 without a FAIL line: {last_line(output)}"
    shown = [line for line in fails if matches(run.expect, line)]
    if not shown:
        return None, f"FAIL for another reason: {fails[-1]}"
    if run.detail and not re.search(run.detail, output, re.M):
        return None, f"no {run.detail!r} in the output: {shown[0]}"
    return shown[0], None


def execute(run):
    env = {name: value for name, value in os.environ.items() if name not in ("OUT_FILE", "OUT_DIR", "CRASH_SOURCE")}
    env.update(run.env)
    try:
        result = subprocess.run(run.command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, errors="replace", timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"no result in {TIMEOUT_S} s"
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, default=Path("build/negatives"))
    parser.add_argument("--only", action="append", default=[], help="a check to run, e.g. clock")
    args = parser.parse_args()
    build = args.build.resolve()
    out = args.out.resolve()
    checks = [check for check in dict.fromkeys(check for check, _, _, _ in CASES) if not args.only or check in args.only]
    if not checks:
        print(f"no check named {', '.join(args.only)}")
        return 1
    for check in checks:
        shutil.rmtree(out / check, ignore_errors=True)

    seen = []
    results = {"case": [0, 0], "control": [0, 0]}
    for check, name, control, make in CASES:
        if check not in checks:
            continue
        folder = out / check / name
        folder.mkdir(parents=True)
        label = f"{'CONTROL' if control else 'NEGATIVE'} {check} {name}"
        kind = "control" if control else "case"
        results[kind][1] += 1
        try:
            run = make(Context(build, folder, out / check))
        except (NoInput, OSError) as error:
            print(f"{label}: ERROR no input to run on, {error}", flush=True)
            continue
        code, output = execute(run)
        if code is None:
            print(f"{label}: ERROR {output}", flush=True)
            continue
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "check.log").write_text(output)

        if control:
            ok = code in run.codes
            results[kind][0] += ok
            print(f"{label}: {'as built' if ok else 'ERROR'}, exit {code}: {last_line(output)}", flush=True)
            continue
        line, error = judge(run, code, output)
        if error:
            print(f"{label}: ERROR {error}", flush=True)
            continue
        results[kind][0] += 1
        seen.append(f"{check}\t{name}\t{line}")
        print(f"{label}: FAIL seen as expected", flush=True)

    (out / "seen.tsv").write_text("".join(f"{line}\n" for line in seen))
    passed, total = results["case"]
    controls, control_total = results["control"]
    print(f"{passed} of {total} negative cases failed as expected; "
          f"{controls} of {control_total} controls ran as built (see {out / 'seen.tsv'})")
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
