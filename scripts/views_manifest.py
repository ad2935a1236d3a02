#!/usr/bin/env python3
"""Manifest of the hand-off views that stay out of the repository.

    views_manifest.py MANIFEST --note TEXT [--netlist-limit BYTES] FILE..

Each FILE gives a row: name, bytes and sha256. A netlist (.v) is listed only
if it is over the limit; a smaller one is committed as it is.
"""

import argparse
import hashlib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("manifest", type=Path)
    parser.add_argument("files", type=Path, nargs="+")
    parser.add_argument("--note", required=True)
    parser.add_argument("--netlist-limit", type=int, default=6_000_000)
    args = parser.parse_args()

    rows = []
    for path in sorted(args.files, key=lambda path: path.name):
        size = path.stat().st_size
        if path.suffix == ".v" and size <= args.netlist_limit:
            continue
        rows.append(f"{path.name}\t{size}\t{sha256(path)}")
    lines = [f"# {args.note}", "name\tbytes\tsha256"] + rows
    args.manifest.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
