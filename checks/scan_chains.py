#!/usr/bin/env python3
"""Scan chains of a stitched netlist."""

import argparse
import fnmatch
import pathlib
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from netlist import Netlist, NetlistError  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCKS = ("core_clk", "fabric_clk")


def scan_flop(master):
    return master.startswith("SDF")


def repeater(master):
    """Inversion of a one-input buffer or inverter, None for any other cell."""
    if re.match(r"(BUF|HB\d|CKBUF)", master):
        return 0
    if re.match(r"(INV|CKINV)", master):
        return 1
    return None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if not net or "{" in net or "'" in net:
                    continue
                net = netlist.resolve(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def output(self, cell, pin):
        net = self.netlist.cells[cell][1].get(pin, "")
        if not net:
            raise NetlistError(f"{cell} has no net on {pin}")
        return self.netlist.resolve(net)

    def targets(self, net, ends):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversion = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in ends:
                found.append(("port", ends[current], inversion))
            for cell, pin in self.loads.get(current, []):
                master = self.netlist.cells[cell][0]
                if pin == "SI" and scan_flop(master):
                    found.append(("flop", cell, inversion))
                elif pin == "A" and repeater(master) is not None:
                    stack.append((self.output(cell, "Y"), inversion ^ repeater(master)))
        return found

    def clock_root(self, cell):
        """Clock port behind a flip-flop's clock pin, through repeaters and clock gates."""
        net = self.output(cell, "CLK")
        for _ in range(64):
            if net in self.netlist.ports and self.netlist.ports[net][0] == "input":
                return net
            if net not in self.driver:
                return None
            source, _pin = self.driver[net]
            master = self.netlist.cells[source][0]
            if master.startswith("ICG"):
                net = self.output(source, "CLK")
            elif repeater(master) is not None:
                net = self.output(source, "A")
            else:
                return None
        return None


def trace(netlist):
    """Chains as lists of flip-flops with the inversion from scan input to scan output."""
    tracer = Tracer(netlist)
    inputs = netlist.bits("scan_in")
    outputs = netlist.bits("scan_out")
    if len(inputs) != len(outputs):
        raise NetlistError(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")
    ends = {netlist.resolve(bit): bit for bit in outputs}
    owner = {}
    chains = []
    for index, port in enumerate(inputs):
        net = netlist.resolve(port)
        flops = []
        inversion = 0
        while True:
            found = tracer.targets(net, ends)
            after = f"after {flops[-1]}" if flops else f"at {port}"
            if not found:
                raise NetlistError(f"chain {index} breaks {after}: "
                                   f"net {net} reaches no scan input and no scan output")
            if len(found) > 1:
                names = ", ".join(name for _kind, name, _inv in found[:4])
                raise NetlistError(f"chain {index} forks {after} into {names}")
            kind, name, hop = found[0]
            inversion ^= hop
            if kind == "port":
                if name != outputs[index]:
                    raise NetlistError(f"chain {index} from {port} ends on {name}")
                break
            if name in owner:
                raise NetlistError(f"chain {index} reaches {name}, already in chain {owner[name]}")
            owner[name] = index
            flops.append(name)
            inversion ^= 1
            net = tracer.output(name, "QN")

        # One clock domain to a chain
        roots = {tracer.clock_root(flop) for flop in flops}
        if None in roots:
            raise NetlistError(f"chain {index} has a flip-flop whose clock leads to no port")
        if len(roots) != 1:
            raise NetlistError(f"chain {index} mixes the clocks {', '.join(sorted(roots))}")
        chains.append({"index": index, "flops": flops, "invert": inversion,
                       "clock": roots.pop() if flops else None})

    # Every scan flip-flop on a chain
    loose = [name for name, (master, _pins) in netlist.cells.items() if scan_flop(master) and name not in owner]
    if loose:
        raise NetlistError(f"{len(loose)} scan flip-flops are on no chain, such as {', '.join(loose[:3])}")
    return chains


def plain_flops(netlist, unscanned):
    """Flip-flops without scan, and those of them that no allowed pattern names."""
    plain = sorted(name for name, (master, _pins) in netlist.cells.items()
                   if re.match(r"(DFF|ASYNC_DFF|DHL|DLL)", master))
    stray = [name for name in plain if not any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
    return plain, stray


def write_include(chains, path):
    """Chain table for the shift testbench."""
    def items(values):
        return ", ".join(str(value) for value in values)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{items(len(chain['flops']) for chain in chains)}}};",
        f"localparam bit INVERT [CHAINS] = '{{{items(chain['invert'] for chain in chains)}}};",
        f"localparam bit ON_FABRIC [CHAINS] = '{{{items(int(chain['clock'] == 'fabric_clk') for chain in chains)}}};",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def inject(netlist_path, faults_path, output_path):
    """Copy of a netlist with pins moved to other nets, as a fault list says."""
    text = open(netlist_path).read()
    count = 0
    for number, line in enumerate(open(faults_path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 3:
            sys.exit(f"scan_chains: {faults_path}:{number}: expected CELL PIN NET, got: {line}")
        cell, pin, net = words
        # Swap the master of a cell on a line whose pin is "master"
        if pin == "master":
            header = re.search(rf"^(\s*)\w+(\s+\\?{re.escape(cell)}\s*\()", text, re.M)
            if not header:
                sys.exit(f"scan_chains: {faults_path}:{number}: no cell {cell} in {netlist_path}")
            text = text[:header.start()] + header.group(1) + net + header.group(2) + text[header.end():]
            print(f"scan_chains: {cell} is now a {net}")
            count += 1
            continue
        header = re.search(rf"^\s*\w+\s+\\?{re.escape(cell)}\s*\(", text, re.M)
        if not header:
            sys.exit(f"scan_chains: {faults_path}:{number}: no cell {cell} in {netlist_path}")
        end = text.index(";", header.end())
        statement = text[header.start():end]
        changed, hits = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()\\])*\)", f".{pin}({net})", statement)
        if hits != 1:
            sys.exit(f"scan_chains: {faults_path}:{number}: {cell} has no pin {pin}")
        text = text[:header.start()] + changed + text[end:]
        print(f"scan_chains: {cell} pin {pin} now on {net}")
        count += 1
    if count == 0:
        sys.exit(f"scan_chains: {faults_path} lists no fault")
    pathlib.Path(output_path).write_text(text)


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tomatillo_bm")
    parser.add_argument("--include", help="chain table for the testbench")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="flip-flops allowed without scan, as a name pattern")
    parser.add_argument("--faults", help="write a copy with these faults instead of tracing")
    parser.add_argument("-o", "--output", help="the faulty copy")
    args = parser.parse_args()

    if args.faults:
        if not args.output:
            sys.exit("scan_chains: --faults needs -o")
        inject(args.netlist, args.faults, args.output)
        return

    # Read and trace
    start = time.time()
    print(f"scan_chains: reading {args.netlist}")
    try:
        netlist = Netlist(args.netlist, args.top)
        print(f"scan_chains: {len(netlist.cells)} cells read in {time.time() - start:.1f} s, tracing")
        plain, stray = plain_flops(netlist, args.unscanned)
        print(f"scan_chains: {len(plain)} flip-flops without scan: {', '.join(plain) if plain else 'none'}")
        if stray:
            print(f"scan_chains: {len(stray)} flip-flops without scan outside the allowed "
                  f"{', '.join(args.unscanned) or 'none'}: {', '.join(stray[:10])}")
            sys.exit("SCAN CHAINS FAIL")
        chains = trace(netlist)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}")
        sys.exit("SCAN CHAINS FAIL")

    # Chain table
    print(f"scan_chains: {'chain':>5} {'clock':<11} {'length':>7} {'polarity':<9} first flip-flop")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        polarity = "inverted" if chain["invert"] else "same"
        print(f"scan_chains: {chain['index']:>5} {chain['clock'] or '-':<11} {len(chain['flops']):>7} "
              f"{polarity:<9} {first}")
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan_chains: {total} scan flip-flops on {len(chains)} chains")

    # The testbench drives core_clk and fabric_clk only
    unknown = [chain["index"] for chain in chains if chain["clock"] not in CLOCKS]
    if unknown:
        print(f"scan_chains: chains {unknown} are on no known clock or empty")
        sys.exit("SCAN CHAINS FAIL")
    if args.include:
        write_include(chains, args.include)
        print(f"scan_chains: wrote {args.include}")
    print("SCAN CHAINS PASS")


if __name__ == "__main__":
    main()
