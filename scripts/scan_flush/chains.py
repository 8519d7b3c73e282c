"""Netlist reader and scan chain tracer"""

import re
from collections import defaultdict
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|(?:^|(?<=\s))//[^\n]*", re.S)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Netlist:
    module: str = ""
    ports: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    aliases: dict = field(default_factory=dict)
    constants: dict = field(default_factory=dict)


@dataclass
class Chain:
    index: int
    flops: list = field(default_factory=list)
    parities: list = field(default_factory=list)
    buffers: int = 0
    inverters: int = 0
    parity: int = 0
    clocks: set = field(default_factory=set)


def tokens(text):
    for escaped, name, constant, number, symbol in TOKEN.findall(COMMENT.sub(" ", text)):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path, top):
    """Read the flat top module of a netlist written by OpenROAD."""
    stream = list(tokens(path.read_text()))
    position = 0
    vectors = {}
    netlist = Netlist()
    parent = {}

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path} ends inside a statement")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{path}: expected {value or kind}, found {token[1]!r} at token {position}")
        position += 1
        return token[1]

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    def bits(name):
        if peek() == ("symbol", "["):
            take()
            index = take("number")
            take("symbol", "]")
            return [f"{name}[{index}]"]
        if name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if kind == "name":
            take()
            return bits(value)
        if kind == "constant":
            take()
            return [value]
        if (kind, value) == ("symbol", "{"):
            take()
            result = expression()
            while peek() == ("symbol", ","):
                take()
                result += expression()
            take("symbol", "}")
            return result
        if (kind, value) == ("symbol", ")"):
            return []
        raise NetlistError(f"{path}: cannot read connection {value!r} at token {position}")

    def skip_statement():
        while take() != ";":
            pass

    found = False
    while position < len(stream):
        if take() != "module":
            continue
        name = take("name")
        if name != top:
            while take() != "endmodule":
                pass
            continue
        found = True
        netlist.module = name
        skip_statement()
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if peek() == ("symbol", "["):
                    take()
                    high = int(take("number"))
                    take("symbol", ":")
                    low = int(take("number"))
                    take("symbol", "]")
                    width = (high, low)
                while True:
                    declared = take("name")
                    if width:
                        vectors[declared] = width
                    if keyword != "wire":
                        netlist.ports[declared] = (keyword, width)
                    if take("symbol") == ";":
                        break
            elif keyword == "assign":
                left = bits(take("name"))
                take("symbol", "=")
                right = expression()
                take("symbol", ";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {left[0]}")
                for target, source in zip(left, right):
                    if "'" in source:
                        netlist.constants[target] = source
                    else:
                        parent[find(target)] = find(source)
            else:
                instance = Instance(keyword, take("name"), {})
                take("symbol", "(")
                while peek() != ("symbol", ")"):
                    take("symbol", ".")
                    pin = take("name")
                    take("symbol", "(")
                    instance.pins[pin] = expression()
                    take("symbol", ")")
                    if peek() == ("symbol", ","):
                        take()
                take("symbol", ")")
                take("symbol", ";")
                netlist.instances.append(instance)
    if not found:
        raise NetlistError(f"{path} has no module {top}")

    # Merge the nets joined by assign statements
    for instance in netlist.instances:
        for pin, nets in instance.pins.items():
            instance.pins[pin] = [find(net) for net in nets]
    netlist.aliases = {net: find(net) for net in parent}
    return netlist


class Tracer:
    """Follow the scan chains from scan_in to scan_out."""

    def __init__(self, netlist, kinds, scan_outputs, gates):
        self.netlist = netlist
        self.kinds = kinds
        self.scan_outputs = scan_outputs
        self.gates = gates
        self.loads = defaultdict(list)
        self.drivers = {}
        for instance in netlist.instances:
            outputs = self.outputs(instance.cell)
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def outputs(self, cell):
        if cell in self.kinds:
            return {self.kinds[cell][2]}
        if cell in self.scan_outputs:
            return set(self.scan_outputs[cell])
        if cell in self.gates:
            return {self.gates[cell][1]}
        return set()

    def net(self, name):
        return self.netlist.aliases.get(name, name)

    def reach(self, start, sink_pin, ports):
        """Return the sink pins and ports that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        pending = [(start, 0, 0, 0)]
        while pending:
            net, parity, buffers, inverters = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in ports.get(net, []):
                found.append((port, parity, buffers, inverters))
            for instance, pin in self.loads.get(net, []):
                kind, source, output = self.kinds.get(instance.cell, (None, None, None))
                if kind and pin == source:
                    inverted = int(kind == "inverter")
                    for driven in instance.pins.get(output, []):
                        pending.append((driven, parity ^ inverted, buffers + 1 - inverted, inverters + inverted))
                elif pin == sink_pin:
                    found.append((instance, parity, buffers, inverters))
        return found

    def clock_of(self, net):
        """Return the clock port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in self.netlist.ports:
                return net
            base = re.sub(r"\[\d+\]$", "", net)
            if base in self.netlist.ports and self.netlist.ports[base][0] == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance.cell in self.kinds:
                source = self.kinds[instance.cell][1]
            else:
                source = self.gates[instance.cell][0] if instance.cell in self.gates else None
            if source is None or not instance.pins.get(source):
                return None
            net = instance.pins[source][0]
        return None

    def trace(self, count):
        ports = defaultdict(list)
        for index in range(count):
            ports[self.net(f"scan_out[{index}]")].append(f"scan_out[{index}]")
        chains = []
        visited = set()
        for index in range(count):
            chain = Chain(index)
            if f"scan_out[{index}]" in self.netlist.constants:
                raise NetlistError(f"scan_out[{index}] is tied to {self.netlist.constants[f'scan_out[{index}]']}")
            net = self.net(f"scan_in[{index}]")
            while True:
                reached = self.reach(net, "SI", ports)
                if not reached:
                    raise NetlistError(f"chain {index} stops at net {net} after {len(chain.flops)} flops")
                if len(reached) > 1:
                    names = ", ".join(item[0] if isinstance(item[0], str) else item[0].name for item in reached[:4])
                    raise NetlistError(f"chain {index} forks at net {net} after {len(chain.flops)} flops into {names}")
                target, parity, buffers, inverters = reached[0]
                chain.parity ^= parity
                chain.buffers += buffers
                chain.inverters += inverters
                if isinstance(target, str):
                    if target != f"scan_out[{index}]":
                        raise NetlistError(f"chain {index} ends at {target} after {len(chain.flops)} flops")
                    break
                if target.name in visited:
                    raise NetlistError(f"chain {index} reaches {target.name} a second time")
                visited.add(target.name)
                chain.flops.append(target.name)
                chain.clocks.add(self.clock_of(target.pins["CLK"][0]) if target.pins.get("CLK") else None)
                outputs = self.scan_outputs[target.cell]
                driven = [pin for pin in outputs if target.pins.get(pin)]
                if len(driven) != 1:
                    raise NetlistError(f"scan flop {target.name} drives {len(driven)} outputs")
                chain.parity ^= outputs[driven[0]]
                chain.parities.append(chain.parity)
                net = target.pins[driven[0]][0]
            chains.append(chain)
        return chains

    def enable_loads(self, port):
        """Return the SE pins that a port reaches through buffers, split by polarity."""
        reached = self.reach(self.net(port), "SE", {})
        return ([target for target, parity, _, _ in reached if parity == 0],
                [target for target, parity, _, _ in reached if parity == 1])
