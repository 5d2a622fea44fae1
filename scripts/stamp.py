#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs."""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP FILE.. -- SETTINGS..")
    split = sys.argv.index("--")
    stamp = Path(sys.argv[1])
    files = sys.argv[2:split]
    settings = " ".join(sys.argv[split + 1:])

    # Hash each input's content and the stage's settings
    digest = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    digest.update(settings.encode())
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees a new date only then
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
