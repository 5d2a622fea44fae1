#!/usr/bin/env python3
"""Cells of B0 that B1 changes."""

import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from layout import LayoutError, read_def  # noqa: E402
from netlist import Netlist, NetlistError  # noqa: E402

FILL = re.compile(r"^(DECAP|FILLER)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC)")
REPEATER = re.compile(r"^(BUF|CKBUF|HB\d|INV|CKINV)")
CLOCKS = ("core_clk", "fabric_clk")


def clock_trees(path, top):
    """Clock tree cells with their drivers, and each clock sink with its driver."""
    netlist = Netlist(path, top)
    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if net and "{" not in net:
                loads.setdefault(netlist.resolve(net), []).append((name, pin))
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    tree = {}
    sinks = {}
    stack = [(netlist.resolve(clock), clock) for clock in CLOCKS]
    while stack:
        net, driver = stack.pop()
        for name, pin in loads.get(net, []):
            master, pins = netlist.cells[name]
            if pin == "A" and REPEATER.match(master) and name not in tree:
                tree[name] = driver
                stack.append((netlist.resolve(pins["Y"]), name))
            elif pin == "CLK" and master.startswith("ICG") and name not in tree:
                tree[name] = driver
                stack.append((netlist.resolve(pins["GCLK"]), name))
            elif pin.lower() == "clk" and name not in tree:
                sinks[name] = driver
    return ({escaped(name): escaped(driver) for name, driver in tree.items()},
            {escaped(name): escaped(driver) for name, driver in sinks.items()})


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("b0_def", metavar="B0_DEF")
    parser.add_argument("b1_def", metavar="B1_DEF")
    parser.add_argument("--config", help="sign-off configuration whose frozen except list must match")
    parser.add_argument("-o", "--out", help="file for the list, one name a line")
    parser.add_argument("--toml", action="store_true", help="print the list as the configuration's except array")
    parser.add_argument("--netlists", nargs=2, metavar=("B0_V", "B1_V"), help="final netlists, for the clock trees")
    parser.add_argument("--top", default="tomatillo_bm")
    args = parser.parse_args()

    try:
        b0 = {cell["name"]: cell for cell in read_def(args.b0_def)["components"] if not FILL.match(cell["master"])}
        b1 = {cell["name"]: cell for cell in read_def(args.b1_def)["components"] if not FILL.match(cell["master"])}
    except (LayoutError, OSError) as error:
        sys.exit(f"b1_except: {error}")

    # Compare cell by cell
    removed = sorted(name for name in b0 if name not in b1)
    moved = sorted(name for name in b0 if name in b1
                   and (b0[name]["x"], b0[name]["y"], b0[name]["orient"]) != (b1[name]["x"], b1[name]["y"], b1[name]["orient"]))
    resized = sorted(name for name in b0 if name in b1 and b0[name]["master"] != b1[name]["master"])
    added = [name for name in b1 if name not in b0]
    new_flops = sorted(name for name in added if FLOP.match(b1[name]["master"]))
    print(f"b1_except: {len(removed)} of B0's cells removed, {len(moved)} moved, {len(resized)} resized; "
          f"{len(added)} cells added, {len(new_flops)} of them flip-flops")
    # A cell resized in place is no change of placement or clock tree, and
    # the sign-off refuses an except name that matches no change
    names = sorted(set(removed) | set(moved) | set(new_flops))

    # Clock tree cells added, removed, resized, moved or driven by another
    # tree cell, and the sinks that another tree cell now drives
    if args.netlists:
        try:
            b0_tree, b0_sinks = clock_trees(args.netlists[0], args.top)
            b1_tree, b1_sinks = clock_trees(args.netlists[1], args.top)
        except (NetlistError, OSError) as error:
            sys.exit(f"b1_except: {error}")
        tree_changes = {name for name in set(b0_tree) ^ set(b1_tree)}
        tree_changes |= {name for name in set(b0_tree) & set(b1_tree)
                         if name in resized or name in moved or b0_tree[name] != b1_tree[name]}
        sink_changes = {name for name in set(b0_sinks) & set(b1_sinks) if b0_sinks[name] != b1_sinks[name]}
        print(f"b1_except: clock trees: {len(tree_changes)} tree cells added, removed, resized, moved or moved over, "
              f"{len(sink_changes)} sinks on another driver")
        names = sorted(set(names) | tree_changes | sink_changes)
    if args.out:
        pathlib.Path(args.out).write_text("".join(name + "\n" for name in names))
    if args.toml:
        lines = [""]
        for name in names:
            item = f"'{name}', "
            if len(lines[-1]) + len(item) > 116:
                lines.append("")
            lines[-1] += item
        print("except = [\n" + "\n".join("  " + line.rstrip() for line in lines).rstrip(",") + "\n]")

    # The configuration must name exactly these
    if args.config:
        listed = set(tomllib.loads(pathlib.Path(args.config).read_text()).get("frozen", {}).get("except", []))
        missing = sorted(set(names) - listed)
        extra = sorted(listed - set(names))
        for name in missing[:20]:
            print(f"b1_except: {name} changed but is not listed")
        for name in extra[:20]:
            print(f"b1_except: {name} is listed but unchanged")
        if missing or extra:
            print(f"b1_except: {len(missing)} changed cells not listed, {len(extra)} listed cells unchanged, "
                  f"in {args.config}")
            sys.exit("B1 EXCEPT FAIL")
        print(f"b1_except: {args.config} lists the {len(names)} changed cells")
        print("B1 EXCEPT PASS")


if __name__ == "__main__":
    main()
