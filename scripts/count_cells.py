#!/usr/bin/env python3
"""Cell count of a gate netlist, by kind and threshold voltage."""

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(master):
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flip-flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    if master.startswith(("TIE", "TAP", "FILL", "DECAP")):
        return "physical"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    text = open(sys.argv[1]).read()
    masters = Counter(m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS)
    if not masters:
        sys.exit("count_cells: no instance found")

    # Sum by kind and by flavour
    kinds = Counter()
    flavours = Counter()
    for master, count in masters.items():
        kinds[kind(master)] += count
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if suffix and kind(master) != "physical":
            flavours[suffix.group(1)] += count
    cells = sum(count for k, count in kinds.items() if k not in ("sram", "physical"))
    standard = sum(flavours.values())
    print(f"cells {cells}")
    for name in ("logic", "buffer", "flip-flop", "clock gate", "sram", "physical"):
        print(f"  {name:<11} {kinds[name]}")
    for tag, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * flavours[tag] / standard if standard else 0.0
        print(f"  {label:<11} {share:.1f}%")


if __name__ == "__main__":
    main()
