#!/usr/bin/env python3
"""B0 standard-cell area against A0's."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from layout import LayoutError, read_def, read_lef  # noqa: E402

# Fill, decap cells and taps are left out, because B0 deletes the taps of the
# strip and fills its rows anew
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def cell_area(layout, sizes, label):
    area = 0.0
    count = 0
    for component in layout["components"]:
        master = component["master"]
        if master.startswith("fakeram") or LEFT_OUT.match(master):
            continue
        if master not in sizes:
            raise LayoutError(f"{label}: no LEF size for {master}")
        if component["x"] is None:
            raise LayoutError(f"{label}: {component['name']} is not placed")
        width, height = sizes[master]
        area += width * height
        count += 1
    return area, count


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0_def", metavar="A0_DEF")
    parser.add_argument("b0_def", metavar="B0_DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--limit", type=float, required=True, help="largest growth in percent")
    args = parser.parse_args()

    print(f"b0 cell area: reading {len(args.lef)} LEFs, {args.a0_def} and {args.b0_def}")
    try:
        sizes, _ = read_lef(args.lef)
        a0_area, a0_cells = cell_area(read_def(args.a0_def), sizes, "A0")
        b0_area, b0_cells = cell_area(read_def(args.b0_def), sizes, "B0")
    except (LayoutError, OSError) as error:
        print(f"b0 cell area: {error}")
        sys.exit("B0 CELL AREA FAIL")
    if a0_area <= 0:
        print("b0 cell area: A0 has no standard cells")
        sys.exit("B0 CELL AREA FAIL")

    growth = 100.0 * (b0_area - a0_area) / a0_area
    print(f"b0 cell area: A0 {a0_cells} cells {a0_area:.1f} um2, B0 {b0_cells} cells {b0_area:.1f} um2, "
          f"without fill, decap cells and taps")
    print(f"b0 cell area: {growth:+.2f}% against A0, limit +{args.limit:g}%")
    if growth > args.limit:
        sys.exit("B0 CELL AREA FAIL")
    print("B0 CELL AREA PASS")


if __name__ == "__main__":
    main()
