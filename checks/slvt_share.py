#!/usr/bin/env python3
"""SLVT share of the standard cells."""

import argparse
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from layout import LayoutError, read_def  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Cells without logic, which would only dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="a DEF or a gate netlist")
    parser.add_argument("--top", default="tomatillo_bm")
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    args = parser.parse_args()

    # Masters of every cell
    print(f"slvt_share: reading {args.input}")
    try:
        # A hand-written layout in tests/cases is a DEF kept under a text name
        if args.input.endswith((".def", "_def.txt")):
            masters = Counter(component["master"] for component in read_def(args.input)["components"])
        elif args.input.endswith((".v", ".sv")):
            masters = Counter(master for master, _pins in Netlist(args.input, args.top).cells.values())
        else:
            raise LayoutError(f"{args.input} is neither a DEF nor a Verilog netlist")
    except (LayoutError, NetlistError, OSError) as error:
        print(f"slvt_share: {error}")
        sys.exit("SLVT SHARE FAIL")

    # Sort by flavour
    flavours = Counter()
    left_out = Counter()
    for master, count in masters.items():
        suffix = FLAVOUR.search(master)
        if master.startswith("fakeram"):
            left_out["SRAM"] += count
        elif suffix and PHYSICAL.match(master):
            left_out["tap, filler and decap"] += count
        elif suffix:
            flavours[suffix.group(1)] += count
        else:
            print(f"slvt_share: {master} is neither a kit cell nor an SRAM")
            sys.exit("SLVT SHARE FAIL")
    cells = sum(flavours.values())
    if cells == 0:
        print("slvt_share: no standard cell found")
        sys.exit("SLVT SHARE FAIL")

    # Share against the limit
    for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"slvt_share: {label:<5} {flavours[tag]:>7} cells {100.0 * flavours[tag] / cells:6.1f}%")
    for kind, count in sorted(left_out.items()):
        print(f"slvt_share: {count} {kind} cells left out")
    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: SLVT {share:.1f}% of {cells} standard cells, limit {args.limit:g}%")
    if verdict == "FAIL":
        sys.exit(f"SLVT SHARE {verdict}")
    print(f"SLVT SHARE {verdict}")


if __name__ == "__main__":
    main()
