#!/usr/bin/env python3
"""Copy a view written by the layout tool into the hand-off folder.

    views_copy.py SOURCE TARGET --note TEXT

The tool's first-line header is replaced by the note, in the comment syntax
of the file's kind (.lef, .lib, .sdc or .v). The copy is refused if it
names a folder of the build machine, or if a netlist still holds fill, decap
or tap cells.
"""

import argparse
import re
import sys
from pathlib import Path

COMMENT = {".lef": "# {}\n", ".lib": "/* {} */\n", ".sdc": "# {}\n", ".v": "// {}\n"}
ABSOLUTE = re.compile(r"(?<![\w.~-])/(?:opt|var|work|home|tmp|root|usr|mnt|srv)/\S*")
PHYSICAL = re.compile(r"^\s*((?:FILLER|DECAP|TAPCELL)\w*)\s+\S+\s*\(", re.M)


def convert(text, suffix, note):
    lines = text.splitlines(keepends=True)
    if lines and "generated-by:" in lines[0]:
        lines = lines[1:]
    body = "".join(lines)

    # write_sdc names the driving cell's library, which is the slow corner's.
    # A session of another corner has no such library and stops, so the
    # cell is left to be found by its own name.
    if suffix == ".sdc":
        body = re.sub(r"^(set_driving_cell) -library \S+", r"\1", body, flags=re.M)

    problems = []
    if "generated-by:" in body:
        problems.append("a header of the layout tool is left inside")
    found = ABSOLUTE.search(body)
    if found:
        problems.append(f"names the folder {found[0]}")
    if suffix == ".v":
        cells = sorted(set(PHYSICAL.findall(body)))
        if cells:
            problems.append(f"holds physical-only cells ({', '.join(cells[:4])})")
    return COMMENT[suffix].format(note) + body, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--note", required=True)
    args = parser.parse_args()

    suffix = args.target.suffix
    if suffix not in COMMENT:
        sys.exit(f"views_copy: no comment syntax for {suffix} files")
    text, problems = convert(args.source.read_text(), suffix, args.note)
    if problems:
        sys.exit(f"views_copy: FAIL {args.source}: {'; '.join(problems)}")
    args.target.write_text(text)


if __name__ == "__main__":
    main()
