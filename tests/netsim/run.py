#!/usr/bin/env python3
"""Gate-level simulations of the netlist in Icarus: scan shift through every chain, and rate switches."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import cells  # noqa: E402
import netlist as gates  # noqa: E402

MACROS = {path.stem: path for path in sorted((ROOT / "rtl" / "models").glob("*.sv"))}
CHAINS = 8
SWITCH_OR = "u_clock_switch/u_clock_or"
SWITCH_GATES = ("u_clock_switch/u_core_gate", "u_clock_switch/u_eco_gate")
TIME_LIMIT = 900
BROKEN_CHAIN = 3


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def prepare(source, build, library, broken):
    """Copy of the netlist that Icarus can read, with a fault put in for the failing cases."""
    text = source.read_text()

    # Physical cells (taps, fillers) have no Liberty view and no pins.
    def keep(match):
        return "" if library.cell(match.group(1)) is None and match.group(1) not in MACROS else match.group(0)
    text = re.sub(r"^\s*(\w+)\s+\S+\s*\(\s*\)\s*;\n", keep, text, flags=re.M)

    # name clashes between nets and instances
    instances = {gates.plain(match.group(2)) for match in gates.STATEMENT.finditer(text)}
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, flags=re.M))
    clashes = sorted({gates.plain(net) for net in nets} & instances)
    for name in clashes:
        pattern = re.escape(escaped(name).rstrip()) + (r"(?=\s)" if escaped(name) != name else r"\b")
        declaration = re.compile(r"(^\s*wire\s+)" + pattern, re.M)
        text = declaration.sub(lambda match: match.group(1) + escaped(name + "_net").rstrip(), text)
        text = re.sub(r"(\.\w+\s*\(\s*)" + pattern, lambda match: match.group(1) + escaped(name + "_net").rstrip(), text)

    if broken == "scan-enable":
        # the middle flop of chain 3 loses its scan enable
        design = gates.Netlist(text)
        design.connect(library, MACROS)
        flops = gates.trace_chains(design, library, CHAINS)[BROKEN_CHAIN]["flops"]
        victim = flops[len(flops) // 2]
        text, count = re.subn(r"(" + re.escape(escaped(victim).rstrip()) + r"\s*\((?:[^;]*?))\.SE\(\s*[^)]*\)",
                              r"\1.SE(1'b0)", text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"netsim: could not break the scan enable of {victim}")
        print(f"netsim: broken copy, {victim} has SE tied low")
    elif broken == "switch-gates":
        # The switch's clock gates lose their enable latches: plain AND gates of clock and enable.
        for name in SWITCH_GATES:
            pattern = re.compile(r"ICGx\w+(\s+" + re.escape(escaped(name).rstrip()) + r"\s*\()([^;]*?)\)\s*;", re.S)
            match = pattern.search(text)
            if not match:
                sys.exit(f"netsim: no clock gate {name} to break")
            pins = dict(gates.CONNECTION.findall(match.group(2)))
            replacement = f"AND2x2_ASAP7_75t_SL{match.group(1)}.A({pins['CLK']}), .B({pins['ENA']}), .Y({pins['GCLK']}));"
            text = text[:match.start()] + replacement + text[match.end():]
        print("netsim: broken copy, the switch's clock gates are AND gates without enable latches")

    target = build / "netlist.v"
    target.write_text("`timescale 1ps/1ps\n" + text)
    if clashes:
        print(f"netsim: netlist problem, {len(clashes)} names are both a net and an instance "
              f"({', '.join(clashes[:3])}), which Verilog does not allow; the copy renames the nets")
    return target


def models(netlist_file, build, library):
    target = build / "cells.v"
    try:
        cells.write_models(library, netlist_file.read_text(), target, MACROS)
    except ValueError as problem:
        sys.exit(f"netsim: FAIL, {problem}")
    return target


def simulate(build, sources, top, plusargs, log_name):
    program = build / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(program), "-s", top, "-I", str(build)] + [str(path) for path in sources]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode:
        print(done.stdout + done.stderr)
        sys.exit(f"netsim: {top} does not compile")
    log = build / log_name
    try:
        with open(log, "w") as handle:
            done = subprocess.run(["vvp", "-n", str(program)] + plusargs, cwd=build, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        sys.exit(f"netsim: {top} ran past {TIME_LIMIT} s")
    return done.returncode, log.read_text()


def scan(arguments, build, library, netlist_file):
    design = gates.Netlist.read(netlist_file)
    design.connect(library, MACROS)
    try:
        chains = gates.trace_chains(design, library, CHAINS)
    except ValueError as problem:
        print(f"scan: FAIL, {problem}")
        return False, None
    scan_flops = sum(1 for cell, _ in design.instances.values() if cell.startswith("SDFH"))
    on_chains = sum(len(chain["flops"]) for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 200
    (build / "chains.json").write_text(json.dumps(chains, indent=1))

    sources = [build / "cells.v", netlist_file, *MACROS.values(), HERE / "scan_tb.v"]
    status, output = simulate(build, sources, "scan_tb", [f"+cycles={cycles}", f"+seed={arguments.seed}"], "scan.log")
    lines = (build / "scan_shift.txt").read_text().split() if (build / "scan_shift.txt").exists() else []
    if status or len(lines) != 2 * cycles:
        print(output[-2000:])
        print("scan: FAIL, the simulation did not finish")
        return False, None
    shifted_in = [lines[index] for index in range(0, len(lines), 2)]
    seen = [lines[index] for index in range(1, len(lines), 2)]

    passed = on_chains == scan_flops
    failing = set()
    print(f"scan: netlist {arguments.netlist}, {scan_flops} scan flops, {on_chains} on the chains, {cycles} shift cycles")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        bit = 7 - index
        wrong = 0
        unknown = 0
        first_wrong = None
        for cycle in range(length - 1, cycles):
            expected = int(shifted_in[cycle - length + 1][bit]) ^ chain["inverting"]
            value = seen[cycle][bit]
            if value not in "01":
                unknown += 1
            elif int(value) != expected:
                wrong += 1
            if (value not in "01" or int(value) != expected) and first_wrong is None:
                first_wrong = cycle
        compared = cycles - length + 1
        verdict = "pass" if wrong == 0 and unknown == 0 and chain["end"] == f"tst_so[{index}]" and not chain["problems"] else "FAIL"
        if wrong or unknown:
            failing.add(index)
        passed &= verdict == "pass"
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        detail = f", first at cycle {first_wrong}" if first_wrong is not None else ""
        print(f"scan: chain {index}: {length} flops, {len(chain['latches'])} lockup latches, {polarity}, "
              f"{compared} bits compared, {wrong} wrong, {unknown} unknown{detail}: {verdict}")
        for problem in chain["problems"]:
            print(f"scan: chain {index}: {problem}")
    if on_chains != scan_flops:
        print(f"scan: {scan_flops - on_chains} scan flops are on no chain")
    print(f"scan: {'PASS' if passed else 'FAIL'}")
    return passed, BROKEN_CHAIN in failing


def rate(arguments, build, library, netlist_file):
    design = gates.Netlist.read(netlist_file)
    if SWITCH_OR not in design.instances:
        print(f"rate: FAIL, no instance {SWITCH_OR} in the netlist")
        return False, False
    switch_net = design.instances[SWITCH_OR][1]["Y"]
    (build / "rate_tb.vh").write_text(f"`define SWITCH_NET dut.{escaped(switch_net)}\n")
    print(f"rate: netlist {arguments.netlist}, switch output {SWITCH_OR}/Y drives net {switch_net}")
    sources = [build / "cells.v", netlist_file, *MACROS.values(), HERE / "rate_tb.sv"]
    plusargs = [f"+seed={arguments.seed}", f"+switches={arguments.switches}", f"+racing={int(not arguments.quiesced_only)}",
                f"+credits_first={int(not arguments.no_credit_wait)}"]
    status, output = simulate(build, sources, "rate_tb", plusargs, "rate.log")
    lines = [line for line in output.splitlines() if line.startswith("rate_tb:")]
    print("\n".join(line.replace("rate_tb:", "rate:", 1) for line in lines if not line.startswith(("rate_tb: PASS", "rate_tb: FAIL"))))
    passed = status == 0 and "rate_tb: PASS" in lines
    if not lines:
        print(output[-2000:])
    print(f"rate: {'PASS' if passed else 'FAIL'}")
    short = [line for line in lines if re.search(r"under \d+ ps: [1-9]", line)]
    return passed, bool(short)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "rate"])
    parser.add_argument("--netlist", default="build/atp/final.v")
    parser.add_argument("--build", default="build/netsim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--switches", type=int, default=10, help="switches each way")
    parser.add_argument("--quiesced-only", action="store_true", help="every switch after quiesce")
    parser.add_argument("--no-credit-wait", action="store_true",
                        help="clear enable without waiting for transport's credits to come back")
    parser.add_argument("--broken", choices=["scan-enable", "switch-gates"], help="put a fault into the copy")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    arguments = parser.parse_args()

    source = ROOT / arguments.netlist
    if not source.exists():
        sys.exit(f"netsim: FAIL, no netlist {arguments.netlist}")
    build = ROOT / arguments.build / (arguments.check + (f"-{arguments.broken}" if arguments.broken else ""))
    build.mkdir(parents=True, exist_ok=True)
    started = time.time()
    library = cells.Library()
    netlist_file = prepare(source, build, library, arguments.broken)
    models(netlist_file, build, library)
    passed, fault_found = (scan if arguments.check == "scan" else rate)(arguments, build, library, netlist_file)
    print(f"netsim: {arguments.check} took {time.time() - started:.0f} s")
    if arguments.expect_fail:
        # The failing case counts only if the check refused the netlist for the fault that was put in.
        refused = not passed and fault_found
        print(f"netsim: {'the broken netlist was refused for its fault' if refused else 'FAIL, the fault was not found'}")
        return 0 if refused else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
