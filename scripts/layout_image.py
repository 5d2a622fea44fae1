#!/usr/bin/env python3
"""Plain picture of the layout."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Picture layers: name, fill and frame colour, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLES = (
    ("cells", "#c8c8c8", "#c8c8c8", 0),
    ("macros", "#4a78b5", "#1f3f6e", 0),
    ("strips", "#b0306a", "#b0306a", 5),
    ("pins", "#e07800", "#e07800", 0),
    ("die", "#000000", "#000000", 1),
)

# A pin is a few nanometres wide, so each is drawn as a square of this size
PIN_MARK_UM = 2.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and SRAMs")
    parser.add_argument("--macros", nargs="+", required=True, help="masters drawn as macros")
    parser.add_argument("--strip-layer", default="M7", help="layer of the reserved routing strips")
    parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"], help="pins left out")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read placement, pins and blockages, without wires
    print(f"layout_image: reading {args.def_file}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_fills = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_labels = False
    config.produce_pins = True
    config.produce_blockages = True
    config.produce_cell_outlines = True
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"layout_image: no cell {args.top} in {args.def_file}")

    # Take each master's outline from its LEF, because the cells are read
    # without their shapes
    outlines = {}
    for lef in args.lef:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
            outlines[name] = db.Box(0, 0, round(float(width) / layout.dbu), round(float(height) / layout.dbu))

    # Sort the instances into macros and standard cells, leaving out fill,
    # decaps and the DEF's vias
    macros = db.Region()
    cells = db.Region()
    fill = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in outlines:
            continue
        box = instance.trans * outlines[name]
        if name in args.macros:
            macros.insert(box)
        elif name.startswith(("FILLER", "DECAP")):
            fill += 1
        else:
            cells.insert(box)
    print(f"layout_image: {macros.count()} macros, {cells.count()} standard cells, {fill} fill cells and decaps left out")

    # Mark the signal pins
    half = round(PIN_MARK_UM / layout.dbu / 2)
    pins = db.Region()
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if shape.property("pin") in args.supplies:
                continue
            center = shape.bbox().center()
            pins.insert(db.Box(center.x - half, center.y - half, center.x + half, center.y + half))

    def shapes_on(name):
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).name == name:
                region.insert(top.begin_shapes_rec(index))
        return region

    strips = shapes_on(f"{args.strip_layer}.BLK")
    die = shapes_on("OUTLINE")
    print(f"layout_image: {pins.count()} signal pins, {strips.count()} {args.strip_layer} strips")
    if macros.is_empty() or pins.is_empty() or strips.is_empty() or die.is_empty():
        sys.exit("layout_image: the DEF lacks macros, pins, reserved strips or a die area")

    # Copy each group to a layer of a new layout
    picture = db.Layout()
    picture.dbu = layout.dbu
    picture_top = picture.create_cell(args.top)
    groups = {"cells": cells.merged(), "macros": macros, "strips": strips, "pins": pins, "die": die}
    for number, (name, _, _, _) in enumerate(STYLES, start=1):
        picture_top.shapes(picture.layer(number, 0, name)).insert(groups[name])

    # Draw it on white, with room for the pin marks outside the die
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, fill_colour, frame_colour, dither) in enumerate(STYLES, start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = int(fill_colour[1:], 16)
        node.frame_color = int(frame_colour[1:], 16)
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    area = die.bbox().enlarged(2 * half, 2 * half).to_dtype(layout.dbu)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, area, False)
    print(f"layout_image: wrote {args.output}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
