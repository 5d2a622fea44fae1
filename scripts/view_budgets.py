#!/usr/bin/env python3
"""Port timing by interface, as a block's timing models carry it."""

import argparse
import re
import sys

# Interfaces by port name, first match wins
INTERFACES = [
    ("Ingress", r"in_.*"),
    ("Egress", r"out_.*"),
    ("Dequeue", r"deq_.*"),
    ("Descriptors", r"desc_.*"),
    ("Memory", r"mem_.*"),
    ("AHB-Lite", r"ahb_.*"),
    ("Scan", r"scan_(in|out)"),
    ("Resets", r".*_rst_n"),
]


def read_arcs(path):
    # First table entry of every arc: zero transition and least load
    arcs = []
    stack = []
    arc = {}
    with open(path) as source:
        for line in source:
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
            if group:
                stack.append(group.groups())
                if group.group(1) == "timing":
                    arc = {"values": {}}
                continue
            if line.strip().startswith("}"):
                kind, _ = stack.pop()
                if kind == "timing":
                    pin = next(label for kind, label in reversed(stack) if kind == "pin")
                    arcs.append((pin, arc.get("related_pin"), arc.get("timing_type"), arc["values"]))
                continue
            attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?([\w\[\]]+)"?', line)
            if attribute:
                arc[attribute.group(1)] = attribute.group(2)
            values = re.match(r'\s*values\("([^",]*)', line)
            if values and stack and stack[-1][0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                arc["values"].setdefault(stack[-1][0], float(values.group(1)))
    return arcs


def interface_of(pin):
    base = pin.split("[")[0]
    return next((name for name, pattern in INTERFACES if re.fullmatch(pattern, base)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="timing models, one a corner")
    args = parser.parse_args()

    for path in args.liberty:
        arcs = read_arcs(path)
        if not arcs:
            sys.exit(f"view_budgets: no timing arcs in {path}")
        print(f"view_budgets: {path}, first table entries in ps")
        print(f"{'Interface':12} {'Clock':11} {'Setup max':>10} {'Hold max':>9} {'Out max':>8} {'Out min':>8}")
        rows = {}
        for pin, clock, kind, values in arcs:
            name = interface_of(pin)
            if name is None or not values:
                continue
            row = rows.setdefault((name, clock), {"setup": [], "hold": [], "out": []})
            if kind == "setup_rising":
                row["setup"].append(max(values.values()))
            elif kind == "hold_rising":
                row["hold"].append(max(values.values()))
            elif kind == "rising_edge":
                row["out"] += [values[key] for key in ("cell_rise", "cell_fall") if key in values]
        order = [name for name, _ in INTERFACES]
        for (name, clock), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            def show(items, pick):
                return f"{pick(items):.1f}" if items else "-"
            print(f"{name:12} {clock:11} {show(row['setup'], max):>10} {show(row['hold'], max):>9} "
                  f"{show(row['out'], max):>8} {show(row['out'], min):>8}")


if __name__ == "__main__":
    main()
