#!/usr/bin/env python3
"""SPEF without some nets."""

import sys


def plain(name):
    # One spelling for the database's and the SPEF's escapes
    return name.replace("\\", "")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) != 4:
        sys.exit("usage: b1_spef.py IN.spef NETS.txt OUT.spef")
    source, listing, target = sys.argv[1:]
    dropped = {plain(line.strip()) for line in open(listing) if line.strip()}

    # Copy every section but the D_NET sections of the listed nets
    names = {}
    kept = 0
    left_out = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                names[index] = plain(name)
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = plain(names.get(net, net)) in dropped
                if skipping:
                    left_out += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"b1_spef: {kept} nets kept, {left_out} of {len(dropped)} listed nets left out")
    if left_out == 0 and dropped:
        sys.exit("b1_spef: no listed net was found in the SPEF")


if __name__ == "__main__":
    main()
