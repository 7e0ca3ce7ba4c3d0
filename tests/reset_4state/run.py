#!/usr/bin/env python3
"""Four-state reset simulation of atp in Icarus, with ck_core running and stopped.

The RTL is elaborated by Yosys into plain Verilog first, because Icarus reads only part of the
SystemVerilog that the RTL uses. Exits non-zero when a control output is unknown after reset, or when
a flush requested after reset does not end with STATUS known.
"""
import argparse
import json
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SCENARIOS = {"ck_core running": [], "ck_core stopped": ["+core_stopped"]}


def macro_models():
    config = ROOT / "signoff" / "atp.toml"
    if config.exists():
        models = [model for macro in tomllib.loads(config.read_text()).get("macro", []) for model in macro.get("model", [])]
        if models:
            return models
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl" / "models").glob("*.sv"))


def elaborate(build, design_json):
    design = json.loads((ROOT / design_json).read_text())
    script = build / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {HERE / 'cells.v'}",
        f"read_slang {' '.join(design['files'] + macro_models())} --top {design['top']}",
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "bmuxmap",
        "demuxmap",
        "opt_clean",
        f"write_verilog -noattr {build / 'atp_elaborated.v'}",
    ]) + "\n")
    done = subprocess.run(["yosys", "-q", "-l", str(build / "yosys.log"), "-s", str(script)], cwd=ROOT)
    if done.returncode:
        sys.exit(f"reset-4state: Yosys could not elaborate the RTL, see {build / 'yosys.log'}")
    return build / "atp_elaborated.v"


def simulate(design_file, build):
    program = build / "reset.vvp"
    done = subprocess.run(["iverilog", "-g2012", "-o", str(program), str(HERE / "cells.v"), str(design_file),
                           str(HERE / "atp_reset_tb.v")], cwd=ROOT, capture_output=True, text=True)
    if done.returncode:
        print(done.stdout + done.stderr)
        return False
    passed = True
    for name, plusargs in SCENARIOS.items():
        run = subprocess.run(["vvp", "-n", str(program), *plusargs], cwd=build, capture_output=True, text=True, timeout=300)
        lines = [line for line in run.stdout.splitlines() if line.startswith("RESET4")]
        print("\n".join(lines) if lines else f"RESET4 FAIL {name}: no verdict\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        passed &= run.returncode == 0 and any(line.startswith("RESET4 PASS") for line in lines) \
            and not any("FAIL" in line for line in lines)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", help="a stand-in for the RTL, such as tests/cases/atp_reset_broken.v")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check finds a fault")
    parser.add_argument("--build", default="build/tb/reset_4state")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()
    build = ROOT / arguments.build
    build.mkdir(parents=True, exist_ok=True)
    design_file = ROOT / arguments.case if arguments.case else elaborate(build, arguments.design)
    passed = simulate(design_file, build)
    if arguments.expect_fail:
        print(f"reset-4state: {'the fault was found' if not passed else 'FAIL, the fault was not found'}")
        return 0 if not passed else 1
    print(f"reset-4state: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
