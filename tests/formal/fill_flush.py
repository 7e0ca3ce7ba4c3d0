#!/usr/bin/env python3
"""Equivalence of atp_merge with one line edited, together with atp_lookup, in Yosys and SBY."""
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
OUT = ROOT / "build" / "formal"
BUILD_TIME_LIMIT = 300
PROOF_TIME_LIMIT = 600

# Each variant is one line of rtl/atp_merge.sv replaced, found by its text.
EDITS = {
    # flush_clear stuck at 0 in the fill load: control mutant 103 of the sign-off's draw
    "mutant": ("assign fill_load = (!fill_valid || fill_ready) && |fill_pick && !flush_clear;",
               "assign fill_load = (!fill_valid || fill_ready) && |fill_pick && !1'b0;"),
    # A flush that leaves the fill register valid, so that a translation from before the flush is
    # written into the cache after it.
    "broken": ("end else if (flush_clear) begin",
               "end else if (1'b0) begin"),
}


def fail(message):
    print(f"fill-flush: {message}")
    sys.exit(1)


def write_variant(name, folder):
    text = (ROOT / "rtl" / "atp_merge.sv").read_text()
    old, new = EDITS[name]
    for line in (old, "module atp_merge\n"):
        if text.count(line) != 1:
            fail(f"'{line.strip()}' is not in rtl/atp_merge.sv exactly once, so the {name} variant cannot be made")
    text = text.replace(old, new).replace("module atp_merge\n", "module atp_merge_variant\n")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "atp_merge_variant.sv").write_text(text)


def compared_signal(product, witness):
    """The reference signal behind a failed assertion, read from the product machine."""
    number = re.search(r"find_same_wires_(\d+)_check", witness)
    if not number:
        return witness
    text = product.read_text()
    check = re.search(r"cell \$assert \S+find_same_wires\$" + number.group(1) + r"\.check\n\s+connect \\A (\S+)", text)
    if not check:
        return witness
    compare = re.search(r"connect \\A (\S+)\n\s+connect \\B \S+\n\s+connect \\Y " + re.escape(check.group(1)) + r"\n", text)
    return compare.group(1).lstrip("\\") if compare else witness


def run(command, log, limit, env=None):
    try:
        with open(log, "w") as stream:
            return subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=limit,
                                  env=env).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {limit} s, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(EDITS))
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the proof finds a counterexample")
    args = parser.parse_args()

    folder = OUT / args.variant
    write_variant(args.variant, folder)

    # product machine
    env = dict(os.environ, FORMAL_OUT=str(folder))
    start = time.monotonic()
    if run(["yosys", "-q", "-l", str(folder / "product.log"), "-c", str(HERE / "fill_flush.tcl")],
           folder / "yosys.log", BUILD_TIME_LIMIT, env) != 0:
        fail(f"the product machine was not built, see {folder / 'product.log'}")
    built = time.monotonic() - start
    ports = re.findall(r"wire (?:width \d+ )?(?:input|output) \d+ \\(\S+)", (folder / "product.il").read_text())
    apart = [port for port in ports if port.endswith(("_gold", "_gate"))]
    if apart:
        fail(f"ports of the two sides were not paired, so they would go uncompared: {', '.join(apart)}")

    # k-induction
    log = folder / "sby.log"
    run(["sby", "-f", "--prefix", str(OUT / "fill_flush"), str(HERE / "fill_flush.sby"), args.variant], log,
        PROOF_TIME_LIMIT)
    seconds = time.monotonic() - start
    status_file = OUT / f"fill_flush_{args.variant}" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    lines = log.read_text().splitlines()
    failed = [line.split("failed assertion", 1)[1].split()[0] for line in lines if "summary:" in line
              and "failed assertion" in line]

    if args.expect_fail:
        if status != "FAIL" or not failed:
            fail(f"the {args.variant} variant was not refuted (status {status}), see {log}")
        signal = compared_signal(folder / "product.il", failed[0])
        print(f"fill-flush: the {args.variant} variant fails as it must: {signal} differs ({seconds:.0f} s)")
        return
    if status != "PASS":
        print("\n".join(lines[-20:]))
        fail(f"the {args.variant} variant is not proved equivalent (status {status}), see {log}")
    print(f"fill-flush: the {args.variant} variant is equivalent, proved by k-induction "
          f"({built:.0f} s to build, {seconds:.0f} s in all)")


if __name__ == "__main__":
    main()
