#!/usr/bin/env python3
"""Copies of a revision's views, each with one fault from a list."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def groups(lines):
    # (first, last) line of every brace group, with its opening line
    stack = []
    for index, line in enumerate(lines):
        if line.rstrip().endswith("{"):
            stack.append(index)
        elif line.strip().startswith("}"):
            first = stack.pop()
            yield first, index


def drop_groups(text, wanted):
    lines = text.splitlines(keepends=True)
    dropped = sorted((first, last) for first, last in groups(lines) if wanted(lines, first, last))
    keep = []
    skip_to = -1
    for first, last in dropped:
        if first > skip_to:
            keep.append((first, last))
            skip_to = last
    removed = {index for first, last in keep for index in range(first, last + 1)}
    return "".join(line for index, line in enumerate(lines) if index not in removed), len(keep)


def lef_drop_pin(text, name):
    return re.subn(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", "", text, flags=re.M | re.S)


def lef_block_layer(text, layer):
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return re.subn(rf"(^    LAYER {layer} ;\n)(?:     RECT [^\n]*\n)+",
                   rf"\g<1>     RECT  0 0 {width} {height} ;\n", text, flags=re.M)


def liberty_drop_pin(text, name):
    return drop_groups(text, lambda lines, first, last: re.match(rf'\s*pin\("{re.escape(name)}"\)', lines[first]))


def liberty_drop_clock(text, clock):
    def related(lines, first, last):
        return lines[first].strip().startswith("timing()") and any(
            f'related_pin : "{clock}"' in line for line in lines[first:last])
    return drop_groups(text, related)


def spef_drop_net(text, name):
    number = re.search(rf"^(\*\d+) {re.escape(name)}$", text, re.M)
    key = re.escape(number.group(1)) if number else re.escape(name)
    return re.subn(rf"^\*D_NET {key} .*?^\*END\n", "", text, flags=re.M | re.S)


def add_line(text, line):
    return text + line + "\n", 1


FAULTS = {
    "drop-pin": {".lef": lef_drop_pin, ".lib": liberty_drop_pin},
    "block-layer": {".lef": lef_block_layer},
    "drop-clock": {".lib": liberty_drop_clock},
    "drop-net": {".spef": spef_drop_net},
    "add-line": {".sdc": add_line},
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults")
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--design", required=True)
    parser.add_argument("-o", "--output", required=True, help="folder for the faulty copies")
    args = parser.parse_args()

    views = Path(args.views)
    output = Path(args.output)
    shutil.rmtree(output, ignore_errors=True)
    lines = [line for line in Path(args.faults).read_text().splitlines()[1:] if line.strip()]
    for number, line in enumerate(lines, 1):
        fault, _, finding = line.partition(" | ")
        suffix, kind, *rest = fault.split(maxsplit=2)
        target = f"{args.design}{suffix}"
        folder = output / str(number)
        folder.mkdir(parents=True)

        # Link every view but the faulty one
        for path in views.iterdir():
            if path.is_file() and path.name != target:
                (folder / path.name).symlink_to(path.resolve())
        if kind != "missing":
            change = FAULTS.get(kind, {}).get(Path(target).suffix)
            if change is None:
                sys.exit(f"view_faults: line {number + 1}: no fault {kind} for {target}")
            text, count = change((views / target).read_text(), rest[0] if rest else "")
            if count == 0:
                sys.exit(f"view_faults: line {number + 1}: {kind} {rest[0] if rest else ''} changed nothing in {target}")
            (folder / target).write_text(text)
        (folder / "finding.txt").write_text(finding.strip() + "\n")
        print(f"view_faults: {folder}: {target} {kind} {rest[0] if rest else ''}".rstrip())


if __name__ == "__main__":
    main()
