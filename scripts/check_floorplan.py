#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
WEST = ("in_",)
EAST = ("out_", "deq_")
SOUTH_WEST = ("mem_wr_", "mem_wdata", "mem_wvalid", "mem_wlast")
SOUTH_EAST = ("mem_rdata", "mem_rtag", "mem_rvalid", "mem_rlast")
SOUTH = ("mem_",)
NORTH = ("desc_", "ahb_", "core_clk", "core_rst_n", "fabric_clk", "fabric_rst_n", "scan_", "test_mode")
PIN_LAYERS = {"M4", "M5"}


def read_lef(paths):
    """Sizes and pin directions of the masters."""
    sizes, directions, classes = {}, defaultdict(dict), {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions, classes


def read_def(path):
    """Die, components, pins, nets and M7 blockages of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"master": master, "placed": bool(place),
                            "x": int(place.group(1)) / units if place else None,
                            "y": int(place.group(2)) / units if place else None,
                            "orient": place.group(3) if place else None}
    pins = {}
    for block in section("PINS").split("\n    - ")[0:]:
        name = re.match(r"\s*-?\s*(\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        use = re.search(r"\+ USE (\w+)", block)
        if name and place:
            pins[name.group(1)] = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL",
                                   "x": int(place.group(1)) / units, "y": int(place.group(2)) / units}
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section("NETS"), re.S | re.M):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+", 1)[0])
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    blockages = [tuple(int(v) / units for v in match.groups())
                 for match in re.finditer(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    supply_pins = "".join(re.findall(r"- (?:VDD|VSS) \+ NET.*?;", section("PINS"), re.S))
    m7_supply = [int(v) / units for v in re.findall(r"\+ LAYER M7 \( (-?\d+) -?\d+ \)", supply_pins)]
    supply_origin = {m.group(1): int(m.group(2)) / units
                     for m in re.finditer(r"- (VDD|VSS) \+ NET.*?\+ FIXED \( (-?\d+) -?\d+ \)", section("PINS"), re.S)}
    wiring = section("PINS") + section("SPECIALNETS") + section("NETS")
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages, "rows": rows,
            "m7_supply": m7_supply, "supply_origin": supply_origin, "wiring": wiring, "units": units}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--limits", required=True, help="limits file with the top routing layer")
    args = parser.parse_args()
    names = ("CORE_UTILIZATION", "B0_UTILIZATION", "CORE_ASPECT", "NORTH_KEEPOUT", "MACRO_CHANNEL", "MACRO_HALO",
             "PIN_CEILING_WEST_EAST", "M7_STRIPS", "SCAN_CHAINS", "CORE_MARGIN")
    missing = [name for name in names if name not in os.environ]
    if missing:
        sys.exit(f"check-floorplan: FAIL, the flow settings {' '.join(missing)} are not set (run it from make)")
    settings = {name: float(os.environ[name]) for name in names}

    print(f"check-floorplan: reading {args.def_file}")
    sizes, directions, classes = read_lef(args.lef)
    design = read_def(args.def_file)
    check = Check()
    x0, y0, x1, y1 = design["die"]
    margin = settings["CORE_MARGIN"]
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    width, height = core[2] - core[0], core[3] - core[1]

    # Outline and utilization
    print("check-floorplan: outline and utilization")
    check.expect(abs(width / height - settings["CORE_ASPECT"]) < 0.1,
                 f"core is {width:.1f} x {height:.1f} um, not {settings['CORE_ASPECT']}:1")
    components = design["components"]
    unknown = {c["master"] for c in components.values()} - set(sizes)
    check.expect(not unknown, f"masters without a LEF: {sorted(unknown)[:5]}")
    macros = {name: c for name, c in components.items() if classes.get(c["master"]) == "BLOCK"}
    cells = {name: c for name, c in components.items()
             if name not in macros and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"])}
    macro_area = sum(math.prod(sizes[c["master"]]) for c in macros.values())
    cell_area = sum(math.prod(sizes[c["master"]]) for c in cells.values() if c["master"] in sizes)
    utilization = 100 * (macro_area + cell_area) / (width * height)
    check.expect(check.expect(bool(macros), "no SRAM in the layout")
                 and settings["CORE_UTILIZATION"] - 2 <= utilization <= settings["CORE_UTILIZATION"] + 12,
                 f"utilization {utilization:.1f}% is far from the starting {settings['CORE_UTILIZATION']:.0f}%")
    print(f"  core {width:.1f} x {height:.1f} um, {len(macros)} SRAMs, {len(cells)} cells, utilization {utilization:.1f}%")

    # SRAM orientation, keep-outs and channels
    print("check-floorplan: SRAM placement")
    north_strip = max(settings["NORTH_KEEPOUT"],
                      height * (1 - settings["CORE_UTILIZATION"] / settings["B0_UTILIZATION"]))
    print(f"  north strip {north_strip:.1f} um")
    boxes = {}
    for name, macro in macros.items():
        w, h = sizes[macro["master"]]
        orient = DEF_ORIENT.get(macro["orient"], macro["orient"])
        if not check.expect(macro["placed"], f"{name} is not placed"):
            continue
        check.expect(orient in ("R0", "MY"), f"{name} is turned {orient}")
        boxes[name] = (macro["x"], macro["y"], macro["x"] + w, macro["y"] + h, orient)
        check.expect(macro["y"] + h <= core[3] - north_strip + 1e-3, f"{name} reaches into the north strip")
        check.expect(core[0] <= macro["x"] and macro["x"] + w <= core[2] and core[1] <= macro["y"],
                     f"{name} leaves the core")
    channel = settings["MACRO_CHANNEL"]
    for name, (bx0, by0, bx1, by1, orient) in boxes.items():
        lane = (bx0 - channel, by0, bx0, by1) if orient == "R0" else (bx1, by0, bx1 + channel, by1)
        check.expect(core[0] <= lane[0] and lane[2] <= core[2], f"{name} has no {channel:.0f} um pin channel")
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other == name:
                continue
            check.expect(not (lane[0] < ox1 and ox0 < lane[2] and lane[1] < oy1 and oy0 < lane[3]),
                         f"{other} sits in the pin channel of {name}")
            check.expect(not (bx0 < ox1 and ox0 < bx1 and by0 < oy1 and oy0 < by1), f"{name} overlaps {other}")
    # No placement row within an SRAM's halo
    halo = settings["MACRO_HALO"]
    row_height = 0.27
    intruders = 0
    for rx0, ry0, rx1 in design["rows"]:
        for bx0, by0, bx1, by1, _ in boxes.values():
            if rx0 < bx1 + halo - 1e-3 and bx0 - halo + 1e-3 < rx1 and \
               ry0 < by1 + halo - 1e-3 and by0 - halo + 1e-3 < ry0 + row_height:
                intruders += 1
    check.expect(bool(design["rows"]), "the layout has no rows")
    check.expect(intruders == 0, f"{intruders} rows reach into an SRAM halo of {halo:.0f} um")

    # Pin sides and extents
    print("check-floorplan: pins")
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    check.expect(bool(signal_pins), "no placed signal pin")
    middle = (x0 + x1) / 2
    for name, pin in signal_pins.items():
        edge = min((abs(pin["x"] - x0), "west"), (abs(pin["x"] - x1), "east"),
                   (abs(pin["y"] - y0), "south"), (abs(pin["y"] - y1), "north"))[1]
        base = name.split("[")[0]
        wanted = ("west" if base.startswith(WEST) else "east" if base.startswith(EAST)
                  else "south" if base.startswith(SOUTH) else "north" if base.startswith(NORTH) else None)
        check.expect(wanted == edge, f"pin {name} is on the {edge} edge, not {wanted}")
        check.expect(pin["layer"] in PIN_LAYERS, f"pin {name} is on {pin['layer']}")
        if edge in ("west", "east"):
            check.expect(pin["y"] < settings["PIN_CEILING_WEST_EAST"], f"pin {name} lies above the B0 line")
        if base.startswith(SOUTH_WEST):
            check.expect(pin["x"] < middle, f"pin {name} is not on the west half")
        if base.startswith(SOUTH_EAST):
            check.expect(pin["x"] > middle, f"pin {name} is not on the east half")
    if check.expect("core_clk" in signal_pins, "core_clk has no pin"):
        check.expect(abs(signal_pins["core_clk"]["x"] - middle) < 0.05 * (x1 - x0), "core_clk is not near the north centre")

    # Routing layers and the M7 reservation
    print("check-floorplan: routing layers and M7 reservation")
    top = re.search(r'top_layer\s*=\s*"(M\d)"', Path(args.limits).read_text())
    check.expect(top and top.group(1) == "M7", "the limits do not set M7 as the top layer")
    for script in args.flow:
        for layers in re.findall(r"set_routing_layers.*?-signal\s+(\S+)", Path(script).read_text()):
            check.expect(layers.split("-")[-1] == "M7", f"{script} routes signals up to {layers.split('-')[-1]}")
    check.expect(not re.search(r"\bM[89]\b", design["wiring"]), "the layout uses M8 or M9")
    strips = int(settings["M7_STRIPS"])
    strip = (x1 - x0) / strips
    expected = [(x0 + index * strip, x0 + (index + 1) * strip) for index in range(2, strips, 3)]
    found = sorted((b[0], b[2]) for b in design["blockages"] if b[1] <= y0 and b[3] >= y1)
    check.expect(len(found) == len(expected) and all(abs(a[0] - b[0]) < 0.1 and abs(a[1] - b[1]) < 0.1
                                                     for a, b in zip(found, expected)),
                 f"M7 blockages {len(found)} of {len(expected)} strips of {strip:.1f} um")
    reserved = 0
    for offset in design["m7_supply"]:
        for origin in design["supply_origin"].values():
            x = origin + offset
            if any(a <= x <= b for a, b in expected):
                reserved += 1
    check.expect(bool(design["m7_supply"]), "no M7 supply pins")
    check.expect(reserved == 0, f"{reserved} M7 supply straps in the reserved strips")

    # Scan chains
    print("check-floorplan: scan chains")
    drivers, loads = {}, defaultdict(list)
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            if directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_root(inst):
        for _ in range(32):
            master = components[inst]["master"]
            pin = "CLK" if master.startswith(("SDF", "DFF", "ICG")) else "A"
            net = pin_net.get((inst, pin))
            if net is None:
                return None
            if net in signal_pins or ("PIN", net) in design["nets"].get(net, []):
                return net
            if net not in drivers:
                return None
            inst = drivers[net][0]
            if not re.match(r"(ICG|BUF|INV|CKINV|HB)", components[inst]["master"]):
                return None
        return None

    def cone_registers(inst, pin, depth):
        net = pin_net.get((inst, pin))
        if net not in drivers or depth == 0:
            return set()
        source = drivers[net][0]
        master = components[source]["master"]
        if master.startswith(("SDF", "DFF", "ASYNC")) or classes.get(master) == "BLOCK":
            return {source}
        found = set()
        for pin_name, direction in directions.get(master, {}).items():
            if direction == "INPUT":
                found |= cone_registers(source, pin_name, depth - 1)
        return found

    scan_cells = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    port_nets = {net for net, terms in design["nets"].items() if any(inst == "PIN" for inst, _ in terms)}

    def reach(net):
        """Pins and ports that a net reaches through buffers and inverters."""
        pins, ports, seen, todo = [], set(), set(), [net]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in port_nets:
                ports.add(net)
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and re.match(r"(BUF|INV|HB)", components[inst]["master"]):
                    todo.append(pin_net.get((inst, "Y")))
                else:
                    pins.append((inst, pin))
        return pins, ports

    chained = set()
    chains = 0
    for index in range(int(settings["SCAN_CHAINS"]) + 2):
        net = f"scan_in[{index}]"
        if net not in design["nets"]:
            continue
        members = []
        while True:
            pins, ports = reach(net)
            nexts = [inst for inst, pin in pins if pin == "SI"]
            if len(nexts) != 1 or nexts[0] in chained:
                break
            members.append(nexts[0])
            chained.add(nexts[0])
            net = pin_net.get((nexts[0], "QN"))
        if not members:
            continue
        chains += 1
        domains = {clock_root(inst) for inst in members}
        check.expect(len(domains) == 1 and None not in domains,
                     f"chain {index} mixes clock domains {sorted(map(str, domains))}")
        check.expect(f"scan_out[{index}]" in ports, f"chain {index} does not end on scan_out[{index}]")
        tail = members[-1]
        domain = clock_root(tail)
        foreign = [source for source in cone_registers(tail, "D", 4)
                   if not classes.get(components[source]["master"]) == "BLOCK" and clock_root(source) != domain]
        check.expect(not foreign, f"chain {index} ends on {tail}, which takes data from another domain")
        print(f"  chain {index}: {len(members)} flip-flops on {domains.pop()}")
    check.expect(chains == settings["SCAN_CHAINS"], f"{chains} scan chains, not {settings['SCAN_CHAINS']:.0f}")
    check.expect(scan_cells == chained, f"{len(scan_cells - chained)} scan flip-flops are in no chain")

    if check.failures:
        for failure in check.failures[:40]:
            print(f"  FAIL {failure}")
        print(f"check-floorplan: FAIL, {len(check.failures)} findings")
        sys.exit(1)
    print("check-floorplan: PASS")


if __name__ == "__main__":
    main()
