#!/usr/bin/env python3
"""B1 pins against B0's."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from b0_pins import edge  # noqa: E402
from layout import LayoutError, read_pins  # noqa: E402


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("b0_def", metavar="B0_DEF")
    parser.add_argument("b1_def", metavar="B1_DEF")
    args = parser.parse_args()

    print(f"b1 pins: reading {args.b0_def} and {args.b1_def}")
    try:
        b0 = read_pins(args.b0_def)
        b1 = read_pins(args.b1_def)
    except (LayoutError, OSError) as error:
        print(f"b1 pins: {error}")
        sys.exit("B1 PINS FAIL")
    failures = []

    # Same units, die and ports
    if b0["units"] != b1["units"]:
        failures.append(f"units differ, {b0['units']} in B0 against {b1['units']}")
    if b0["die"] != b1["die"]:
        failures.append(f"the die is {b1['die']}, B0 has {b0['die']}")
    for name in sorted(set(b0["pins"]) - set(b1["pins"])):
        failures.append(f"{name} is missing from B1")
    for name in sorted(set(b1["pins"]) - set(b0["pins"])):
        failures.append(f"{name} is not in B0")
    print(f"b1 pins: {len(b0['pins'])} ports in B0, {len(b1['pins'])} in B1")

    # Every pin keeps its use, layer and shapes, edge by edge
    kept = {"west": 0, "east": 0, "south": 0, "north": 0, "supply": 0}
    totals = dict.fromkeys(kept, 0)
    for name, pin in sorted(b0["pins"].items()):
        side = "supply" if pin["use"] in ("POWER", "GROUND") else edge(pin, b0["die"])
        if side is None:
            failures.append(f"{name} is on no single edge of B0")
            continue
        totals[side] += 1
        if name not in b1["pins"]:
            continue
        other = b1["pins"][name]
        if other["use"] != pin["use"] or other["boxes"] != pin["boxes"]:
            failures.append(f"{side} pin {name} is at {other['boxes']}, B0 has {pin['boxes']}")
        else:
            kept[side] += 1
    print("b1 pins: " + ", ".join(f"{kept[side]} of {totals[side]} {side}" for side in kept) + " as in B0")

    if failures:
        for failure in failures[:40]:
            print(f"  FAIL {failure}")
        print(f"b1 pins: {len(failures)} findings")
        sys.exit("B1 PINS FAIL")
    print("B1 PINS PASS")


if __name__ == "__main__":
    main()
