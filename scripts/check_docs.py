#!/usr/bin/env python3
"""Build the project's reStructuredText with docutils and report every warning."""

import argparse
import re
import sys
from pathlib import Path

MESSAGE = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<type>[A-Z]+)/(?P<level>\d)\) (?P<text>.*)$")
WARNING_LEVEL = 2
NEVER_HALT = 5


class Collector:
    def __init__(self):
        self.messages = []

    def write(self, text):
        first, _, _ = text.strip().partition("\n")
        self.messages.append(first)

    def flush(self):
        pass


def default_files():
    return [Path("README.rst")] + sorted(Path("doc").glob("*.rst")) + sorted(Path("runs").glob("*.rst"))


def build(path, publish_doctree):
    try:
        text = path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}:?: cannot read ({error})"]

    # report_level counts from INFO (1), so WARNING (2) is the lowest level
    # that reaches the collector
    collector = Collector()
    settings = {
        "report_level": WARNING_LEVEL,
        "halt_level": NEVER_HALT,
        "warning_stream": collector,
        "input_encoding": "utf-8",
    }
    stopped = []
    try:
        publish_doctree(text, source_path=str(path), settings_overrides=settings)
    except Exception as error:
        stopped.append(f"{path}:?: docutils stopped ({type(error).__name__}: {error})")
    return [line_of(path, message) for message in collector.messages] + stopped


def line_of(path, message):
    match = MESSAGE.match(message)
    if not match:
        return f"{path}:?: {message}"
    return f"{match['source'] or path}:{match['line'] or '?'}: {match['type']}: {match['text']}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="*", type=Path)
    args = parser.parse_args()

    try:
        from docutils.core import publish_doctree
    except ImportError as error:
        print(f"DOCS FAIL: docutils is not installed ({error})")
        return 1

    files = args.files or default_files()
    failed = 0
    for path in files:
        lines = build(path, publish_doctree)
        for line in lines:
            print(line)
        if lines:
            failed += 1

    if failed:
        print(f"DOCS FAIL: {failed} of {len(files)} files with messages")
        return 1
    print(f"DOCS PASS: {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
