#!/usr/bin/env python3
"""Clock insertion and skew of every tree, mode and corner against the specification's limits."""
import re
import sys

# limits of the specification
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0

MODES = ["full", "reduced", "shift"]
CORNERS = ["slow", "fast", "typical"]
CORE_CLOCK = {"full": "ck_core", "reduced": "ck_eco", "shift": "ck_tst"}
TREES = ["core", "hif", "cfg"]
ORDER = TREES + ["all"]

LINE = re.compile(r"clock: (?P<mode>\S+) (?P<corner>\S+) (?P<tree>\S+) (?P<clock>\S+) flops (?P<flops>\d+) "
                  r"insertion (?P<insertion>[-\d.]+) skew (?P<skew>[-\d.]+)"
                  r"(?: macros (?P<macros>\d+) from (?P<early>[-\d.]+) to (?P<late>[-\d.]+))?")
SOURCE = re.compile(r"database: (?P<mode>\S+) (?P<database>\S+), (?P<parasitics>[^,]+), (?P<arrivals>[^,]+),")


def main(paths):
    entries = []
    sources = {}
    for path in paths:
        with open(path) as report:
            for text in report:
                found = SOURCE.match(text)
                if found:
                    sources[found["mode"]] = f"{found['database']}, {found['parasitics']}, {found['arrivals']}"
                found = LINE.match(text)
                if found:
                    entries.append(found.groupdict())

    failures = []
    for mode in MODES:
        if mode not in sources:
            failures.append(f"clock_tree: {mode}: no report")
            continue
        print(f"clock_tree: {mode} on {sources[mode]}")
        for corner in CORNERS:
            lines = [entry for entry in entries if entry["mode"] == mode and entry["corner"] == corner]
            lines.sort(key=lambda entry: ORDER.index(entry["tree"]) if entry["tree"] in ORDER else len(ORDER))
            trees = {entry["tree"] for entry in lines}
            for tree in TREES:
                if tree not in trees:
                    failures.append(f"clock_tree: {mode} {corner} {tree}: no sinks measured")
            for entry in lines:
                misses = []
                insertion = float(entry["insertion"])
                skew = float(entry["skew"])
                if entry["tree"] == "core" and entry["clock"] != CORE_CLOCK[mode]:
                    misses.append(f"clock {entry['clock']} where {CORE_CLOCK[mode]} was expected")
                limited = entry["tree"] == "core"
                if limited and insertion > INSERTION_LIMIT_PS:
                    misses.append(f"insertion {insertion:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
                if skew > SKEW_LIMIT_PS:
                    misses.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f}")
                line = (f"clock_tree: {mode} {corner} {entry['tree']} {entry['clock']} {entry['flops']} flops "
                        f"insertion {insertion:.1f} ps{'' if limited else ' (no limit)'} skew {skew:.1f} ps")
                if entry["macros"]:
                    line += f", {entry['macros']} macro pins at {float(entry['early']):.0f} to {float(entry['late']):.0f} ps"
                if misses:
                    line += ": MISS " + ", ".join(misses)
                    failures.append(line)
                print(line)

    for failure in failures:
        if "MISS" not in failure:
            print(failure)
    print(f"clock_tree: {'FAIL' if failures else 'pass'}, limits {INSERTION_LIMIT_PS:.0f} ps insertion (core tree) "
          f"and {SKEW_LIMIT_PS:.0f} ps skew (every tree)")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: clock_tree.py REPORT...")
    sys.exit(main(sys.argv[1:]))
