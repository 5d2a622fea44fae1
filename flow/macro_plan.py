#!/usr/bin/env python3
"""SRAM placement by data flow."""

import json
import math
import os
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270

# Bands kept for logic between macros and pins
SOUTH_BAND = 24.0     # write lane, read data registers and memory pins
EAST_BAND = 24.0      # egress registers and east pins
STAGING_CHANNEL = 16.0  # ingress port buffers and each staging column's pin channel
BACK_GAP = 6.0        # between macro edges without pins, two halos and a row
CENTRE_GAP = 20.0     # staging to block descriptors, for the write lane's control


def snap(value, step):
    return math.floor(value / step + 1e-6) * step


class Plan:
    def __init__(self, facts):
        self.dbu = facts["dbu"]
        x0, y0, x1, y1 = facts["core"]
        self.origin = (x0 / self.dbu, y0 / self.dbu)
        self.width = (x1 - x0) / self.dbu
        self.height = (y1 - y0) / self.dbu
        self.channel = float(os.environ["MACRO_CHANNEL"]) + 2.0
        self.halo = float(os.environ["MACRO_HALO"])
        # The B0 cut takes the share of the height that lifts utilization to
        # its B0 figure, and the SRAMs keep a halo below it
        cut = self.height * (1 - float(os.environ["CORE_UTILIZATION"]) / float(os.environ["B0_UTILIZATION"]))
        self.ceiling = self.height - max(float(os.environ["NORTH_KEEPOUT"]), cut) - self.halo
        self.groups = {}
        for macro in facts["macros"]:
            macro["w"] = macro["width"] / self.dbu
            macro["h"] = macro["height"] / self.dbu
            self.groups.setdefault(macro["master"], []).append(macro)
        for members in self.groups.values():
            members.sort(key=lambda macro: macro["name"])
        self.placed = []

    def group(self, master, count):
        members = self.groups.get(master, [])
        if len(members) != count:
            sys.exit(f"macro_plan: expected {count} x {master}, found {len(members)}")
        return members

    def put(self, macro, x, y, orient, role):
        # Pins sit on the west edge in R0 and on the east edge in MY
        macro.update(x=snap(x, SITE_WIDTH), y=snap(y, ROW_HEIGHT), orient=orient, role=role,
                     pins="west" if orient == "R0" else "east")
        self.placed.append(macro)

    def pair(self, left, right, x, y, role):
        # Two macros whose pins face one shared channel
        self.put(left, x, y, "MY", role)
        self.put(right, x + left["w"] + self.channel, y, "R0", role)
        return x + left["w"] + self.channel + right["w"]

    def layout(self):
        base = SOUTH_BAND
        east = self.width - EAST_BAND

        # Staging: 2 by 2 in the south-west, pins west toward ingress. Each
        # column's channel also takes the ingress port buffers or the other
        # column's traffic, and one of the plain width overflowed at global
        # route once the ports were buffered.
        staging = self.group("fakeram7_64x256", 4)
        width, height = staging[0]["w"], staging[0]["h"]
        for index, macro in enumerate(staging):
            column, row = index % 2, index // 2
            x = STAGING_CHANNEL + column * (width + STAGING_CHANNEL)
            y = base + row * (height + BACK_GAP)
            self.put(macro, x, y, "R0", "staging")
        staging_right = 2 * (STAGING_CHANNEL + width)

        # Block descriptors: one pair west of centre, full height
        descriptors = self.group("fakeram7_2048x39", 2)
        descriptors_right = self.pair(descriptors[0], descriptors[1],
                                      staging_right + CENTRE_GAP, base, "block descriptors")

        # Reorder: four pairs in the south-east, even and odd halves of one slice facing
        reorder = self.group("fakeram_256x128", 8)
        even = [macro for macro in reorder if "even" in macro["name"]]
        odd = [macro for macro in reorder if "odd" in macro["name"]]
        if len(even) != 4 or len(odd) != 4:
            sys.exit("macro_plan: reorder macros are not four even and four odd")
        pair_width = 2 * even[0]["w"] + self.channel
        x = east - 4 * pair_width - 3 * BACK_GAP
        reorder_left = x
        for left, right in zip(even, odd):
            x = self.pair(left, right, x, base, "reorder") + BACK_GAP

        # Read command queues: one pair between the descriptors and the reorder buffer
        commands = self.group("fakeram7_256x34", 2)
        pair_width = 2 * commands[0]["w"] + self.channel
        x = (descriptors_right + reorder_left - pair_width) / 2
        self.pair(commands[0], commands[1], x, base, "command queues")

        # Queue counters and block state: north centre, pins west
        queue = self.group("fakeram_256x64", 1)[0]
        state = self.group("fakeram7_128x64", 1)[0]
        x = descriptors_right + self.channel
        self.put(queue, x, self.ceiling - queue["h"], "R0", "queue counters")
        x += queue["w"] + self.channel
        self.put(state, x, self.ceiling - state["h"], "R0", "block state")
        state_right = x + state["w"] + BACK_GAP

        # Bitmaps: a row above the reorder buffer, under the north strip, each
        # with a channel of its own on the west toward the allocator, and the
        # room left east of the block state shared out among these channels.
        # Two 256x256 pin edges in one shared channel overflowed at global
        # route, and so did channels of the plain width that buses to the
        # eastern bitmaps cross.
        bitmaps = self.group("fakeram7_256x256", 4)
        channel = (east - state_right) / 4 - bitmaps[0]["w"]
        if channel < self.channel:
            sys.exit(f"macro_plan: bitmap channels of {channel:.1f} um are below {self.channel:.1f} um")
        x = state_right
        y = self.ceiling - bitmaps[0]["h"]
        for macro in bitmaps:
            x += channel
            self.put(macro, x, y, "R0", "bitmaps")
            x += macro["w"]

    def box(self, macro, grow=0.0):
        return (macro["x"] - grow, macro["y"] - grow,
                macro["x"] + macro["w"] + grow, macro["y"] + macro["h"] + grow)

    def check(self):
        errors = []
        for macro in self.placed:
            x0, y0, x1, y1 = self.box(macro)
            if x0 < 0 or y0 < 0 or x1 > self.width or y1 > self.ceiling:
                errors.append(f"{macro['name']} leaves the macro area")

        # Halos must not touch, and every pin edge keeps its channel
        for index, first in enumerate(self.placed):
            for second in self.placed[index + 1:]:
                a, b = self.box(first, self.halo), self.box(second, self.halo)
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    errors.append(f"{first['name']} and {second['name']} overlap")
        limit = self.channel - 2.0
        for macro in self.placed:
            x0, y0, x1, y1 = self.box(macro)
            if macro["pins"] == "west":
                lane = (x0 - limit, y0, x0, y1)
            else:
                lane = (x1, y0, x1 + limit, y1)
            if lane[0] < 0 or lane[2] > self.width:
                errors.append(f"{macro['name']} has no channel to the core edge")
            for other in self.placed:
                if other is macro:
                    continue
                o = self.box(other)
                if lane[0] < o[2] and o[0] < lane[2] and lane[1] < o[3] and o[1] < lane[3]:
                    errors.append(f"{other['name']} sits in the pin channel of {macro['name']}")
        if errors:
            sys.exit("macro_plan: " + "\n  ".join(errors))

    def write(self, tcl_path, json_path):
        with open(tcl_path, "w") as tcl:
            for macro in self.placed:
                x = macro["x"] + self.origin[0]
                y = macro["y"] + self.origin[1]
                tcl.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.3f} {y:.3f}}}"
                          f" -orientation {macro['orient']}\n")
            tcl.write("foreach inst [[ord::get_db_block] getInsts] {\n"
                      "  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }\n}\n")
        record = [{key: macro[key] for key in ("name", "master", "role", "orient", "pins", "x", "y", "w", "h")}
                  for macro in self.placed]
        with open(json_path, "w") as out:
            json.dump({"core": [self.width, self.height], "ceiling": self.ceiling,
                       "channel": self.channel - 2.0, "macros": record}, out, indent=1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: macro_plan.py FACTS.json PLAN.tcl PLAN.json")
    with open(sys.argv[1]) as facts:
        plan = Plan(json.load(facts))
    print(f"macro plan: core {plan.width:.1f} x {plan.height:.1f} um, {sum(map(len, plan.groups.values()))} SRAMs")
    plan.layout()
    plan.check()
    plan.write(sys.argv[2], sys.argv[3])
    for macro in plan.placed:
        print(f"  {macro['role']:<17} {macro['name']:<40} {macro['orient']:<3} {macro['x']:7.1f} {macro['y']:6.1f}")


if __name__ == "__main__":
    main()
