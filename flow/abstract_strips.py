#!/usr/bin/env python3
"""Open the reserved M7 strips in the block's abstract."""

import argparse
import json
import re
import sys

LAYER = "M7"


def pin_shapes(lef_text, layer):
    # Rectangles of every PIN port on the layer, in microns
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.M | re.S):
        current = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
            elif words[:1] == ["RECT"] and current == layer:
                shapes.append(tuple(float(value) for value in words[1:5]))
    return shapes


def subtract(strip, holes):
    # Cut the holes out of one strip, slab by slab between the holes' edges
    x0, y0, x1, y1 = strip
    edges = sorted({x0, x1} | {x for hole in holes for x in (hole[0], hole[2]) if x0 < x < x1})
    pieces = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] < right and left < hole[2])
        bottom = y0
        for low, high in spans:
            if low > bottom:
                pieces.append((left, bottom, right, min(low, y1)))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((left, bottom, right, y1))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def free_strips(facts):
    # The die's M7 less the reserved strips, as full-height strips in microns
    dbu = facts["dbu"]
    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    reserved = sorted((max(box[0], die_x0), min(box[2], die_x1)) for box in facts["strips"])
    strips = []
    left = die_x0
    for low, high in reserved:
        if low > left:
            strips.append((left, die_y0, low, die_y1))
        left = max(left, high)
    if left < die_x1:
        strips.append((left, die_y0, die_x1, die_y1))
    return [tuple(value / dbu for value in strip) for strip in strips]


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract with every used layer blocked")
    parser.add_argument("--strips", required=True, help="reserved strips and die, as the LEF session wrote them")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()
    with open(args.strips) as source:
        facts = json.load(source)
    if not facts["strips"]:
        sys.exit("abstract_strips: the database has no reserved M7 strip")

    # Block the free strips only, around the supply pins on M7
    pins = pin_shapes(text, LAYER)
    pieces = [piece for strip in free_strips(facts) for piece in subtract(strip, pins)]
    rects = "".join("     RECT  " + " ".join(microns(value) for value in piece) + " ;\n" for piece in pieces)

    # Replace the obstruction that the bloated abstract puts over the whole layer
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        sys.exit(f"abstract_strips: {args.lef} has no OBS section")
    layers = re.split(r"(?m)^(?=    LAYER )", obstruction.group(1))
    kept = [layer for layer in layers if not layer.startswith(f"    LAYER {LAYER} ;")]
    if len(kept) == len(layers):
        sys.exit(f"abstract_strips: {args.lef} has no {LAYER} obstruction to replace")
    body = "".join(kept) + f"    LAYER {LAYER} ;\n" + rects
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"abstract_strips: {len(facts['strips'])} reserved {LAYER} strips open, "
          f"{len(pieces)} obstructions around {len(pins)} pin shapes")


if __name__ == "__main__":
    main()
