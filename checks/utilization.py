#!/usr/bin/env python3
"""Cell and macro area over core area of a layout."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from layout import LayoutError, read_def, read_lef  # noqa: E402

# Fill added at the end of the flow is not part of the design's area
FILL = re.compile(r"^(FILLER|DECAP)")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target in points")
    parser.add_argument("--area-from", metavar="DEF", help="layout whose cells and SRAMs are counted, as the "
                        "floorplan of the starting netlist; the core is still that of the first DEF")
    args = parser.parse_args()

    print(f"utilization: reading {len(args.lef)} LEFs and {args.def_file}")
    try:
        sizes, sites = read_lef(args.lef)
        layout = read_def(args.def_file)
        if args.area_from:
            print(f"utilization: counting the cells and SRAMs of {args.area_from}")
            counted = read_def(args.area_from)
        else:
            counted = layout
    except (LayoutError, OSError) as error:
        print(f"utilization: {error}")
        sys.exit("UTILIZATION FAIL")
    units = layout["units"]

    # Area by kind, in square microns
    unknown = sorted({c["master"] for c in layout["components"] + counted["components"]} - set(sizes))
    if unknown:
        print(f"utilization: no LEF size for {', '.join(unknown[:5])}")
        sys.exit("UTILIZATION FAIL")
    macro_area = cell_area = 0.0
    macros = cells = fill = 0
    for component in counted["components"]:
        width, height = sizes[component["master"]]
        if FILL.match(component["master"]):
            fill += 1
        elif component["master"].startswith("fakeram"):
            macros += 1
            macro_area += width * height
        else:
            cells += 1
            cell_area += width * height

    # SRAMs of the layout as placed
    boxes = []
    for component in layout["components"]:
        width, height = sizes[component["master"]]
        if component["master"].startswith("fakeram"):
            if component["x"] is None:
                print(f"utilization: SRAM {component['name']} is not placed")
                sys.exit("UTILIZATION FAIL")
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["x"] / units, component["y"] / units
            boxes.append((x, y, x + width, y + height))

    # Core as the extent of the rows and the SRAMs placed in it
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sites:
            print(f"utilization: no LEF size for site {site}")
            sys.exit("UTILIZATION FAIL")
        site_width, site_height = sites[site]
        x, y = x / units, y / units
        width = (across - 1) * step_x / units + site_width
        height = (up - 1) * step_y / units + site_height
        boxes.append((x, y, x + width, y + height))
    if not layout["rows"]:
        print("utilization: the layout has no rows, so its core is unknown")
        sys.exit("UTILIZATION FAIL")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = [value / units for value in layout["die"]]
    print(f"utilization: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")

    # Share of the core against the target
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"utilization: {cells} standard cells {cell_area:.1f} um2, {macros} SRAMs {macro_area:.1f} um2, "
          f"{fill} fill cells left out")
    digits = 2 if args.tolerance < 0.1 else 1
    print(f"utilization: {utilization:.{digits}f}% of the core, target {args.target:g}% within {args.tolerance:g} points")
    if abs(utilization - args.target) > args.tolerance:
        sys.exit("UTILIZATION FAIL")
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
