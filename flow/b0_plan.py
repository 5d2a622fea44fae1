#!/usr/bin/env python3
"""B0 outline and north pin moves."""

import json
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from layout import LayoutError, read_def, read_lef  # noqa: E402


def starting_area(def_path, lef_paths):
    # Cells and SRAMs of the floorplan, as the floorplan stage counts them
    sizes, sites = read_lef(lef_paths)
    layout = read_def(def_path)
    cells = macros = 0.0
    for component in layout["components"]:
        width, height = sizes[component["master"]]
        if component["master"].startswith("fakeram"):
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: b0_plan.py FACTS.json A0_FLOORPLAN.def PLAN.tcl PLAN.json")
    facts_path, floorplan_def, tcl_path, json_path = sys.argv[1:]
    with open(facts_path) as facts_file:
        facts = json.load(facts_file)
    dbu = facts["dbu"]
    die = facts["die"]
    core = facts["core"]
    row_height = facts["row_height"]
    target = float(os.environ["B0_UTILIZATION"])

    # Rows that give the B0 utilization by the floorplan's measure
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["SRAM_LEFS"].split()
    try:
        cells, macros = starting_area(floorplan_def, lefs)
    except (LayoutError, OSError, KeyError) as error:
        sys.exit(f"b0 plan: cannot measure the starting area: {error}")
    width = (core[2] - core[0]) / dbu
    rows = (core[3] - core[1]) // row_height
    exact = (cells + macros) / (target / 100 * width) / (row_height / dbu)
    kept = round(exact)
    strip = (rows - kept) * row_height
    utilization = 100 * (cells + macros) / (width * kept * row_height / dbu)
    a0_utilization = 100 * (cells + macros) / (width * rows * row_height / dbu)
    print(f"b0 plan: cells {cells:.1f} um2, SRAMs {macros:.1f} um2, A0 {rows} rows at {a0_utilization:.2f}%")
    print(f"b0 plan: {exact:.2f} rows for {target:g}%, {kept} kept at {utilization:.2f}%, "
          f"strip of {rows - kept} rows, {strip / dbu:.2f} um")

    # North pins move down by the strip, everything else stays
    north = []
    for port in facts["ports"]:
        x0, y0, x1, y1 = port["box"]
        if y1 == die[3]:
            north.append(port)
        elif y1 > die[3] - strip:
            sys.exit(f"b0 plan: pin {port['name']} lies in the strip but not on the north edge")
    north.sort(key=lambda port: port["box"][0])
    with open(tcl_path, "w") as tcl:
        tcl.write(f"set kept_rows {kept}\nset strip {strip}\n")
        tcl.write("proc place_north_pins {} {\n")
        for port in north:
            x0, y0, x1, y1 = port["box"]
            tcl.write(f"  place_pin -pin_name {{{port['name']}}} -layer {port['layer']}"
                      f" -location {{{(x0 + x1) / 2 / dbu:.4f} {((y0 + y1) / 2 - strip) / dbu:.4f}}}"
                      f" -pin_size {{{(x1 - x0) / dbu:.4f} {(y1 - y0) / dbu:.4f}}}\n")
        tcl.write("}\n")
    record = {"cells_um2": round(cells, 3), "srams_um2": round(macros, 3), "a0_rows": rows, "kept_rows": kept,
              "strip_um": strip / dbu, "utilization": round(utilization, 3),
              "north": [{"name": port["name"], "layer": port["layer"],
                         "a0": port["box"], "b0": [port["box"][0], port["box"][1] - strip,
                                                   port["box"][2], port["box"][3] - strip]} for port in north]}
    with open(json_path, "w") as out:
        json.dump(record, out, indent=1)
    print(f"b0 plan: {len(north)} north pins move down {strip / dbu:.2f} um, "
          f"{len(facts['ports']) - len(north)} pins stay")


if __name__ == "__main__":
    main()
