#!/usr/bin/env python3
"""B0 pins against A0's."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from layout import LayoutError, read_pins  # noqa: E402

SUPPLY = ("POWER", "GROUND")


def edge(pin, die):
    # The die edge that a signal pin's shape touches
    _, x0, y0, x1, y1 = pin["boxes"][0]
    touching = [name for name, touches in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                           ("south", y0 == die[1]), ("north", y1 == die[3])) if touches]
    return touching[0] if len(touching) == 1 else None


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("a0_def", metavar="A0_DEF")
    parser.add_argument("b0_def", metavar="B0_DEF")
    args = parser.parse_args()

    print(f"b0 pins: reading {args.a0_def} and {args.b0_def}")
    try:
        a0 = read_pins(args.a0_def)
        b0 = read_pins(args.b0_def)
    except (LayoutError, OSError) as error:
        print(f"b0 pins: {error}")
        sys.exit("B0 PINS FAIL")
    if a0["units"] != b0["units"]:
        print(f"b0 pins: units differ, {a0['units']} against {b0['units']}")
        sys.exit("B0 PINS FAIL")
    units = a0["units"]
    failures = []

    # Same ports in both
    for name in sorted(set(a0["pins"]) - set(b0["pins"])):
        failures.append(f"{name} is missing from B0")
    for name in sorted(set(b0["pins"]) - set(a0["pins"])):
        failures.append(f"{name} is not in A0")
    print(f"b0 pins: {len(a0['pins'])} ports in A0, {len(b0['pins'])} in B0")

    # The strip is what the die lost at the north edge
    if a0["die"][:3] != b0["die"][:3]:
        failures.append(f"the die moved at the west, south or east edge: {a0['die']} against {b0['die']}")
    strip = a0["die"][3] - b0["die"][3]
    print(f"b0 pins: strip of {strip / units:.3f} um")

    # Signal pins by edge, in A0
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in a0["pins"].items():
        if pin["use"] in SUPPLY:
            continue
        if len(pin["boxes"]) != 1:
            failures.append(f"{name} has {len(pin['boxes'])} shapes in A0")
            continue
        side = edge(pin, a0["die"])
        if side is None:
            failures.append(f"{name} is on no single edge of A0")
            continue
        edges[side].append(name)
    print("b0 pins: A0 has " + ", ".join(f"{side} {len(names)}" for side, names in edges.items()))

    # West, east and south pins keep their layer and shape in place
    for side in ("west", "east", "south"):
        kept = 0
        for name in edges[side]:
            if name not in b0["pins"]:
                continue
            if b0["pins"][name]["boxes"] != a0["pins"][name]["boxes"]:
                failures.append(f"{side} pin {name} is at {b0['pins'][name]['boxes']}, "
                                f"A0 has {a0['pins'][name]['boxes']}")
            else:
                kept += 1
        print(f"b0 pins: {kept} of {len(edges[side])} {side} pins where A0 has them")

    # North pins move down by the strip, each on the new edge
    moved = 0
    for name in edges["north"]:
        if name not in b0["pins"]:
            continue
        expected = [(layer, x0, y0 - strip, x1, y1 - strip) for layer, x0, y0, x1, y1 in a0["pins"][name]["boxes"]]
        if b0["pins"][name]["boxes"] != expected:
            failures.append(f"north pin {name} is at {b0['pins'][name]['boxes']}, not {strip / units:.3f} um "
                            f"below A0's {a0['pins'][name]['boxes']}")
        elif edge(b0["pins"][name], b0["die"]) != "north":
            failures.append(f"north pin {name} is not on B0's north edge")
        else:
            moved += 1
    print(f"b0 pins: {moved} of {len(edges['north'])} north pins moved down by the strip")

    # North order and spacing
    present = [name for name in edges["north"] if name in b0["pins"]]
    a0_order = sorted(present, key=lambda name: a0["pins"][name]["boxes"][0][1])
    b0_order = sorted(present, key=lambda name: b0["pins"][name]["boxes"][0][1])
    in_order = True
    for index, (first, second) in enumerate(zip(a0_order, b0_order)):
        if first != second:
            failures.append(f"north pin {index} is {second} in B0, {first} in A0")
            in_order = False
            break
    a0_steps = [a0["pins"][second]["boxes"][0][1] - a0["pins"][first]["boxes"][0][1]
                for first, second in zip(a0_order, a0_order[1:])]
    b0_steps = [b0["pins"][second]["boxes"][0][1] - b0["pins"][first]["boxes"][0][1]
                for first, second in zip(b0_order, b0_order[1:])]
    if a0_steps != b0_steps:
        failures.append("north pin spacing differs from A0's")
    elif in_order:
        print(f"b0 pins: north order and spacing as in A0 over {len(present)} pins")

    if failures:
        for failure in failures[:40]:
            print(f"  FAIL {failure}")
        print(f"b0 pins: {len(failures)} findings")
        sys.exit("B0 PINS FAIL")
    print("B0 PINS PASS")


if __name__ == "__main__":
    main()
