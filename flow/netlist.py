"""Reader for the flat gate-level Verilog that Yosys writes (write_verilog -noattr).

Gives each cell instance its type and pin connections, resolves assign aliases to one
net name, and takes pin directions from Liberty. Used by the ECO scripts.
"""
import re
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"(?:{IDENT}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)"


def clean(name):
    """A net or instance name without the escape and trailing blank: \\a[3] -> a[3]."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_liberty_directions(paths):
    """{cell: {pin: direction}} from Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                pin = None
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
    return directions


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        module = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
        self.top = module.group(1)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}          # instance -> (type, {pin: net})
        alias = {}
        body = text[module.end():]
        for declaration in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")\s*;", body, re.M):
            kind, high, low, name = declaration.groups()
            name = clean(name)
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.bus_width = {}
        for declaration in re.finditer(r"^\s*(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+(" + IDENT + r")\s*;", body, re.M):
            high, low, name = declaration.groups()
            self.bus_width[clean(name)] = (int(high), int(low))
        for assign in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            left, right = assign.groups()
            for l, r in zip(self._bits(left), self._bits(right)):
                alias[l] = r
        for cell in re.finditer(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*?)\);", body, re.M | re.S):
            kind, name, pins = cell.groups()
            if kind in ("module", "assign", "input", "output", "wire"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                bits = self._bits(pin.group(2)) if pin.group(2) else []
                if len(bits) == 1:
                    connections[pin.group(1)] = bits[0]
                elif len(bits) > 1:
                    # bus pin, most significant bit first
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin.group(1)}[{index}]"] = bit
            self.cells[clean(name)] = (kind, connections)
        self.alias = alias

        # one name for each net: follow assigns to the driven side's source
        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net
        self.resolve = resolve
        for name, (kind, connections) in self.cells.items():
            for pin in connections:
                connections[pin] = resolve(connections[pin])
        # outputs driven through assigns
        self.output_source = {bit: resolve(bit) for bit in self.outputs}

    def _bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [p for p in re.findall(NET, text[1:-1])]
            bits = []
            for part in parts:
                bits.extend(self._bits(part))
            return bits
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", text)
        if constant:
            width, base, digits = constant.groups()
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            value = value.zfill(int(width))[-int(width):]
            return [f"1'b{bit}" for bit in value]
        selection = re.fullmatch(r"(" + IDENT + r")\s*\[(\d+)\]", text)
        if selection:
            return [f"{clean(selection.group(1))}[{selection.group(2)}]"]
        selection = re.fullmatch(r"(" + IDENT + r")\s*\[(\d+):(\d+)\]", text)
        if selection:
            name, high, low = clean(selection.group(1)), int(selection.group(2)), int(selection.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        name = clean(text)
        if name in getattr(self, "bus_width", {}):
            high, low = self.bus_width[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def drivers(self, directions):
        """{net: (instance, pin)} for cell outputs, and ('PORT', name) for inputs."""
        driver = {}
        for port in self.inputs:
            driver[port] = ("PORT", port)
        for name, (kind, connections) in self.cells.items():
            pins = directions.get(kind, {})
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if pins.get(pin, pins.get(base)) == "output":
                    driver[net] = (name, pin)
        return driver
