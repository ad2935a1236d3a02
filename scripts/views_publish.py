#!/usr/bin/env python3
"""Copy a revision's small hand-off views from the build into the repository.

    views_publish.py BUILD_DIR VIEWS_DIR

Every LEF, Liberty, SDC, table and netlist of BUILD_DIR is copied, except
the files that its MANIFEST.tsv lists. Files of those kinds already in
VIEWS_DIR are removed first, so that none is left from an older build.
"""

import shutil
import sys
from pathlib import Path

KINDS = (".lef", ".lib", ".sdc", ".tsv", ".v")


def main():
    build, views = Path(sys.argv[1]), Path(sys.argv[2])
    manifest = build / "MANIFEST.tsv"
    listed = {line.split("\t")[0] for line in manifest.read_text().splitlines()[2:]}
    chosen = sorted(path for path in build.iterdir()
                    if path.is_file() and path.suffix in KINDS and path.name not in listed)
    if not any(path.suffix == ".lef" for path in chosen):
        sys.exit(f"views_publish: no views in {build}")

    views.mkdir(parents=True, exist_ok=True)
    for path in views.iterdir():
        if path.is_file() and path.suffix in KINDS:
            path.unlink()
    for path in chosen:
        shutil.copyfile(path, views / path.name)
    print(f"views_publish: {len(chosen)} files to {views}")


if __name__ == "__main__":
    main()
