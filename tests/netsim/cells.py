#!/usr/bin/env python3
"""Simulation models of the kit cells that a netlist uses, written from the kit's Liberty files."""
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KEPT_GROUPS = {"cell", "pin", "ff", "latch", "statetable", "timing"}
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
TOKEN = re.compile(r'\s*(?:/\*.*?\*/\s*|\\\n\s*)*([A-Za-z_][\w.]*|[{}:;()"])', re.S)

# Flops and latches change their outputs this long after their clock or data, and every other cell
# is zero-delay. The clock trees are then ideal and every data change follows the edge that caused
# it, as in the netlist, so no flop or gate latch can take a value of the same edge.
SEQUENTIAL_DELAY_PS = 10

# Liberty timing types that are checks rather than delay arcs
CHECK_TYPES = ("setup", "hold", "recovery", "removal", "skew", "min_pulse_width", "minimum_period",
               "nochange", "non_seq")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def skip_group(text, position):
    depth = 1
    braces = re.compile(r'[{}"]')
    while depth:
        match = braces.search(text, position)
        if match.group() == '"':
            position = text.index('"', match.end()) + 1
            continue
        depth += 1 if match.group() == "{" else -1
        position = match.end()
    return position


def read_quoted(text, position):
    end = text.index('"', position)
    return text[position:end].replace("\\\n", " "), end + 1


def parse_group(text, position):
    """Attributes and kept subgroups of the group whose body starts at position."""
    group = {"attributes": {}, "groups": []}
    while True:
        match = TOKEN.match(text, position)
        token, position = match.group(1), match.end()
        if token == "}":
            return group, position
        name = token
        match = TOKEN.match(text, position)
        token, position = match.group(1), match.end()
        if token == ":":
            value_start = position
            match = re.compile(r'\s*"').match(text, position)
            if match:
                value, position = read_quoted(text, match.end())
                position = re.compile(r"[ \t]*;?").match(text, position).end()
            else:
                # the semicolon is optional at the end of a line
                end = re.compile(r"[;\n]").search(text, position)
                value = text[value_start:end.start()].strip()
                position = end.end()
            group["attributes"][name] = value
        elif token == "(":
            arguments = []
            while True:
                match = re.compile(r'\s*(?:\\\n\s*)*("|\)|[^,")]+|,)').match(text, position)
                piece, position = match.group(1), match.end()
                if piece == ")":
                    break
                if piece == '"':
                    value, position = read_quoted(text, position)
                    arguments.append(value)
                elif piece != ",":
                    arguments.append(piece.strip())
            match = re.compile(r"\s*([{;])").match(text, position)
            position = match.end()
            if match.group(1) == "{":
                if name in KEPT_GROUPS:
                    child, position = parse_group(text, position)
                    child["kind"] = name
                    child["arguments"] = arguments
                    group["groups"].append(child)
                else:
                    position = skip_group(text, position)
        else:
            raise ValueError(f"unexpected token {token!r} after {name}")


class Library:
    """Cells of the kit's typical-corner Liberty files, read on demand."""

    def __init__(self, directory=LIBERTY):
        self.directory = directory
        self.texts = {}
        self.found = {}
        self.cells = {}

    def files(self, flavour):
        return sorted(self.directory.glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_*.lib*"))

    def index(self, path):
        text = read_text(path)
        self.texts[path] = text
        return {match.group(1): (path, match.end())
                for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = CELL_NAME.match(name)
        cell = None
        if match:
            flavour = match.group(1)
            if flavour not in self.found:
                self.found[flavour] = {}
                for path in self.files(flavour):
                    self.found[flavour].update(self.index(path))
            if name in self.found[flavour]:
                path, start = self.found[flavour][name]
                cell, _ = parse_group(self.texts[path], start)
                cell["name"] = name
        self.cells[name] = cell
        return cell

    def pins(self, name):
        """Signal pins of a cell in Liberty order, as {pin: (direction, function)}."""
        cell = self.cell(name)
        pins = {}
        for group in cell["groups"]:
            if group["kind"] == "pin":
                attributes = group["attributes"]
                function = attributes.get("function") or attributes.get("state_function")
                if attributes.get("direction") in ("input", "output"):
                    for pin in group["arguments"]:
                        pins[pin] = (attributes.get("direction"), function)
        return pins


def expression(function):
    """A Liberty boolean function as a Verilog expression."""
    if "'" in function:
        raise ValueError(f"postfix negation in {function!r}")
    text = function.strip().replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w|\))\s+(?=[~\w(])", r"\1 & ", text)


def state_value(code):
    return {"L": "1'b0", "H": "1'b1"}[code]


def prime_implicants(ones, width):
    """Every prime implicant of a function given by its minterms, as strings of 0, 1 and -.

    Their sum evaluates exactly in four-state logic: an unknown input gives an unknown output only
    where the function depends on it.
    """
    current = {format(minterm, f"0{width}b") for minterm in ones}
    primes = set()
    while current:
        merged = set()
        used = set()
        for first in current:
            for second in current:
                differences = [index for index in range(width) if first[index] != second[index]]
                if len(differences) == 1 and "-" not in (first[differences[0]], second[differences[0]]):
                    index = differences[0]
                    merged.add(first[:index] + "-" + first[index + 1:])
                    used.update((first, second))
        primes |= current - used
        current = merged
    return sorted(primes)


def sequential_lines(group, delay):
    """Verilog for one ff, latch or statetable group."""
    lines = []
    kind = group["kind"]
    attributes = group["attributes"]
    if kind in ("ff", "latch"):
        state, inverse = group["arguments"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = attributes.get("clear")
        preset = attributes.get("preset")
        overrides = []
        if clear:
            lines.append(f"  wire {state}_clear = {expression(clear)};")
            overrides.append((f"{state}_clear", "1'b0"))
        if preset:
            lines.append(f"  wire {state}_preset = {expression(preset)};")
            overrides.append((f"{state}_preset", "1'b1"))
        # With both asserted the state is clear_preset_var1: the first of the two branches wins.
        both = attributes.get("clear_preset_var1", "X") if clear and preset else None
        if both == "H":
            overrides.reverse()
        elif both in ("N", "T", "X"):
            value = {"N": state, "T": f"~{state}", "X": "1'bx"}[both]
            overrides.insert(0, (f"{state}_clear && {state}_preset", value))
        if kind == "ff":
            lines.append(f"  wire {state}_clock = {expression(attributes['clocked_on'])};")
            events = [f"posedge {state}_clock"] + [f"posedge {state}_{name}" for name, pin in
                                                   (("clear", clear), ("preset", preset)) if pin]
            lines.append(f"  always @({' or '.join(events)})")
            overrides.append(("1", expression(attributes["next_state"])))
        else:
            lines.append("  always @*")
            overrides.append((expression(attributes["enable"]), expression(attributes["data_in"])))
        for index, (condition, value) in enumerate(overrides):
            keyword = "if" if index == 0 else "else if"
            if condition == "1":
                keyword, condition = ("else", None) if index else (None, None)
            head = f"{keyword} ({condition}) " if condition else (f"{keyword} " if keyword else "")
            lines.append(f"    {head}{state} <= {delay}{value};")
    elif kind == "statetable":
        inputs, states = group["arguments"][0].split(), group["arguments"][1].split()
        if len(states) != 1:
            raise ValueError("statetable with more than one state")
        state = states[0]
        variables = inputs + [state]
        ones = set()
        for minterm in range(2 ** len(variables)):
            values = [(minterm >> (len(variables) - 1 - index)) & 1 for index in range(len(variables))]
            for row in attributes["table"].split(","):
                inputs_code, state_code, next_code = [part.split() for part in row.split(":")]
                codes = inputs_code + state_code
                if all(code == "-" or (code == "H") == bool(value) for code, value in zip(codes, values)):
                    next_value = {"L": 0, "H": 1, "N": values[-1]}[next_code[0]]
                    if next_value:
                        ones.add(minterm)
                    break
        terms = []
        for implicant in prime_implicants(ones, len(variables)):
            literals = [("" if bit == "1" else "~") + variable for variable, bit in zip(variables, implicant) if bit != "-"]
            terms.append("(" + " & ".join(literals) + ")")
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(inputs)})")
        lines.append(f"    {state} = {' | '.join(terms) or chr(48)};")
    return lines


def delay_arcs(cell):
    """(input, output) of every delay arc in the cell's timing groups, in Liberty order."""
    arcs = []
    for group in cell["groups"]:
        if group["kind"] != "pin" or group["attributes"].get("direction") != "output":
            continue
        for timing in group["groups"]:
            if timing["kind"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            if kind.startswith(CHECK_TYPES):
                continue
            for source in timing["attributes"].get("related_pin", "").split():
                for output in group["arguments"]:
                    if (source, output) not in arcs:
                        arcs.append((source, output))
    return arcs


def model(library, name, delay_ps, timed=False):
    cell = library.cell(name)
    pins = library.pins(name)
    delay = f"#{delay_ps} " if delay_ps and not timed else ""
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, (direction, _) in pins.items():
        lines.append(f"  {direction} {pin};")
    for group in cell["groups"]:
        if group["kind"] != "pin":
            lines.extend(sequential_lines(group, delay))
    for pin, (direction, function) in pins.items():
        if direction == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    arcs = delay_arcs(cell) if timed else []
    if arcs:
        # zero until the SDF gives the arc its delay
        lines.append("  specify")
        lines.extend(f"    ({source} => {output}) = 0;" for source, output in arcs)
        lines.append("  endspecify")
    lines.append("endmodule")
    return "\n".join(lines)


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def used_cells(netlist_text):
    return sorted({match.group(1) for match in INSTANCE.finditer(netlist_text)} - {"module", "input", "output", "wire", "assign"})


def write_models(library, netlist_text, target, macros=(), delay_ps=SEQUENTIAL_DELAY_PS, timed=False):
    """One model per kit cell that the netlist uses; cells in macros have models of their own.

    Timed models have no delays of their own, only a specify path per Liberty delay arc for an SDF.
    """
    modules = []
    missing = []
    for name in used_cells(netlist_text):
        if name in macros:
            continue
        if library.cell(name) is None:
            missing.append(name)
            continue
        modules.append(model(library, name, delay_ps, timed))
    if missing:
        raise ValueError(f"no Liberty model for {', '.join(missing)}")
    header = ["// Generated by tests/netsim/cells.py from the kit's typical-corner Liberty files; do not edit."]
    if timed:
        header += ["// Every cell switches at once but for the delays of its specify paths, which an SDF sets.",
                   "`timescale 1ps/10fs"]
    else:
        header += [f"// Flops and latches switch {delay_ps} ps after their clock or data, every other cell at once.",
                   "`timescale 1ps/1ps"]
    Path(target).write_text("\n".join(header + modules) + "\n")
    return len(modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--macro", action="append", default=[], help="cell with a model of its own")
    parser.add_argument("--delay", type=int, default=SEQUENTIAL_DELAY_PS, help="flop and latch output delay in ps")
    arguments = parser.parse_args()
    try:
        count = write_models(Library(), arguments.netlist.read_text(), arguments.output, arguments.macro, arguments.delay)
    except ValueError as problem:
        sys.exit(f"cells: {problem}")
    print(f"cells: {count} models written to {arguments.output}")


if __name__ == "__main__":
    main()
