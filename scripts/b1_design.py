#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project's root."""

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: b1_design.py PATCHED_DESIGN.json PATCHED_ROOT OUT.json")
    source, root, out = Path(sys.argv[1]), sys.argv[2].rstrip("/"), Path(sys.argv[3])
    design = json.loads(source.read_text())

    # Point the RTL and the bench at the patched files
    design["files"] = [f"{root}/{name}" for name in design["files"]]
    design["inc"] = [f"{root}/{name}" for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{root}/{name}" for name in bench.get("inc", [])]
    for name in design["files"] + bench["files"]:
        if not Path(name).is_file():
            sys.exit(f"b1_design: {name} is not in the patched copy")

    # Rewrite only on a change
    text = json.dumps(design, indent=2) + "\n"
    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"b1_design: wrote {out}")


if __name__ == "__main__":
    main()
