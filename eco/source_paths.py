#!/usr/bin/env python3
"""Point the patched copy's design description at the copy"""

import json
import sys
from pathlib import Path


def main():
    source = Path(sys.argv[1])
    path = source / "design.json"
    design = json.loads(path.read_text())

    # prefix the copy's sources, bench and cases
    prefix = source.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]

    # tell the patched bench where its cases are
    bench["defines"] = [f'CASES_DIR="{prefix}tests/cases/"']

    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"source_paths: {path} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
