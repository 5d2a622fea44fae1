#!/usr/bin/env python3
"""B1 netlist patch."""

import argparse
import collections
import gzip
import pathlib
import random
import re
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
from netlist import Netlist, NetlistError  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI)\d*$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
REPEATER = re.compile(r"^(BUF|HB\d|CKBUF)$")
INVERTER = re.compile(r"^(INV|CKINV|CKINVDC)$")
SIZE = re.compile(r"^(.*?)x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
PATTERN_WORDS = 32


def function_of(master):
    """Cell name without drive strength and threshold flavour."""
    match = SIZE.match(master)
    return match.group(1) if match else master


def register_base(name):
    return REGISTER_SUFFIX.sub("", name)


def read_lefs(paths):
    """Pin directions of every cell, and which cells are blocks."""
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {"pins": {}, "block": False}
            elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                cells[cell]["block"] = True
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell]["pins"][pin] = words[1]
            elif cell and words[0] == "END" and len(words) > 1 and words[1] in (pin, cell):
                if words[1] == cell:
                    cell = None
                pin = None
    return cells


def read_functions(paths):
    """Boolean function of each single-output combinational cell output."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_expression(text):
    """Liberty function as a Python expression over bit masks, with M all ones."""
    if "!(" in text.replace(" ", ""):
        raise ValueError(f"unsupported function {text}")
    expression = re.sub(r"!\s*(\w+)", r"(M^\1)", text)
    expression = expression.replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "M", expression)
    return expression


class Design:
    """One flat netlist, with drivers, loads and cut points."""

    def __init__(self, path, top, cells):
        self.name = path
        netlist = Netlist(path, top)
        self.cells = cells
        self.ports = {}
        for port, (kind, width) in netlist.ports.items():
            for bit in netlist.bits(port):
                self.ports[bit] = kind
        self.insts = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in cells:
                raise NetlistError(f"{path}: no LEF for {master}")
            expanded = {}
            for pin, net in pins.items():
                if net.startswith("{"):
                    bits = [netlist.resolve(bit.strip().lstrip("\\")) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        expanded[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    expanded[pin] = netlist.resolve(net)
            self.insts[name] = (master, expanded)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.insts.items():
            directions = cells[master]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.insts.items():
            if self.kind(name) == "register":
                base = register_base(name)
                if base in self.registers:
                    raise NetlistError(f"{path}: registers {self.registers[base]} and {name} share a name")
                self.registers[base] = name
        self.hashes = {}
        self.inverse = {}

    def kind(self, name):
        master = self.insts[name][0]
        if self.cells[master]["block"]:
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    def inputs(self, name):
        master, pins = self.insts[name]
        directions = self.cells[master]["pins"]
        return sorted((pin, net) for pin, net in pins.items() if directions.get(pin) != "OUTPUT")

    def start(self, net):
        """Name of the cut point that drives a net, or None for logic."""
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        kind = self.kind(name)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "register":
            return ("register", register_base(name), pin)
        if kind == "gate":
            return ("gate", name, pin)
        return None

    def structure(self, net):
        """Hash of the logic behind a net, blind to names, sizes and repeaters."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            start = self.start(current)
            if start is not None:
                self.hashes[current] = hash(start)
                stack.pop()
                continue
            name, pin = self.driver[current]
            pending = [source for _, source in self.inputs(name) if source not in self.hashes]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = self.insts[name][0]
            function = function_of(master)
            inputs = [(input_pin, self.hashes[source]) for input_pin, source in self.inputs(name)]
            if REPEATER.match(function):
                value = inputs[0][1]
            elif INVERTER.match(function) and inputs[0][1] in self.inverse:
                value = self.inverse[inputs[0][1]]
            elif INVERTER.match(function):
                value = hash(("not", inputs[0][1]))
                self.inverse[value] = inputs[0][1]
            else:
                if SYMMETRIC.match(function):
                    key = tuple(sorted(value for _, value in inputs))
                elif GROUPED.match(function):
                    groups = collections.defaultdict(list)
                    for input_pin, value in inputs:
                        groups[input_pin[0]].append(value)
                    key = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
                else:
                    key = tuple(inputs)
                value = hash((function, pin, key))
            self.hashes[current] = value
        return self.hashes[net]

    def endpoints(self):
        """Pins that end the logic: outputs, register, macro and clock gate inputs."""
        ends = {}
        for port, kind in self.ports.items():
            if kind == "output":
                ends[("port", port)] = port
        for name in self.insts:
            kind = self.kind(name)
            if kind == "logic":
                continue
            key = register_base(name) if kind == "register" else name
            for pin, net in self.inputs(name):
                ends[(kind, key, pin)] = net
        return ends

    def cone(self, nets):
        """Logic cells behind some nets, up to the cut points."""
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.start(net) is not None:
                continue
            name = self.driver[net][0]
            found.add(name)
            stack.extend(source for _, source in self.inputs(name))
        return found


class Simulator:
    """Bit-parallel evaluation of a design's logic on random cut point values."""

    def __init__(self, design, functions, values, width):
        self.design = design
        self.functions = functions
        self.values = values
        self.mask = (1 << width) - 1
        self.width = width
        self.nets = {}
        self.compiled = {}

    def start_value(self, start):
        if start not in self.values:
            self.values[start] = random.getrandbits(self.width)
        return self.values[start]

    def evaluate(self, cell, pin, inputs):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise NetlistError(f"no function for {cell}/{pin}")
            self.compiled[key] = compile(python_expression(text), key[0], "eval")
        scope = dict(inputs)
        scope["M"] = self.mask
        return eval(self.compiled[key], {}, scope) & self.mask

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            start = self.design.start(current)
            if start is not None:
                self.nets[current] = self.start_value(start)
                stack.pop()
                continue
            name, pin = self.design.driver[current]
            inputs = self.design.inputs(name)
            pending = [source for _, source in inputs if source not in self.nets]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = self.design.insts[name][0]
            self.nets[current] = self.evaluate(master, pin, [(input_pin, self.nets[source]) for input_pin, source in inputs])
        return self.nets[net]


def blif_rows(text, pins):
    """Onset rows of a cell function for a BLIF .names table."""
    expression = compile(python_expression(text), "blif", "eval")
    if not pins:
        return ["1"] if eval(expression, {}, {"M": 1}) & 1 else []
    rows = []
    for index in range(1 << len(pins)):
        scope = {pin: (index >> position) & 1 for position, pin in enumerate(pins)}
        scope["M"] = 1
        if eval(expression, {}, scope) & 1:
            rows.append("".join(str((index >> position) & 1) for position in range(len(pins))) + " 1")
    return rows


def write_blif(path, design, functions, ends, start_names):
    """The logic of some endpoints as a BLIF model with named cut points."""
    cells = design.cone([net for _, net in ends])
    nets = {}

    def net_name(net):
        start = design.start(net)
        if start is not None:
            return start_names[start]
        if net not in nets:
            nets[net] = f"n{len(nets)}"
        return nets[net]

    lines = [".model cones", ".inputs " + " ".join(sorted(set(start_names.values()))), ".outputs " + " ".join(name for name, _ in ends)]
    for name in sorted(cells):
        master, pins = design.insts[name]
        for pin, net in pins.items():
            if design.cells[master]["pins"].get(pin) != "OUTPUT":
                continue
            inputs = design.inputs(name)
            text = functions.get(master, {}).get(pin)
            lines.append(".names " + " ".join(net_name(source) for _, source in inputs) + " " + net_name(net))
            lines.extend(blif_rows(text, [input_pin for input_pin, _ in inputs]))
    for name, net in ends:
        lines.append(f".names {net_name(net)} {name}")
        lines.append("1 1")
    lines.append(".end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def prove(old, new, functions, pairs, abc, work, log):
    """Keys of the pairs of nets, one in each design, that ABC finds unequal."""
    different = set()
    remaining = dict(pairs)
    for round_number in range(1, 41):
        if not remaining:
            break
        starts = {}
        for design, side in ((old, 0), (new, 1)):
            nets = [both[side] for both in remaining.values()]
            for name in sorted(design.cone(nets)):
                nets.extend(source for _, source in design.inputs(name))
            for net in nets:
                start = design.start(net)
                if start is not None:
                    starts.setdefault(start, f"s{len(starts)}")
        outputs = {key: f"e{index}" for index, key in enumerate(remaining)}
        for design, side, label in ((old, 0, "old"), (new, 1, "new")):
            write_blif(f"{work}/{label}.blif", design, functions,
                       [(outputs[key], both[side]) for key, both in remaining.items()], starts)
        result = subprocess.run([abc, "-c", f"cec -T 600 {work}/old.blif {work}/new.blif"],
                                capture_output=True, text=True, timeout=900)
        text = result.stdout + result.stderr
        log.write(f"== round {round_number}, {len(remaining)} pairs\n{text}\n")
        if "Networks are equivalent" in text:
            print(f"b1_patch: round {round_number}, {len(remaining)} pairs proved equal")
            return different
        match = re.search(r"Verification failed for at least \d+ outputs:\s*([^\n]*)", text)
        names = set(match.group(1).split()) if match else set()
        failing = [key for key, name in outputs.items() if name in names]
        if "NOT EQUIVALENT" not in text or not failing:
            raise NetlistError(f"the equivalence proof gave no verdict, see {log.name}")
        print(f"b1_patch: round {round_number}, {len(failing)} of {len(remaining)} pairs differ, such as {failing[0]}")
        different.update(failing)
        remaining = {key: both for key, both in remaining.items() if key not in different}
    if remaining:
        raise NetlistError("the equivalence proof did not settle in 40 rounds")
    return different


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's synthesized netlist, which B0 implements")
    parser.add_argument("--b1", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--b0", required=True, help="B0's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--plan", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    for stale in pathlib.Path(args.report).parent.glob(pathlib.Path(args.report).stem + ".match*.log"):
        stale.unlink()
    sys.setrecursionlimit(100000)
    began = time.time()

    # Read the libraries and the three netlists
    cells = read_lefs(args.lef)
    functions = read_functions(args.lib)
    old = Design(args.a0, args.top, cells)
    new = Design(args.b1, args.top, cells)
    placed = Design(args.b0, args.top, cells)
    for design in (old, new, placed):
        print(f"b1_patch: {design.name}: {len(design.insts)} cells, {len(design.registers)} registers")
    old.ends = old.endpoints()
    new.ends = new.endpoints()

    # Sort the endpoints: same structure, different values, or to be proved
    common = [key for key in new.ends if key in old.ends]
    added = sorted(key for key in new.ends if key not in old.ends)
    removed = sorted(key for key in old.ends if key not in new.ends)
    same_structure = {key for key in common if old.structure(old.ends[key]) == new.structure(new.ends[key])}
    values = {}
    width = 64 * PATTERN_WORDS
    old_values = Simulator(old, functions, values, width)
    new_values = Simulator(new, functions, values, width)
    changed = set()
    for key in common:
        if key not in same_structure and old_values.value(old.ends[key]) != new_values.value(new.ends[key]):
            changed.add(key)
    unproved = [key for key in common if key not in same_structure and key not in changed]
    print(f"b1_patch: {len(common)} endpoints in both, {len(same_structure)} of the same structure, "
          f"{len(changed)} with other values in {width} random patterns, {len(unproved)} to prove")
    with tempfile.TemporaryDirectory(prefix="b1_patch_", dir="/tmp") as work, \
            open(pathlib.Path(args.report).with_suffix(".abc.log"), "w") as log:
        changed |= prove(old, new, functions, {key: (old.ends[key], new.ends[key]) for key in unproved},
                         args.abc, work, log)

    # Registers that come, go or change their name
    new_registers = sorted(base for base in new.registers if base not in old.registers)
    gone_registers = sorted(base for base in old.registers if base not in new.registers)
    renamed = sorted((placed.registers[base], new.registers[base]) for base in new.registers
                     if base in placed.registers and placed.registers[base] != new.registers[base])
    for base in old.registers:
        if base not in placed.registers:
            raise NetlistError(f"register {old.registers[base]} of A0 is not in B0")
    for key in added:
        if key[0] != "register" or key[1] not in new_registers:
            raise NetlistError(f"new endpoint {key} is not a pin of a new register")
    for key in removed:
        if key[0] != "register" or key[1] not in gone_registers:
            raise NetlistError(f"endpoint {key} of A0 is gone without its register")

    # B0's nets by structure, preferring the net at a cell's own output to
    # the nets behind its repair and hold buffers, and the port buffers'
    # outputs to the ports themselves. Where a hold buffer stands between a
    # port and its port buffer, the port buffer's output is the one that
    # B0's logic reads, so the last repeater of a chain from a port comes
    # first.
    def preference(net):
        driver = placed.driver.get(net)
        if driver is None:
            return 9
        if driver[0] == "port":
            return 3
        if not REPEATER.match(function_of(placed.insts[driver[0]][0])):
            return 0
        depth = 0
        while driver is not None and driver[0] != "port":
            if not REPEATER.match(function_of(placed.insts[driver[0]][0])):
                return 2
            depth += 1
            driver = placed.driver.get(placed.inputs(driver[0])[0][1])
        return 2 if driver is None else 1 - depth / 100

    by_structure = {}
    by_value = {}
    placed_values = Simulator(placed, functions, values, width)
    for net in placed.driver:
        value = placed.structure(net)
        if value not in by_structure or preference(net) < preference(by_structure[value]):
            by_structure[value] = net
        if placed.driver[net][0] != "port" and placed.kind(placed.driver[net][0]) in ("logic", "register", "macro"):
            value = placed_values.value(net)
            if value not in by_value or preference(net) < preference(by_value[value]):
                by_value[value] = net

    # Bring in the changed cones: each net of the patched netlist is a net of
    # B0 with the same structure, one with the same values that the proof
    # below confirms, the output of a new register, or the output of a
    # copied cell. A net that the proof refuses is copied in the next round.
    refused = set()
    for attempt in range(1, 11):
        copied = {}
        new_nets = {}
        matched = {}

        def reference(net):
            if net in new_nets:
                return new_nets[net]
            start = new.start(net)
            if start is not None and start[0] == "register" and start[1] in new_registers:
                new_nets[net] = "b1_net_" + re.sub(r"[^\w]", "_", new.registers[start[1]])
                return new_nets[net]
            value = new.structure(net)
            if value in by_structure:
                new_nets[net] = by_structure[value]
                return new_nets[net]
            if start is not None:
                raise NetlistError(f"cut point {start} of the patched netlist has no net in B0")
            value = new_values.value(net)
            if net not in refused and value in by_value:
                new_nets[net] = by_value[value]
                matched[net] = by_value[value]
                return new_nets[net]
            name, pin = new.driver[net]
            new_nets[net] = "b1_net" + re.sub(r"[^\w]", "_", net if net.startswith("_") else "_" + net)
            copied[name] = None
            copied[name] = {input_pin: reference(source) for input_pin, source in new.inputs(name)}
            return new_nets[net]

        connections = []
        clock_pins = []
        for key in sorted(changed) + added:
            kind = key[0]
            net = new.ends[key]
            target = new.registers[key[1]] if kind == "register" else key[1]
            pin = key[2] if kind != "port" else ""
            if pin == "CLK":
                while new.start(net) is None and REPEATER.match(function_of(new.insts[new.driver[net][0]][0])):
                    net = new.inputs(new.driver[net][0])[0][1]
                clock_pins.append((kind, target, pin, new.start(net)))
                continue
            if kind == "gate" and pin == "SE":
                continue
            connections.append((kind, target, pin, reference(net)))
        if not matched:
            break
        with tempfile.TemporaryDirectory(prefix="b1_patch_", dir="/tmp") as work, \
                open(pathlib.Path(args.report).with_suffix(f".match{attempt}.log"), "w") as log:
            wrong = prove(placed, new, functions, {net: (b0_net, net) for net, b0_net in matched.items()},
                          args.abc, work, log)
        print(f"b1_patch: attempt {attempt}, {len(matched)} nets shared with B0 by value, {len(wrong)} refused")
        if not wrong:
            break
        refused |= wrong
    else:
        raise NetlistError("the nets shared by value did not settle in 10 attempts")

    # Write the plan
    def quoted(text):
        return "{" + text + "}"

    with open(args.plan, "w") as plan:
        plan.write("# B1 patch plan\n\n")
        plan.write("set b1_removed_registers {\n")
        for base in gone_registers:
            plan.write(f"  {quoted(placed.registers[base])}\n")
        plan.write("}\n\nset b1_renamed_registers {\n")
        for before, after in renamed:
            if register_base(before) not in gone_registers:
                plan.write(f"  {quoted(before)} {quoted(after)}\n")
        plan.write("}\n\nset b1_new_registers {\n")
        for base in new_registers:
            name = new.registers[base]
            master = new.insts[name][0]
            scan = re.sub(r"^DFFHQN", "SDFH", master)
            if scan == master:
                raise NetlistError(f"new register {name} of {master} has no scan twin")
            output = new.insts[name][1]["QN"]
            plan.write(f"  {quoted(name)} {scan} {quoted(reference_output(new_nets, output, new, name))}\n")
        plan.write("}\n\nset b1_new_cells {\n")
        for name, pins in copied.items():
            master, all_pins = new.insts[name]
            outputs = {pin: net for pin, net in all_pins.items() if cells[master]["pins"].get(pin) == "OUTPUT"}
            connected = " ".join(f"{pin} {quoted(net)}" for pin, net in sorted(pins.items()))
            connected += " " + " ".join(f"{pin} {quoted(new_nets[net])}" for pin, net in sorted(outputs.items()) if net in new_nets)
            plan.write(f"  {quoted('b1_' + name.strip('_'))} {master} {{{connected.strip()}}}\n")
        plan.write("}\n\nset b1_connections {\n")
        for kind, target, pin, net in connections:
            plan.write(f"  {kind} {quoted(target)} {quoted(pin)} {quoted(net)}\n")
        plan.write("}\n\nset b1_clock_pins {\n")
        for kind, target, pin, source in clock_pins:
            plan.write(f"  {kind} {quoted(target)} {pin} {quoted(clock_source(placed, source))}\n")
        plan.write("}\n")

    # Report what the patch holds
    summary = [
        f"endpoints in both netlists: {len(common)}",
        f"endpoints changed: {len(changed)}",
        f"registers added: {len(new_registers)}",
        f"registers removed: {len(gone_registers)}",
        f"registers renamed: {len(renamed)}",
        f"cells copied: {len(copied)}",
        f"nets shared with B0 by value: {len(matched)}",
        f"endpoint pins connected anew: {len(connections)}",
        f"clock pins connected anew: {len(clock_pins)}",
    ]
    with open(args.report, "w") as report:
        report.write("\n".join(summary) + "\n\nchanged endpoints:\n")
        for key in sorted(changed) + added:
            report.write("  " + " ".join(key) + "\n")
        report.write("\nnew registers:\n" + "".join(f"  {new.registers[base]}\n" for base in new_registers))
        report.write("\nremoved registers:\n" + "".join(f"  {old.registers[base]}\n" for base in gone_registers))
    for line in summary:
        print(f"b1_patch: {line}")
    print(f"b1_patch: plan in {args.plan}, {time.time() - began:.0f} s")


def reference_output(new_nets, output, new, name):
    """Net that a new register drives, named before any cone reads it."""
    if output not in new_nets:
        new_nets[output] = "b1_net_" + re.sub(r"[^\w]", "_", name)
    return new_nets[output]


def clock_source(placed, source):
    """The clock port or clock gate of B0 that a clock cut point names."""
    if source is None or source[0] == "undriven":
        raise NetlistError("a clock pin of the patched netlist is driven by logic")
    if source[0] == "port":
        return "port " + source[1]
    if source[0] == "gate":
        if source[1] not in placed.insts:
            raise NetlistError(f"clock gate {source[1]} is not in B0")
        return "gate " + source[1]
    raise NetlistError(f"clock cut point {source} is neither a port nor a clock gate")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        sys.exit(f"b1_patch: {error}")
