#!/usr/bin/env python3
"""Cell models of all three threshold flavours for gate-level simulation."""

import argparse
import pathlib
import re
import sys

# The kit ships models of the RVT cells only. The LVT and SLVT cells have the
# same function, so each module is repeated under their suffixes.
FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^(?:`\w+[^\n]*\n)*module\s+(\w+)\b.*?^endmodule\b[^\n]*\n(?:`endcelldefine[^\n]*\n)?",
                    re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
DEFINED = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--files", nargs="+", required=True, help="model files in that folder")
    parser.add_argument("--skip", nargs="*", default=[], help="project models whose modules replace the kit's")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Modules that the project models itself
    replaced = set()
    for path in args.skip:
        replaced.update(DEFINED.findall(pathlib.Path(path).read_text()))

    # Collect primitives once and modules under every flavour
    primitives = {}
    modules = {}
    for name in args.files:
        path = pathlib.Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"kit_cells: missing {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        found = 0
        for match in MODULE.finditer(text):
            found += 1
            base = re.sub(r"_R$", "", match.group(1))
            if not match.group(1).endswith("_R"):
                sys.exit(f"kit_cells: {match.group(1)} in {name} has no RVT suffix")
            for flavour in FLAVOURS:
                cell = f"{base}_{flavour}"
                if cell not in replaced:
                    modules[cell] = re.sub(rf"\bmodule\s+{match.group(1)}\b", f"module {cell}", match.group(0), count=1)
        if found == 0:
            sys.exit(f"kit_cells: no module in {path}")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("`timescale 1ns/10ps\n" + "".join(primitives.values()) + "".join(modules.values()))
    print(f"kit_cells: {len(modules)} cell models, {len(primitives)} primitives, "
          f"{len(replaced)} modules left to the project's models")


if __name__ == "__main__":
    main()
