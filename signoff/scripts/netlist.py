import pathlib
import re

import liberty


class NetlistError(Exception):
    pass


NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*([^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME}(?:\[\d+\])?)\s*=\s*({NAME}(?:\[\d+\])?|1'b[01])\s*$")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, instances with named pins, and assigns as aliases of nets."""

    def __init__(self, path):
        path = pathlib.Path(path)
        if not path.is_file():
            raise NetlistError(f"no netlist at {path}")
        text = re.sub(r"//[^\n]*", "", path.read_text())
        modules = re.findall(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: {len(modules)} modules, expected one flat module")
        self.top, _, body = modules[0]
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            if not statement.strip():
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                match = PORT.match(statement)
                if not match:
                    raise NetlistError(f"cannot read port \"{statement.strip()}\"")
                direction, high, low, name = match.groups()
                self.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise NetlistError(f"cannot read \"{statement.strip()}\"")
                self.aliases[clean(match.group(1))] = clean(match.group(2))
            else:
                match = STATEMENT.match(statement)
                if not match:
                    raise NetlistError(f"cannot read \"{' '.join(words)[:120]}\"")
                master, name, pins = match.groups()
                connections = {}
                for pin, net in CONNECTION.findall(pins):
                    connections[clean(pin)] = clean(net) if net else None
                if pins.strip() and not connections:
                    raise NetlistError(f"cannot read the pins of {name}")
                self.instances[clean(name)] = (clean(master), connections)

    def bits(self, port):
        direction, high, low = self.ports[port]
        if high is None:
            return [port]
        step = -1 if high >= low else 1
        return [f"{port}[{i}]" for i in range(high, low + step, step)]

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def physical_only(self, cells):
        """Masters without Liberty whose instances connect nothing, such as taps."""
        connected = {master for master, connections in self.instances.values() if connections}
        return {m for m in self.masters() if m not in cells and m not in connected}


class Graph:
    """Drivers and loads of every net, from the Liberty pin directions."""

    def __init__(self, netlist, cells, black_boxes=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        skipped = set(black_boxes) | netlist.physical_only(cells)
        unknown = sorted(m for m in netlist.masters() if m not in cells and m not in skipped)
        if unknown:
            raise NetlistError(f"no Liberty cell for {' '.join(unknown[:8])}")
        for name, (master, connections) in netlist.instances.items():
            if master in skipped:
                continue
            cell = cells[master]
            for pin, net in connections.items():
                if net is None or "{" in net:
                    continue
                net = self.resolve(net)
                self.pin_net[(name, pin)] = net
                direction = cell.pins.get(pin, {}).get("direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    raise NetlistError(f"{name} ({master}) has no pin {pin} in Liberty")
        for port in netlist.ports:
            for bit in netlist.bits(port):
                if netlist.ports[port][0] == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads.setdefault(self.resolve(bit), []).append(("PORT", bit))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net


def single_input_polarity(cell):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.states or cell.statetable:
        return None
    function = cell.pins[cell.outputs[0]].get("function")
    if not function:
        return None
    tree = liberty.parse_function(function)
    pin = cell.inputs[0]
    if liberty.names(tree) != {pin}:
        return None
    low, high = (liberty.evaluate(tree, {pin: v}) for v in (0, 1))
    return {(0, 1): 0, (1, 0): 1}.get((low, high))
