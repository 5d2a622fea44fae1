"""Flat gate netlist reader."""

import re

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")
PIN_LIST = re.compile(r"^(?:\s*" + PIN.pattern + r"\s*,?)*\s*$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    """One spelling for a net, escaped or not."""
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:
    """Ports, cells and their pin connections of one flat module."""

    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.cells = {}
        self.alias = {}
        text = open(path).read()

        # Cut out the top module
        header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(", text, re.M)
        if not header:
            raise NetlistError(f"{path} has no module {top}")
        start = text.index(";", header.end()) + 1
        end = text.find("endmodule", start)
        if end < 0:
            raise NetlistError(f"module {top} in {path} has no endmodule")
        body = text[start:end]
        if re.search(r"^\s*module\s", body, re.M):
            raise NetlistError(f"module {top} in {path} is not closed before the next module")

        # Read every statement, and stop on one that is not understood
        position = 0
        for match in STATEMENT.finditer(body):
            skipped = body[position:match.start()]
            if skipped.strip():
                raise NetlistError(f"unparsed text in {top}: {skipped.strip()[:80]}")
            position = match.end()
            statement = re.sub(r"//[^\n]*", "", match.group(0)[:-1]).strip()
            if statement:
                self._read(statement)
        if body[position:].strip():
            raise NetlistError(f"unparsed text at the end of {top}: {body[position:].strip()[:80]}")
        if not self.cells:
            raise NetlistError(f"module {top} in {path} holds no cell")

    def _read(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, msb, lsb, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if not name:
                    raise NetlistError(f"empty name in: {statement[:80]}")
                if kind != "wire":
                    self.ports[net_name(name)] = (kind, None if msb is None else (int(msb), int(lsb)))
            return
        assign = ASSIGN.match(statement)
        if assign:
            self.alias[net_name(assign.group(1))] = net_name(assign.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance or not PIN_LIST.match(instance.group(3)):
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        master, name, pins = instance.groups()
        name = net_name(name)
        if name in self.cells:
            raise NetlistError(f"cell {name} appears twice")
        self.cells[name] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins)})

    def bits(self, port):
        """Bit names of a port, lowest first."""
        if port not in self.ports:
            raise NetlistError(f"{self.top} has no port {port}")
        width = self.ports[port][1]
        if width is None:
            return [port]
        low, high = sorted(width)
        return [f"{port}[{bit}]" for bit in range(low, high + 1)]

    def resolve(self, net):
        """Follow assign statements to the net that carries the value."""
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net
