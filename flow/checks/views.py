#!/usr/bin/env python3
"""Checks the hand-off views as a user of the block would, and prints every figure it compares.

usage: views.py VIEWS_DIR GDS.json TIMING.rpt...
"""
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import PIN_SIDES, SUPPLY_PIN_LAYER, TOP_SIGNAL_LAYER, level  # noqa: E402

DESIGN = "atp"
MODES = ("full", "reduced")
CORNERS = ("ss", "ff")
SDC_MODES = ("full", "reduced", "shift")
SETTINGS = "flow/settings.tcl"
SIZE_TOLERANCE_UM = 0.001
# The view lumps a port net's wire into its driver's load and leaves out the wire's resistance, which puts
# clock to output 2.5 ps early where a port buffer drives 3.9 fF of its own wire (ats_cpl_ready in run 9).
TIMING_TOLERANCE_PS = 3.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    with open(path) as file:
        return file.read()


# floorplan settings

def settings():
    text = read(SETTINGS) or ""
    found = {}
    for name, value in re.findall(r"^set (\w+) (.+)$", text, re.M):
        found[name] = value.strip().strip("{}").split()
    return found


# LEF

def parse_lef(text):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_obs = False
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if in_obs:
                macro["obstructions"].setdefault(layer, [])
        elif key == "RECT":
            rect = [float(value) for value in words[1:5]]
            if in_obs:
                macro["obstructions"][layer].append(rect)
            elif pin:
                pin["rects"].append((layer, rect))
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


def close(a, b, tolerance=SIZE_TOLERANCE_UM):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def side_of(rect, width, height):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": rect[0], "east": width - rect[2], "south": rect[1], "north": height - rect[3]}
    side = min(distances, key=lambda name: (distances[name], {"west": x, "east": width - x,
                                                              "south": y, "north": height - y}[name]))
    return side, distances[side]


def check_lef(views, gds, ports, floorplan):
    text = read(os.path.join(views, "atp.lef"))
    if text is None:
        return
    macro = parse_lef(text)
    if macro["name"] != DESIGN or macro["class"] != "BLOCK" or not macro["size"]:
        fail(f"lef: no BLOCK macro {DESIGN} with a SIZE (found {macro['name']}, class {macro['class']})")
        return
    width, height = macro["size"]

    # outline against the GDS and the floorplan
    gds_box = gds["box"]
    if not close(macro["origin"], (0.0, 0.0)) or not close(gds_box, [0.0, 0.0, width, height]):
        fail(f"lef: {width} x {height} um at {macro['origin']}, GDS outline {gds_box}")
    margin = float(floorplan["core_margin"][0])
    planned = (float(floorplan["core_width"][0]) + 2 * margin, float(floorplan["core_height"][0]) + 2 * margin)
    if not close((width, height), planned):
        fail(f"lef: {width} x {height} um, floorplan {planned[0]:.3f} x {planned[1]:.3f} um")

    # pin names
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signals)):
        fail(f"lef: netlist port {name} has no pin")
    for name in sorted(set(signals) - set(ports)):
        fail(f"lef: pin {name} is no port of the netlist")
    for name, pin in signals.items():
        if name in ports and pin["direction"] != ports[name]:
            fail(f"lef: pin {name} is {pin['direction']}, the netlist's port {ports[name]}")

    # GDS pin shapes and labels
    shapes = {layer: found for layer, found in gds["pin_shapes"].items()}
    labels = {}
    for label in gds["labels"]:
        labels.setdefault(label["text"], []).append(label)

    def drawn(layer, rect):
        return any(close(rect, shape) for shape in shapes.get(layer, []))

    def labelled(name, layer, rect):
        return any(label["layer"] == layer and rect[0] <= label["x"] <= rect[2] and rect[1] <= label["y"] <= rect[3]
                   for label in labels.get(name, []))

    # supply pins
    for use, name in (("POWER", "VDD"), ("GROUND", "VSS")):
        if supplies.get(name, {}).get("use") != use:
            fail(f"lef: no {use.lower()} pin {name}")
    for name, pin in supplies.items():
        for layer, rect in pin["rects"]:
            if layer != SUPPLY_PIN_LAYER:
                fail(f"lef: supply pin {name} on {layer}, not {SUPPLY_PIN_LAYER}")
            if not drawn(layer, rect):
                fail(f"lef: supply pin {name} at {rect} on {layer} is not a pin shape of the GDS")
        if pin["rects"] and not any(labelled(name, layer, rect) for layer, rect in pin["rects"]):
            fail(f"lef: no GDS label {name} on the supply pin's shapes")

    # signal pins: side, layer, GDS shape and label
    horizontal = set(floorplan["pin_layers_horizontal"])
    vertical = set(floorplan["pin_layers_vertical"])
    counts = {}
    for name, pin in sorted(signals.items()):
        if not pin["rects"]:
            fail(f"lef: pin {name} has no shape")
            continue
        for layer, rect in pin["rects"]:
            side, distance = side_of(rect, width, height)
            counts[(side, layer)] = counts.get((side, layer), 0) + 1
            if distance > SIZE_TOLERANCE_UM:
                fail(f"lef: pin {name} lies {distance:.3f} um inside the {side} edge")
            for patterns, planned_side in PIN_SIDES:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    if side != planned_side:
                        fail(f"lef: pin {name} on the {side} edge, not {planned_side}")
                    break
            else:
                fail(f"lef: pin {name} belongs to no interface")
            allowed = horizontal if side in ("west", "east") else vertical
            if layer not in allowed or level(layer) > level(TOP_SIGNAL_LAYER):
                fail(f"lef: pin {name} on {layer}, not {'/'.join(sorted(allowed))}")
            if not drawn(layer, rect):
                fail(f"lef: pin {name} at {rect} on {layer} is not a pin shape of the GDS")
            elif not labelled(name, layer, rect):
                fail(f"lef: pin {name} at {rect} on {layer} has no GDS label {name}")

    # obstructions
    for metal in range(1, level(TOP_SIGNAL_LAYER) + 1):
        layer = f"M{metal}"
        if not any(close(rect, [0.0, 0.0, width, height]) for rect in macro["obstructions"].get(layer, [])):
            fail(f"lef: obstruction on {layer} does not cover the block")
    placed = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counts.items()))
    print(f"views: lef {macro['name']} {width:.3f} x {height:.3f} um as the GDS and the floorplan, "
          f"{len(signals)} signal pins ({placed}), supply pins {' '.join(sorted(supplies))} on {SUPPLY_PIN_LAYER}, "
          f"obstructions on {' '.join(sorted(macro['obstructions'], key=level))}")


# netlist

def netlist_ports(views):
    text = read(os.path.join(views, "atp.v"))
    if text is None:
        return {}
    header = re.search(rf"^module {DESIGN}\s*\(", text, re.M)
    if not header:
        fail(f"netlist: no module {DESIGN}")
        return {}
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        fail(f"netlist: module {DESIGN} declares no ports")
    print(f"views: netlist {DESIGN} with {len(ports)} ports")
    return ports


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                    position += 1
                else:
                    group.attributes[name] = args
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")

    root = Group("file", [])
    body(root)
    return root


def numbers(values):
    return [[float(number) for number in row.split(",")] for row in values]


def table_value(table, load):
    values = numbers(table.attributes.get("values", []))
    index = table.attributes.get("index_1")
    if len(values) == 1 and len(values[0]) == 1 and not index:
        return values[0][0]
    if not index or len(values) != 1:
        raise ValueError(f"{table.kind} is no table of load alone")
    loads = numbers(index)[0]
    row = values[0]
    if len(loads) != len(row) or len(loads) < 2:
        raise ValueError(f"{table.kind} has {len(loads)} loads and {len(row)} values")
    segment = 0
    while segment < len(loads) - 2 and load > loads[segment + 1]:
        segment += 1
    x0, x1 = loads[segment], loads[segment + 1]
    return row[segment] + (row[segment + 1] - row[segment]) * (load - x0) / (x1 - x0)


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            pins.update(liberty_pins(group))
    return pins


def read_liberty(path, mode, corner):
    text = read(path)
    if text is None:
        return None
    try:
        root = parse_liberty(text)
    except (ValueError, IndexError) as error:
        fail(f"liberty: {path} can't be read: {error}")
        return None
    libraries = root.find("library")
    name = f"atp_{mode}_{corner}"
    if len(libraries) != 1 or libraries[0].args != [name]:
        fail(f"liberty: {path} holds no library {name}")
        return None
    library = libraries[0]
    for template in library.find("lu_table_template"):
        if template.attributes.get("variable_1") != "total_output_net_capacitance" or "variable_2" in template.attributes:
            fail(f"liberty: {path} template {template.args[0]} is not a table of output load")
    cells = [cell for cell in library.find("cell") if cell.args == [DESIGN]]
    if not cells:
        fail(f"liberty: {path} has no cell {DESIGN}")
        return None
    print(f"views: liberty {name}: {library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C, {len(liberty_pins(cells[0]))} pins")
    return liberty_pins(cells[0])


def arc_value(pin, kind, clock, rf, load):
    # The top's timer counts the view's output pin capacitance, which is the block's own wire and pins,
    # into the net it drives, so the table is read at that plus the port's load.
    load += float(pin.attributes.get("capacitance", 0))
    timing_type, table = {"clock_to_output": ("rising_edge", f"cell_{rf}"),
                          "setup": ("setup_rising", f"{rf}_constraint")}[kind]
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type:
            tables = timing.find(table)
            if tables:
                return table_value(tables[0], load)
    return None


# timing against the layout

def read_timing(path):
    text = read(path)
    if text is None:
        return None
    header = re.search(r"^database: .* mode (\S+) corner (\S+) ", text, re.M)
    ports = re.search(r"^ports: outputs (.*) inputs (.*)$", text, re.M)
    if not header or not ports or not re.search(r"^timing: complete$", text, re.M):
        fail(f"timing: {path} is incomplete")
        return None
    figures = {}
    for derates, kind, port, rf, clock, value, load in re.findall(
            r"^figure: (\S+) (\S+) (\S+) (rise|fall) (\S+) (\S+)(?: load (\S+))?$", text, re.M):
        figures[(derates, kind, port, rf, clock)] = (float(value), float(load) if load else 0.0)
    named = [("clock_to_output", port) for port in ports.group(1).split()] + \
            [("setup", port) for port in ports.group(2).split()]
    return header.group(1), header.group(2), named, figures


def check_timing(views, reports, ports):
    seen = set()
    for report in reports:
        timing = read_timing(report)
        if timing is None:
            continue
        mode, corner, named, figures = timing
        seen.add((mode, corner))
        pins = read_liberty(os.path.join(views, f"atp_{mode}_{corner}.lib"), mode, corner)
        if pins is None:
            continue
        for name in sorted(set(ports) - set(pins)):
            fail(f"liberty: atp_{mode}_{corner} has no pin {name}")
        for name in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
            fail(f"liberty: atp_{mode}_{corner} pin {name} is no port of the netlist")
        for kind, port in named:
            for rf in ("rise", "fall"):
                keys = [key for key in figures if key[0] == "none" and key[1:4] == (kind, port, rf)]
                if not keys:
                    fail(f"timing: {mode} {corner} {kind} {port} {rf}: no path in the layout")
                for key in keys:
                    clock = key[4]
                    layout, load = figures[key]
                    signed = figures.get(("signoff",) + key[1:])
                    try:
                        view = arc_value(pins[port], kind, clock, rf, load) if port in pins else None
                    except ValueError as error:
                        fail(f"timing: {mode} {corner} {kind} {port} {rf}: {error}")
                        continue
                    if view is None:
                        fail(f"timing: {mode} {corner} {kind} {port} {rf} from {clock}: no arc in the view")
                        continue
                    line = (f"{mode:7} {corner} {kind:15} {port:15} {rf:4} {clock:7} view {view:8.1f} ps, "
                            f"layout {layout:8.1f} ({view - layout:+5.1f})")
                    if signed:
                        line += f", with derates {signed[0]:8.1f} ({view - signed[0]:+6.1f})"
                    if abs(view - layout) > TIMING_TOLERANCE_PS:
                        fail(f"timing: {line}")
                    else:
                        print(f"views: {line}")
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in seen:
                fail(f"timing: no layout timing of mode {mode} at {corner}")


# SPEF, SDC and GDS files

def check_files(views):
    for corner in CORNERS:
        path = os.path.join(views, f"atp_{corner}.spef")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
            continue
        nets = 0
        design = None
        with open(path) as file:
            for line in file:
                if line.startswith("*D_NET"):
                    nets += 1
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
        if design != DESIGN or not nets:
            fail(f"spef: {path} holds {nets} nets of design {design}")
        else:
            print(f"views: spef atp_{corner}: {nets} nets")
    for mode in SDC_MODES:
        text = read(os.path.join(views, f"{mode}.sdc"))
        if text is None:
            continue
        clocks = re.findall(r"^create_clock .*-name (\S+)", text, re.M)
        if not text.startswith(f"# Generated by flow/views_sdc.py from constraints/{mode}.sdc") or not clocks:
            fail(f"sdc: {mode}.sdc is not the generated copy of constraints/{mode}.sdc with its clocks")
        else:
            print(f"views: sdc {mode}: clocks {' '.join(clocks)}")
    if not os.path.isfile(os.path.join(views, "atp.gds")):
        fail(f"{os.path.join(views, 'atp.gds')} is missing")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    views, gds_report = sys.argv[1:3]
    gds_text = read(gds_report)
    gds = json.loads(gds_text) if gds_text else {"box": [], "pin_shapes": {}, "labels": []}
    check_files(views)
    ports = netlist_ports(views)
    check_lef(views, gds, ports, settings())
    check_timing(views, sys.argv[3:], ports)
    if failures:
        print(f"views: {len(failures)} failures")
        sys.exit(1)
    print("views: pass")


if __name__ == "__main__":
    main()
