#!/usr/bin/env python3
"""Hand-off views against the netlist and the layout."""

import argparse
import json
import re
import sys
from pathlib import Path

RESERVED_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            print(f"views: {name} FAIL: {summary}")
            for problem in problems[:10]:
                print(f"views:   {problem}")
            if len(problems) > 10:
                print(f"views:   and {len(problems) - 10} more")
        else:
            print(f"views: {name} PASS: {summary}")

    def run(self, name, check, *args):
        try:
            check(self, name, *args)
        except (OSError, ValueError, KeyError, IndexError) as error:
            self.result(name, [f"could not be checked: {error}"], "check did not run")


def plain(name):
    # Names without Verilog or SPEF escapes
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path, design):
    # Port bits with their direction, and the number of terminals on each net
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(design)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path} has no module {design}")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        name = plain(name)
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    terminals = {name: 1 for name in ports}
    for net in re.findall(r"\.\w+\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
        net = plain(net)
        if "'" not in net:
            terminals[net] = terminals.get(net, 0) + 1
    return ports, terminals


def read_def_layout(path):
    # Die, reserved strips and the M7 wiring of the routed layout, in database units
    dbu = 1000
    die = None
    strips = []
    wires = []
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("VIAS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and "LAYER" in words and "RECT" in words:
                if words[words.index("LAYER") + 1] == RESERVED_LAYER:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    strips.append(tuple(numbers[:4]))
            elif section in ("SPECIALNETS", "NETS") and (RESERVED_LAYER in words or re.search(r"\b(VIA67|via6_7_)", line)):
                wires.append((section, line.strip()))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return dbu, die, strips, wires


def wire_spans(line, dbu):
    # x extents in um of the M7 metal on one routing line: its segment on M7,
    # or the via at its last point that lands on M7. Plain wires and the kit's
    # VIA67 are 32 nm wide on M7, and a generated via names its width first.
    spans = []
    layer = re.search(r"\b(M\d+)\b(?:\s+(\d+)\s)?", line)
    xs = [int(x) for x in re.findall(r"\(\s*(-?\d+)\s+\S+(?:\s+-?\d+)?\s*\)", line)]
    if layer and layer.group(1) == RESERVED_LAYER and xs:
        half = int(layer.group(2)) / 2 if layer.group(2) else 16
        spans.append(((min(xs) - half) / dbu, (max(xs) + half) / dbu))
    via = re.search(r"\b(VIA67|via6_7_(\d+)_\S*)\s*$", line)
    if via and xs:
        half = int(via.group(2)) / 2 if via.group(2) else 16
        spans.append(((xs[-1] - half) / dbu, (xs[-1] + half) / dbu))
    return spans


def read_lef(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        fields = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["DIRECTION"]:
                fields["direction"] = words[1]
            elif words[:1] == ["USE"]:
                fields["use"] = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                fields["shapes"].append((layer, *(float(value) for value in words[1:5])))
        pins[pin.group(1)] = fields
    obstructions = []
    section = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, *(float(value) for value in words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_lef(checks, name, lef, design, ports, layout):
    size, pins, obstructions = read_lef(lef, design)
    signals = {pin: fields for pin, fields in pins.items() if fields["use"] not in ("POWER", "GROUND")}
    problems = [f"LEF lacks port {port}" for port in sorted(set(ports) - set(signals))]
    problems += [f"LEF has {pin}, which the netlist lacks" for pin in sorted(set(signals) - set(ports))]
    for port in sorted(set(ports) & set(signals)):
        if signals[port]["direction"] != ports[port].upper():
            problems.append(f"{port} is {signals[port]['direction']} in the LEF, {ports[port]} in the netlist")
        if not signals[port]["shapes"]:
            problems.append(f"{port} has no shape")
    for supply, use in SUPPLIES.items():
        shapes = [shape for shape in pins.get(supply, {}).get("shapes", []) if shape[0] == RESERVED_LAYER]
        if pins.get(supply, {}).get("use") != use or not shapes:
            problems.append(f"supply pin {supply} with USE {use} on {RESERVED_LAYER} missing")
    checks.result(name, problems, f"{len(signals)} signal pins for {len(ports)} ports, "
                                  f"supplies {', '.join(sorted(set(SUPPLIES) & set(pins)))}")

    # The reserved strips must be open in the abstract and empty in the layout
    dbu, die, strips, wires = layout
    reserved = [(x0 / dbu, max(y0, die[1]) / dbu, x1 / dbu, min(y1, die[3]) / dbu) for x0, y0, x1, y1 in strips]
    m7 = [shape[1:] for shape in obstructions if shape[0] == RESERVED_LAYER]
    m7_pins = [shape[1:] for fields in pins.values() for shape in fields["shapes"] if shape[0] == RESERVED_LAYER]
    problems = [] if reserved else ["the layout has no reserved M7 strip"]
    for strip in reserved:
        for rect in m7:
            if overlap(strip, rect) > 0:
                problems.append(f"an M7 obstruction {rect} covers the reserved strip x {strip[0]:.3f} to {strip[2]:.3f}")
        for rect in m7_pins:
            if overlap(strip, rect) > 0:
                problems.append(f"an M7 pin shape {rect} lies in the reserved strip x {strip[0]:.3f} to {strip[2]:.3f}")
        for section, line in wires:
            for low, high in wire_spans(line, dbu):
                if low < strip[2] and strip[0] < high:
                    problems.append(f"{section} has M7 metal at x {low:.3f} to {high:.3f}: {line[:80]}")
    blocked = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in m7 + m7_pins)
    free = size[0] * size[1] - sum((strip[2] - strip[0]) * (strip[3] - strip[1]) for strip in reserved)
    shapes = m7 + m7_pins
    for index, rect in enumerate(shapes):
        for other in shapes[index + 1:]:
            if overlap(rect, other) > 1e-6:
                problems.append(f"M7 shapes {rect} and {other} overlap")
    if abs(blocked - free) > 0.01 * free:
        problems.append(f"M7 obstructions and pins cover {blocked:.0f} um2 of the {free:.0f} um2 outside the strips")
    widths = sorted({round(strip[2] - strip[0], 3) for strip in reserved})
    checks.result(name.replace("pins", "M7"), problems,
                  f"{len(reserved)} reserved strips of {', '.join(map(str, widths))} um, "
                  f"{blocked:.0f} of {size[0] * size[1]:.0f} um2 blocked by obstructions and pins")


def read_liberty(path):
    # Pins of the cell, with the arcs on each as (related pin, timing type)
    pins = {}
    stack = []
    arc = {}
    tree = {}
    with open(path) as source:
        for line in source:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                stack.append(group.groups())
                if group.group(1) == "pin":
                    pins.setdefault(group.group(2), [])
                elif group.group(1) == "timing":
                    arc = {}
                continue
            if line.strip().startswith("}"):
                kind, label = stack.pop()
                if kind == "timing":
                    owner = next(label for kind, label in reversed(stack) if kind == "pin")
                    pins[owner].append((arc.get("related_pin", ""), arc.get("timing_type", "combinational")))
                continue
            attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([\w\[\]]+)"?', line)
            if attribute:
                arc[attribute.group(1)] = attribute.group(2)
            values = re.match(r'\s*values\("([^"]*)"', line)
            if values and stack and stack[-1][0] == "cell_rise" and arc.get("timing_type", "").endswith("clock_tree_path"):
                owner = next(label for kind, label in reversed(stack) if kind == "pin")
                numbers = [float(value) for value in values.group(1).split(",")]
                tree[(owner, arc["timing_type"])] = (numbers[0], numbers[-1])
    return pins, tree


def check_liberty(checks, name, path, ports, clocks):
    pins, tree = read_liberty(path)
    problems = [f"Liberty lacks port {port}" for port in sorted(set(ports) - set(pins))]
    problems += [f"Liberty has pin {pin}, which the netlist lacks" for pin in sorted(set(pins) - set(ports))]
    counts = []
    for clock in clocks:
        arcs = [(pin, kind) for pin, list_ in pins.items() for related, kind in list_ if related == clock]
        kinds = {kind for _, kind in arcs}
        for wanted in ("setup_rising", "hold_rising", "rising_edge"):
            if wanted not in kinds:
                problems.append(f"no {wanted} arc of {clock}")
        for wanted in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, wanted) not in tree:
                problems.append(f"no {wanted} on {clock}")
        counts.append(f"{clock} {len(arcs)} arcs")
    inputs = [port for port, direction in ports.items() if direction == "input"]
    outputs = [port for port, direction in ports.items() if direction == "output"]
    unclocked = [port for port in outputs if not any(kind == "rising_edge" for _, kind in pins.get(port, []))]
    problems += [f"output {port} has no clock-to-output arc" for port in unclocked]
    insertion = ", ".join(f"{clock} {tree[(clock, 'min_clock_tree_path')][0]:.1f} to "
                          f"{tree[(clock, 'max_clock_tree_path')][0]:.1f} ps"
                          for clock in clocks if (clock, "min_clock_tree_path") in tree
                          and (clock, "max_clock_tree_path") in tree)
    checks.result(name, problems, f"{len(set(pins) & set(ports))} of {len(ports)} ports "
                                  f"({len(inputs)} in, {len(outputs)} out), {', '.join(counts)}, "
                                  f"insertion at 0 ps slew {insertion}")


def read_spef(path):
    names = {}
    nets = []
    total = 0.0
    design = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                words = line.split()
                nets.append(words[1])
                total += float(words[2])
            elif line.startswith("*") and not nets:
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
    return design, {plain(names.get(net, net)) for net in nets}, total


def check_spef(checks, name, path, design, terminals, totals):
    spef_design, nets, total = read_spef(path)
    wanted = set(terminals)
    connected = {net for net, count in terminals.items() if count >= 2}
    problems = [] if spef_design == design else [f"SPEF is of design {spef_design}"]
    problems += [f"SPEF lacks net {net}" for net in sorted(wanted - nets)]
    problems += [f"SPEF has net {net}, which the netlist lacks" for net in sorted(nets - wanted)]
    totals[name] = total
    checks.result(name, problems, f"{len(wanted & nets)} of {len(wanted)} nets, "
                                  f"{len(connected & nets)} of them connected twice or more, total {total:.3f} pF")


def check_file(checks, name, path, magic):
    with open(path, "rb") as source:
        head = source.read(len(magic))
    size = Path(path).stat().st_size
    checks.result(name, [] if head == magic else [f"{path} does not begin as expected"], f"{size / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="views of one revision")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's routed DEF")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--figures", help="JSON file for the figures")
    args = parser.parse_args()

    folder = Path(args.folder)
    design = args.design
    checks = Checks()
    print(f"views: checking {folder} against {folder / (design + '.v')} and {args.def_file}")
    try:
        ports, terminals = read_netlist(folder / f"{design}.v", design)
        print(f"views: netlist has {len(ports)} port bits and {len(terminals)} nets")
        layout = read_def_layout(args.def_file)
    except (OSError, ValueError) as error:
        print(f"views: netlist or layout could not be read: {error}")
        print("VIEWS CHECK FAIL")
        sys.exit(1)

    checks.run("GDS", check_file, folder / f"{design}.gds", b"\x00\x06\x00\x02")
    checks.run("LEF pins", check_lef, folder / f"{design}.lef", design, ports, layout)
    totals = {}
    for corner in args.corners:
        checks.run(f"Liberty {corner}", check_liberty, folder / f"{design}_{corner}.lib", ports, args.clocks)
        checks.run(f"SPEF {corner}", check_spef, folder / f"{design}_{corner}.spef", design, terminals, totals)
    for mode in args.modes:
        checks.run(f"SDC {mode}", check_file, folder / f"{design}_{mode}.sdc", b"# ")
    if len(set(totals.values())) > 1:
        print("views: the corners' SPEF differ: " + ", ".join(f"{name} {value:.3f} pF" for name, value in totals.items()))
    elif totals:
        print("views: the corners' SPEF carry the same total capacitance")

    if args.figures:
        Path(args.figures).write_text(json.dumps({"failed": checks.failed, "spef_pf": totals}, indent=1) + "\n")
    if checks.failed:
        print(f"VIEWS CHECK FAIL: {', '.join(checks.failed)}")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
