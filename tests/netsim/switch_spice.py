#!/usr/bin/env python3
"""The clock switch path of switch_structure.tcl in ngspice, on the kit's cell netlists and models."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

PDK = Path(os.environ.get("ASAP7_PDK", "/opt/pdk/asap7"))
NETLISTS = {flavour: PDK / f"netlist/asap7sc7p5t_28_{flavour}.sp" for flavour in ("SL", "L", "R")}
MODEL_LIBRARY = PDK / "models/osdi/bsimcmg.osdi"
# corner: model card, supply (V), temperature (C), as in the kit's Liberty files
CORNERS = {"slow": ("7nm_SS.pm", 0.63, 100), "fast": ("7nm_FF.pm", 0.77, 0)}
# The constraints drive every input with BUFx4_R and load the clock ports with 5 fF. Delays are taken
# from the port, as in the timing, where the arrival at the port is zero for either edge.
PORT_DRIVER = "BUFx4_ASAP7_75t_R"
PORT_LOAD_FF = 5.0
SOURCE_EDGE_PS = 2.0
FIRST_EDGE_PS = 100.0
STEP_PS = 0.5
# time after the falling source edge by which every point has switched
SETTLE_PS = 400.0


class Cells:
    """Subcircuits of the kit's extracted cell netlists, read on demand."""

    def __init__(self):
        self.blocks = {}
        self.read = set()

    def load(self, flavour):
        if flavour in self.read:
            return
        text = NETLISTS[flavour].read_text()
        for match in re.finditer(r"(?ms)^\.subckt (\S+).*?^\.ends[^\n]*\n", text):
            name = match.group(1)
            owner = name[3:].split("%")[0] if name.startswith("PM_") else name
            self.blocks.setdefault(owner, []).append(match.group(0))
        self.read.add(flavour)

    def subcircuit(self, master):
        """Ports and text of a cell. The models are Verilog-A devices, which ngspice instantiates with
        N and sizes by fin count alone."""
        self.load(master.rsplit("_", 1)[1])
        if master not in self.blocks:
            sys.exit(f"switch_spice: no netlist of {master}")
        text = "".join(self.blocks[master])
        text = re.sub(r"(?m)^M(\S+)", r"NM\1", text)
        text = re.sub(r" W=\S+", "", text)
        ports = re.search(r"(?m)^\.subckt " + re.escape(master) + r" ([^\n]*)", text).group(1).split()
        return ports, text


def plain(name):
    return name.replace("\\", "")


def node(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", plain(name))


def read_spef(path, nets):
    """RC networks of the named nets: resistors and grounded capacitors between node names."""
    text = path.read_text()
    units = {"C": 1.0, "R": 1.0}
    for kind, scale in (("C", {"FF": 1.0, "PF": 1e3}), ("R", {"OHM": 1e-3, "KOHM": 1.0})):
        match = re.search(rf"^\*{kind}_UNIT\s+([\d.]+)\s+(\w+)", text, flags=re.M)
        if match:
            units[kind] = float(match.group(1)) * scale[match.group(2).upper()]
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)", text.split("*NAME_MAP", 1)[1].split("*PORTS")[0].split("*D_NET")[0],
                            flags=re.M)) if "*NAME_MAP" in text else {}

    def resolve(token):
        head, colon, tail = token.partition(":")
        return plain(names.get(head, head)) + (colon + tail if colon else "")

    wanted = {plain(net) for net in nets}
    networks = {}
    for block in re.findall(r"(?ms)^\*D_NET (.*?)^\*END", text):
        name = resolve(block.split()[0])
        if name not in wanted:
            continue
        caps = []
        resistors = []
        section = None
        for line in block.splitlines()[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*"):
                section = fields[0]
                continue
            if section == "*CAP" and len(fields) == 3:
                caps.append((resolve(fields[1]), float(fields[2]) * units["C"]))
            elif section == "*CAP" and len(fields) == 4:
                sys.exit(f"switch_spice: coupling capacitor on {name}, not expected on the placement estimate")
            elif section == "*RES":
                resistors.append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * units["R"]))
        networks[name] = (caps, resistors)
    missing = wanted - set(networks)
    if missing:
        sys.exit(f"switch_spice: {path} lacks the nets {sorted(missing)}")
    return networks


def read_path(path):
    description = {"models": [], "nets": [], "ground": set(), "high": set(), "loads": [], "lumped": [],
                   "points": [], "sta": {}}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("candidate", "mode", "port"):
            description[kind] = fields[1]
        elif kind == "period":
            description[kind] = float(fields[1])
        elif kind == "model":
            description["models"].append((fields[1], fields[2], dict(zip(fields[3::2], fields[4::2]))))
        elif kind == "net":
            description["nets"].append(fields[1])
        elif kind in ("ground", "high"):
            description[kind].add(plain(fields[1]))
        elif kind == "load":
            description["loads"].append((fields[1], fields[2], fields[3], float(fields[4])))
        elif kind == "lumped":
            description["lumped"].append((fields[1], fields[2], float(fields[3])))
        elif kind == "point":
            description["points"].append((fields[1], fields[2], fields[3], int(fields[4])))
        elif kind == "sta":
            description["sta"][fields[1], fields[2]] = (float(fields[3]), float(fields[4]))
    return description


def deck(description, networks, cells, corner):
    model_card, supply, temperature = CORNERS[corner]
    lumped = {plain(net) for _, net, _ in description["lumped"]}

    def pin_node(instance, pin, net):
        net = plain(net)
        if net in description["ground"]:
            return "0"
        if net in description["high"]:
            return "vdd"
        if net in lumped:
            return node(net)
        return node(f"{instance}:{pin}")

    lines = [f"* clock switch path {description['candidate']} ({description['mode']}, {corner})",
             f".include {PDK / 'models/ngspice' / model_card}",
             f".temp {temperature}",
             f"vdd vdd 0 {supply}"]
    subcircuits = {}
    period = description["period"]
    high = period / 2 - SOURCE_EDGE_PS
    lines.append(f"vsource source 0 pulse(0 {supply} {FIRST_EDGE_PS}p {SOURCE_EDGE_PS}p {SOURCE_EDGE_PS}p {high}p {period}p)")
    port_node = node(description["port"])
    ports, text = cells.subcircuit(PORT_DRIVER)
    subcircuits[PORT_DRIVER] = text
    wiring = {"VSS": "0", "VDD": "vdd", "A": "source", "Y": port_node}
    lines.append("xdriver " + " ".join(wiring[port] for port in ports) + f" {PORT_DRIVER}")
    lines.append(f"cport {port_node} 0 {PORT_LOAD_FF}f")

    for index, (instance, master, pins) in enumerate(description["models"]):
        ports, text = cells.subcircuit(master)
        subcircuits[master] = text
        wiring = {"VSS": "0", "VDD": "vdd"}
        for pin, net in pins.items():
            wiring[pin] = "vdd" if net == "1" else "0" if net == "0" else pin_node(instance, pin, net)
        unknown = [port for port in ports if port not in wiring]
        if unknown:
            sys.exit(f"switch_spice: {instance} ({master}) has no connection for {unknown}")
        lines.append(f"x{index} " + " ".join(wiring[port] for port in ports) + f" {master}")

    for net, (caps, resistors) in networks.items():
        for index, (where, value) in enumerate(caps):
            lines.append(f"c_{node(net)}_{index} {node(where)} 0 {value:.6g}f")
        for index, (first, second, value) in enumerate(resistors):
            if first == second:
                continue
            lines.append(f"r_{node(net)}_{index} {node(first)} {node(second)} {value * 1e3:.6g}")
    for at, net, where, value in description["loads"]:
        if at == corner:
            lines.append(f"cload_{node(where)} {node(where)} 0 {value:.6g}f")
    for at, net, value in description["lumped"]:
        if at == corner:
            lines.append(f"clumped_{node(net)} {node(net)} 0 {value:.6g}f")

    half = supply / 2
    measures = []
    for label, where, net, inverting in description["points"]:
        target = port_node if where == description["port"] else node(net) if plain(net) in lumped else node(where)
        rising, falling = ("fall", "rise") if inverting else ("rise", "fall")
        measures.append(f"meas tran r_{label} trig v({port_node}) val={half} rise=1 targ v({target}) val={half} {rising}=1")
        measures.append(f"meas tran f_{label} trig v({port_node}) val={half} fall=1 targ v({target}) val={half} {falling}=1")
    stop = FIRST_EDGE_PS + period / 2 + SETTLE_PS
    lines += list(subcircuits.values())
    lines += [f".tran {STEP_PS}p {stop}p", ".control", f"pre_osdi {MODEL_LIBRARY}", "run", *measures, ".endc", ".end"]
    return "\n".join(lines) + "\n"


def simulate(text, work, name):
    work.mkdir(parents=True, exist_ok=True)
    circuit = work / f"{name}.cir"
    circuit.write_text(text)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    done = subprocess.run(["ngspice", "-b", str(circuit)], capture_output=True, text=True, timeout=1800, env=environment)
    (work / f"{name}.log").write_text(done.stdout + done.stderr)
    results = {}
    for label, value in re.findall(r"^(\w+)\s*=\s*([-+\d.eE]+)", done.stdout, flags=re.M):
        results[label] = float(value) * 1e12
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", type=Path, help="folder of the .path and .spef files of switch_structure.tcl")
    parser.add_argument("--corners", nargs="+", choices=tuple(CORNERS), default=list(CORNERS))
    args = parser.parse_args()
    cells = Cells()
    lines = [f"switch_spice: {args.paths}, kit cell netlists in ngspice against the placement estimate in OpenSTA "
             "(delays from the port, ps)"]
    summary = []
    for path in sorted(args.paths.glob("*.path"), key=lambda item: int(item.stem) if item.stem.isdigit() else 0):
        description = read_path(path)
        lines.append(f"{description['candidate']} ({description['mode']})")
        for corner in args.corners:
            networks = read_spef(path.with_name(f"{path.stem}_{corner}.spef"), description["nets"])
            results = simulate(deck(description, networks, cells, corner), args.paths / "spice", f"{path.stem}_{corner}")
            for label, _, _, _ in description["points"]:
                rise = results.get(f"r_{label}".lower())
                fall = results.get(f"f_{label}".lower())
                sta_rise, sta_fall = description["sta"].get((corner, label), (float("nan"), float("nan")))
                if rise is None or fall is None:
                    lines.append(f"  {corner} {label}: no crossing in the simulation")
                    continue
                lines.append(f"  {corner} {label:14s} spice rise {rise:7.2f} fall {fall:7.2f} fall-rise {fall - rise:+6.2f}"
                             f"   sta rise {sta_rise:7.2f} fall {sta_fall:7.2f} fall-rise {sta_fall - sta_rise:+6.2f}")
                if label == "switch":
                    summary.append((description["candidate"], description["mode"], corner, fall - rise,
                                    sta_fall - sta_rise, rise, sta_rise))
    lines.append("")
    lines.append(f"{'candidate':32s} {'mode':8s} {'corner':6s} {'spice f-r':>9s} {'sta f-r':>8s} "
                 f"{'spice rise':>10s} {'sta rise':>8s}")
    for candidate, mode, corner, spice, sta, rise, sta_rise in summary:
        lines.append(f"{candidate:32s} {mode:8s} {corner:6s} {spice:+9.2f} {sta:+8.2f} {rise:10.2f} {sta_rise:8.2f}")
    text = "\n".join(lines)
    (args.paths / "summary.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
