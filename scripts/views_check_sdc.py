#!/usr/bin/env python3
"""Check a hand-off SDC and the logs of the fresh sessions that read it back.

    views_check_sdc.py SDC LOG..

The SDC must stand alone: no source, no call of the sign-off's helpers, no
folder of the build machine. Each log must show read_sdc started and done,
with no warning or error in between. Prints PASS or FAIL and exits 0 or 1.
"""

import re
import sys
from pathlib import Path

FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "a source command"),
    (re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival|clock_arrival::)"), "a call of the sign-off's clock arrival helpers"),
    (re.compile(r"(?<![\w.~-])/(?:opt|var|work|home|tmp|root|usr|mnt|srv)/"), "a folder of the build machine"),
    (re.compile(r"\[\s*expr\b"), "an expression left to evaluate"),
]
START = "readback: read_sdc "
DONE = "readback: done"
TROUBLE = re.compile(r"\b(?:WARNING|ERROR)\b|^Error", re.I)


def check(sdc, logs):
    reasons = []
    if not sdc.is_file():
        return [f"{sdc} missing"]
    text = sdc.read_text()
    for pattern, what in FORBIDDEN:
        if pattern.search(text):
            reasons.append(f"{sdc.name} holds {what}")
    if not re.search(r"^create_clock\b", text, re.M):
        reasons.append(f"{sdc.name} creates no clock")
    if not re.search(r"^set_(?:input|output)_delay\s+-?\d", text, re.M):
        reasons.append(f"{sdc.name} has no port delay given as a number")

    for log in logs:
        if not log.is_file():
            reasons.append(f"{log.name} missing")
            continue
        lines = log.read_text().splitlines()
        starts = [index for index, line in enumerate(lines) if line.startswith(START)]
        if len(starts) != 1 or lines[starts[0]][len(START):].strip() != str(sdc):
            reasons.append(f"{log.name}: read_sdc of {sdc} not started once")
            continue
        if DONE not in lines[starts[0]:]:
            reasons.append(f"{log.name}: read_sdc did not finish")
            continue
        between = lines[starts[0] + 1:lines.index(DONE, starts[0])]
        trouble = [line for line in between if TROUBLE.search(line)]
        if trouble:
            reasons.append(f"{log.name}: {len(trouble)} warnings or errors, first: {trouble[0][:160]}")
    return reasons


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: views_check_sdc.py SDC LOG..")
    sdc, logs = Path(sys.argv[1]), [Path(name) for name in sys.argv[2:]]
    reasons = check(sdc, logs)
    if reasons:
        for reason in reasons:
            print(f"views sdc: FAIL {reason}")
        sys.exit(1)
    print(f"views sdc: PASS {sdc} (read back in {len(logs)} fresh sessions)")


if __name__ == "__main__":
    main()
