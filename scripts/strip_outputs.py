#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into plain wires."""

import argparse
import re
from pathlib import Path


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{top} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    args.output.write_text(strip(args.netlist.read_text(), args.top, args.port))


if __name__ == "__main__":
    main()
