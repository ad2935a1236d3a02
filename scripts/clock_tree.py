#!/usr/bin/env python3
"""Clock insertion and skew of clk across the top and its partitions, from the timer's arrivals.

The arrival at a partition's flop is the top's arrival at that partition
instance's clk pin plus the partition's own insertion from its clk port.
Every copy of a partition counts with its own top arrival.
"""

import argparse
import math
import sys
from pathlib import Path

LIMIT_INSERTION_PS = 590.0
LIMIT_SKEW_PS = 100.0
TARGET_INSERTION_PS = 550.0
TARGET_SKEW_PS = 60.0
TARGET_PORT_OFFSET_PS = 30.0
TARGET_TOP_TO_PIN_PS = 300.0
TARGET_PARTITION_PS = 250.0
CLOCK = "clk"


class ReadError(Exception):
    pass


def read_arrivals(path):
    """Header facts, port arrivals and sinks {pin: (kind, ref, port register, arrival)} of clk."""
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    header = {}
    ports = {}
    sinks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if line.startswith("#"):
            words = line[1:].split()
            header = dict(zip(words[0::2], words[1::2]))
        elif fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = float(fields[2])
        elif fields[0] == "sink" and len(fields) == 7:
            _, pin, kind, ref, port_flag, clock, arrival = fields
            value = float(arrival)
            if clock == CLOCK:
                if math.isnan(value):
                    raise ReadError(f"{path}:{number}: no arrival at {pin}")
                sinks[pin] = (kind, ref, port_flag == "port", value)
        else:
            raise ReadError(f"{path}:{number}: unread line")
    if "level" not in header or CLOCK not in ports:
        raise ReadError(f"{path}: no header or no {CLOCK} port")
    if not sinks:
        raise ReadError(f"{path}: no sink on {CLOCK}")
    return header, ports, sinks


def port_offset(sinks):
    arrivals = [arrival for kind, _, _, arrival in sinks.values() if kind != "partition"]
    mean = sum(arrivals) / len(arrivals)
    offsets = [abs(arrival - mean) for kind, _, port, arrival in sinks.values() if port and kind != "partition"]
    return mean, max(offsets, default=0.0), len(offsets)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=Path, help="arrivals of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=FILE",
                        help="arrivals of a hardened partition")
    args = parser.parse_args()

    try:
        partitions = {}
        for item in args.partition:
            cell, _, path = item.partition("=")
            partitions[cell] = read_arrivals(Path(path))
        top = read_arrivals(args.top) if args.top else None
    except (ReadError, ValueError) as error:
        print(f"CLOCK FAIL: {error}")
        return 1

    ideal = [header["level"] for header, _, _ in partitions.values() if header.get("ideal") == "1"]
    notes = []
    totals = {}
    for cell, (header, ports, sinks) in partitions.items():
        local = {pin: arrival - ports[CLOCK] for pin, (kind, _, _, arrival) in sinks.items()}
        mean, offset, count = port_offset(sinks)
        flops = [value for pin, value in local.items() if sinks[pin][0] == "flop"]
        print(f"clock: {cell} own insertion {min(local.values()):.1f} to {max(local.values()):.1f} ps "
              f"({len(flops)} flops, {len(local) - len(flops)} macros), mean {mean:.1f}, "
              f"{count} port registers within {offset:.1f} ps of it")
        if max(local.values()) > TARGET_PARTITION_PS:
            notes.append(f"{cell} insertion over the target of {TARGET_PARTITION_PS:.0f} ps")
        if offset > TARGET_PORT_OFFSET_PS:
            notes.append(f"{cell} port registers {offset:.1f} ps from the mean, target {TARGET_PORT_OFFSET_PS:.0f}")

    if top is None:
        print("CLOCK FAIL: no arrivals of the top, so nothing across the levels can be judged")
        return 1

    header, ports, sinks = top
    if header.get("ideal") == "1":
        ideal.append(header["level"])
    instances = {pin: value for pin, (kind, ref, _, value) in sinks.items() if kind == "partition"}
    for pin, (kind, ref, _, value) in sinks.items():
        if kind == "partition":
            if ref not in partitions:
                print(f"CLOCK FAIL: no arrivals of {ref}, placed as {pin}")
                return 1
            _, partition_ports, partition_sinks = partitions[ref]
            instance = pin.rsplit("/", 1)[0]
            for inner, (_, _, _, arrival) in partition_sinks.items():
                totals[f"{instance}/{inner}"] = value + arrival - partition_ports[CLOCK]
        else:
            totals[pin] = value
    # A partition missing from the top's arrivals would drop all its flops
    # from the figure, so it fails rather than judge the rest.
    placed = {ref for kind, ref, _, _ in sinks.values() if kind == "partition"}
    unplaced = sorted(set(partitions) - placed)
    if not instances or unplaced:
        print(f"CLOCK FAIL: no arrival at the clk pin of {', '.join(unplaced) or 'any partition'} in the top")
        return 1
    worst_pin = max(instances, key=instances.get)
    print(f"clock: top arrival at partition pins {min(instances.values()):.1f} to "
          f"{max(instances.values()):.1f} ps (latest {worst_pin})")
    if max(instances.values()) > TARGET_TOP_TO_PIN_PS:
        notes.append(f"top arrival at a partition pin over the target of {TARGET_TOP_TO_PIN_PS:.0f} ps")
    own = {pin: value for pin, value in sinks.items() if value[0] != "partition"}
    if own:
        mean, offset, count = port_offset(own)
        print(f"clock: top own sinks {len(own)}, mean {mean:.1f} ps, {count} port registers within {offset:.1f} ps of it")
        if offset > TARGET_PORT_OFFSET_PS:
            notes.append(f"top port registers {offset:.1f} ps from the mean, target {TARGET_PORT_OFFSET_PS:.0f}")

    latest = max(totals, key=totals.get)
    earliest = min(totals, key=totals.get)
    insertion = totals[latest]
    skew = insertion - totals[earliest]
    print(f"clock: latest {insertion:.1f} ps at {latest}")
    print(f"clock: earliest {totals[earliest]:.1f} ps at {earliest}")
    if insertion > TARGET_INSERTION_PS:
        notes.append(f"insertion over the target of {TARGET_INSERTION_PS:.0f} ps")
    if skew > TARGET_SKEW_PS:
        notes.append(f"skew over the target of {TARGET_SKEW_PS:.0f} ps")
    for note in notes:
        print(f"clock: note: {note}")

    figure = (f"insertion {insertion:.1f} ps (limit {LIMIT_INSERTION_PS:.0f}), skew {skew:.1f} ps "
              f"(limit {LIMIT_SKEW_PS:.0f}) over {len(totals)} sinks of {CLOCK}")
    if ideal:
        print(f"CLOCK DRY RUN: {figure}; ideal clocks at {', '.join(sorted(set(ideal)))}, so the figure means nothing")
        return 3
    if insertion > LIMIT_INSERTION_PS or skew > LIMIT_SKEW_PS:
        print(f"CLOCK FAIL: {figure}")
        return 1
    print(f"CLOCK PASS: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
