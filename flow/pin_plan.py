#!/usr/bin/env python3
"""Pin placement by interface and edge."""

import json
import os
import re
import sys

TRACK = {"M4": (0.048, 0.012), "M5": (0.048, 0.012)}
EDGE_LAYER = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
CORNER = 3.0          # no pin nearer a die corner than this
CENTRE_SPAN = 20.0    # south centre for the read commands and credits


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


class Plan:
    def __init__(self, facts):
        dbu = facts["dbu"]
        x0, y0, x1, y1 = (value / dbu for value in facts["die"])
        self.width, self.height = x1 - x0, y1 - y0
        self.ceiling = float(os.environ["PIN_CEILING_WEST_EAST"])
        self.ports = {port["name"]: port for port in facts["ports"]}
        self.taken = set()
        self.placed = []

    def select(self, *patterns):
        # Ports whose base name matches, bus bits in ascending order
        names = [name for name in self.ports
                 if name not in self.taken
                 and any(re.fullmatch(pattern, bit_key(name)[0]) for pattern in patterns)]
        ordered = []
        for pattern in patterns:
            group = [name for name in names if re.fullmatch(pattern, bit_key(name)[0])]
            ordered += sorted(group, key=bit_key)
            names = [name for name in names if name not in group]
        self.taken.update(ordered)
        return ordered

    def spread(self, names, edge, start, end):
        # Even spacing over the span, on the layer's tracks
        if not names:
            return
        layer = EDGE_LAYER[edge]
        pitch, offset = TRACK[layer]
        step = (end - start) / len(names)
        if step < 2 * pitch:
            sys.exit(f"pin_plan: {len(names)} pins do not fit {edge} {start:.1f}-{end:.1f}")
        for index, name in enumerate(names):
            along = start + (index + 0.5) * step
            along = round((along - offset) / pitch) * pitch + offset
            if edge == "west":
                location = (0.0, along)
            elif edge == "east":
                location = (self.width, along)
            elif edge == "south":
                location = (along, 0.0)
            else:
                location = (along, self.height)
            self.placed.append({"name": name, "edge": edge, "layer": layer,
                                "x": round(location[0], 3), "y": round(location[1], 3)})

    def layout(self):
        middle = self.width / 2

        # West: ingress stream, below the B0 line
        self.spread(self.select(r"in_tvalid", r"in_tready", r"in_tlast", r"in_tuser", r"in_tkeep", r"in_tdata"),
                    "west", CORNER, self.ceiling)

        # East: egress stream, then dequeue requests above it
        self.spread(self.select(r"out_tvalid", r"out_tready", r"out_tlast", r"out_tuser", r"out_tkeep",
                                r"out_tdata", r"deq_valid", r"deq_ready", r"deq_data"),
                    "east", CORNER, self.ceiling)

        # South: write side west, read commands and credits centre, read data east
        self.spread(self.select(r"mem_wr_valid", r"mem_wr_bank", r"mem_wr_addr", r"mem_wr_beats",
                                r"mem_wvalid", r"mem_wlast", r"mem_wdata"),
                    "south", CORNER, middle - CENTRE_SPAN / 2)
        self.spread(self.select(r"mem_rd_valid", r"mem_rd_bank", r"mem_rd_addr", r"mem_rd_beats",
                                r"mem_rd_tag", r"mem_credit"),
                    "south", middle - CENTRE_SPAN / 2, middle + CENTRE_SPAN / 2)
        self.spread(self.select(r"mem_rvalid", r"mem_rlast", r"mem_rtag", r"mem_rdata"),
                    "south", middle + CENTRE_SPAN / 2, self.width - CORNER)

        # North: test and AHB-Lite west of centre, core clock at the centre, descriptors east
        west = self.select(r"scan_in", r"scan_en", r"test_mode", r"fabric_rst_n", r"fabric_clk",
                           r"ahb_hsel", r"ahb_htrans", r"ahb_hwrite", r"ahb_hsize", r"ahb_hready",
                           r"ahb_haddr", r"ahb_hwdata", r"ahb_hreadyout", r"ahb_hresp", r"ahb_hrdata")
        clock = self.select(r"core_clk")
        east = self.select(r"core_rst_n", r"desc_valid", r"desc_ready", r"desc_data", r"scan_out")
        pitch = 1.0
        self.spread(west, "north", middle - pitch * (len(west) + 0.5), middle - pitch / 2)
        self.spread(clock, "north", middle - pitch / 2, middle + pitch / 2)
        self.spread(east, "north", middle + pitch / 2, middle + pitch * (len(east) + 0.5))

        missing = sorted(set(self.ports) - self.taken)
        if missing:
            sys.exit("pin_plan: no edge for " + " ".join(missing[:10]))

    def write(self, tcl_path, json_path):
        with open(tcl_path, "w") as tcl:
            for pin in self.placed:
                tcl.write(f"place_pin -pin_name {{{pin['name']}}} -layer {pin['layer']}"
                          f" -location {{{pin['x']:.3f} {pin['y']:.3f}}} -force_to_die_boundary\n")
        with open(json_path, "w") as out:
            json.dump({"die": [self.width, self.height], "ceiling": self.ceiling, "pins": self.placed}, out, indent=0)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: pin_plan.py FACTS.json PLAN.tcl PLAN.json")
    with open(sys.argv[1]) as facts:
        plan = Plan(json.load(facts))
    plan.layout()
    plan.write(sys.argv[2], sys.argv[3])
    edges = {}
    for pin in plan.placed:
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    print("pin plan: " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))


if __name__ == "__main__":
    main()
