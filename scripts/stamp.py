#!/usr/bin/env python3
"""Write a hash of the named files' names and contents to a stamp, only when it changes.

make compares the stamp's date with its targets, so a stage is redone when
the content of an input changes and not when a file is merely touched.
"""

import hashlib
import sys
from pathlib import Path


def main():
    stamp, inputs = Path(sys.argv[1]), sys.argv[2:]
    digest = hashlib.sha256()
    for name in inputs:
        digest.update(name.encode() + b"\0")
        digest.update(Path(name).read_bytes())
        digest.update(b"\0")
    line = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()
