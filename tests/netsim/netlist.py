"""Flat gate-level netlist as written by OpenROAD, and the scan chains traced through it."""
import re
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def plain(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.instances = {}
        for match in STATEMENT.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (cell, pins)
        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.join(plain(left), plain(right))
        self.loads = {}
        self.drivers = {}

    @classmethod
    def read(cls, path):
        return cls(Path(path).read_text())

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.alias[first] = second

    def connect(self, library, macros):
        """Index loads and drivers by net, with pin directions from the Liberty files."""
        for name, (cell, pins) in self.instances.items():
            directions = {} if cell in macros else {pin: direction for pin, (direction, _) in library.pins(cell).items()}
            for pin, net in pins.items():
                if not net or net.startswith(("1'b", "0", "1")):
                    continue
                net = self.net(net)
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append(f"{name}/{pin}")
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def instance_on(self, name, pin):
        cell, pins = self.instances[name]
        return self.net(pins[pin])

    def source(self, library, net):
        """The net that drives this one through buffers, and whether an odd number of inverters lies between."""
        inverted = False
        while len(self.drivers.get(net, [])) == 1:
            name, pin = self.drivers[net][0].rsplit("/", 1)
            passing = follower(library, self.instances[name][0])
            if not passing or passing[1] != pin:
                break
            net = self.instance_on(name, passing[0])
            inverted ^= passing[2]
        return net, inverted


def follower(library, cell):
    """(input, output, inverting) of a buffer or inverter, else None."""
    pins = library.pins(cell)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0][1]:
        return None
    function = outputs[0][1].replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], outputs[0][0], False
    if function in ("!" + inputs[0], "!(" + inputs[0] + ")"):
        return inputs[0], outputs[0][0], True
    return None


def scan_stop(cell, name, pin, index):
    """How a load continues the scan path: (output pin, inverting, kind) or None."""
    if cell.startswith("SDFH") and pin == "SI":
        return "QN", True, "flop"
    if cell.startswith("DLL") and pin == "D":
        return "Q", False, "latch"
    if cell.startswith("AND2") and name == f"scan_out_gate_{index}" and pin == "A":
        return "Y", False, "gate"
    return None


def next_stops(netlist, library, start, index, targets):
    """Scan loads reached from a net through buffers and inverters, with the parity of inverters."""
    found = []
    seen = set()
    queue = [(start, False)]
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(netlist.drivers.get(net, [])) > 1:
            found.append(("drivers", f"{targets[net]} ({net})" if net in targets else net, netlist.drivers[net], inverted))
        if net in targets:
            found.append(("port", targets[net], None, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.instances[name][0]
            stop = scan_stop(cell, name, pin, index)
            if stop:
                found.append((stop[2], name, stop, inverted))
                continue
            if cell.startswith(("BUF", "INV", "HB", "CKINV")):
                passing = follower(library, cell)
                if passing and passing[0] == pin:
                    queue.append((netlist.instance_on(name, passing[1]), inverted ^ passing[2]))
    return found


def trace_chains(netlist, library, count):
    """Every chain from tst_si[i] to tst_so[i]: flops in order, lockup latches and polarity."""
    outputs = {netlist.net(f"tst_so[{index}]"): f"tst_so[{index}]" for index in range(count)}
    chains = []
    for index in range(count):
        chain = {"index": index, "flops": [], "latches": [], "inverting": False, "end": None, "problems": []}
        net = netlist.net(f"tst_si[{index}]")
        while chain["end"] is None:
            stops = next_stops(netlist, library, net, index, outputs)
            for kind, name, drivers, _ in stops:
                if kind == "drivers":
                    chain["problems"].append(f"{name} has {len(drivers)} drivers: {', '.join(drivers)}")
            stops = [stop for stop in stops if stop[0] != "drivers"]
            if len(stops) != 1:
                where = chain["flops"][-1] if chain["flops"] else f"tst_si[{index}]"
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
                raise ValueError(f"chain {index} after {where} continues to {names}")
            kind, name, stop, inverted = stops[0]
            chain["inverting"] ^= inverted
            if kind == "port":
                chain["end"] = name
                break
            output_pin, inverting, kind = stop
            chain["inverting"] ^= inverting
            if kind == "gate" and netlist.source(library, netlist.instance_on(name, "B")) != ("tst_mode", False):
                chain["problems"].append(f"{name} is not enabled by tst_mode")
            if kind == "flop":
                chain["flops"].append(name)
            elif kind == "latch":
                chain["latches"].append(name)
            net = netlist.instance_on(name, output_pin)
        chains.append(chain)
    return chains
