#!/usr/bin/env python3
"""Run named shell steps in order, each to the end, and count them.

Each step's output goes to LOG/NAME.log. A step passes when it exits 0.
The last line is 'N passed, N failed', and the exit code is 1 if any failed.
"""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()
    args.log.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for step in args.steps:
        name, _, command = step.partition("=")
        log = args.log / f"{name}.log"
        start = time.monotonic()
        with log.open("w") as out:
            code = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        if code == 0:
            passed += 1
            print(f"PASS {name} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.0f} s, exit {code}); last lines of {log}:", flush=True)
            for line in log.read_text(errors="replace").splitlines()[-15:]:
                print(f"    {line}", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
