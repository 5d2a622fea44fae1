#!/usr/bin/env python3
"""GDS of a routed block from its DEF and the kit's cell layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and SRAMs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths. Relative ones count from the
    # DEF's folder, and vias whose LEF is not found are dropped with a warning.
    print(f"gds_merge: reading {args.def_file}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Fill the cells from the kit's layouts
    for path in args.gds:
        print(f"gds_merge: merging {path}")
        layout.read(path)
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    missing = [name for name in empty if name not in args.empty]
    if missing:
        sys.exit(f"gds_merge: {len(missing)} cells have no layout: {', '.join(missing[:10])}")
    print(f"gds_merge: {len(used)} masters, {len(empty)} without layout: {', '.join(empty)}")

    # Keep only what the block uses, with the block as the only top cell
    spare = [cell.cell_index() for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.name not in used]
    layout.delete_cells(spare)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit(f"gds_merge: top cells {tops}, expected {args.top} alone")

    # Every via layer must hold cuts, or the DEF's vias were lost
    counts = {}
    for name in VIA_LAYERS:
        info = next((info for info in (layout.get_info(index) for index in layout.layer_indexes())
                     if info.name == name), None)
        index = layout.find_layer(info) if info is not None else None
        counts[name] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    print("gds_merge: vias " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if not all(counts.values()):
        sys.exit("gds_merge: a via layer is empty, so the DEF's vias were not resolved")

    layout.write(args.output)
    print(f"gds_merge: wrote {args.output}")


if __name__ == "__main__":
    main()
