#!/usr/bin/env python3
"""Clock-path slew of every mode and corner against the SDC's own clock-path transition limits."""
import re
import sys

MODES = ["full", "reduced", "shift"]
CORNERS = ["slow", "fast", "typical"]

NONE = re.compile(r"slew: (?P<mode>\S+) none$")
LINE = re.compile(r"slew: (?P<mode>\S+) (?P<corner>\S+) (?P<clock>\S+) limit (?P<limit>[\d.]+) worst (?P<worst>[\d.]+) "
                  r"pins (?P<pins>\d+) at (?P<pin>\S*)")


def main(paths):
    unlimited = set()
    entries = []
    for path in paths:
        with open(path) as report:
            for text in report:
                text = text.rstrip("\n")
                found = NONE.match(text)
                if found:
                    unlimited.add(found["mode"])
                found = LINE.match(text)
                if found:
                    entries.append(found.groupdict())

    failures = []
    for mode in MODES:
        lines = [entry for entry in entries if entry["mode"] == mode]
        if mode in unlimited and not lines:
            print(f"clock_slew: {mode}: not applicable, the mode's SDC sets no clock-path transition limit "
                  "(set_max_transition on a clock)")
            continue
        if not lines:
            failures.append(f"clock_slew: {mode}: no report")
            continue
        for clock in sorted({entry["clock"] for entry in lines}):
            for corner in CORNERS:
                found = [entry for entry in lines if entry["clock"] == clock and entry["corner"] == corner]
                if not found:
                    failures.append(f"clock_slew: {mode} {corner} {clock}: not measured")
                    continue
                entry = found[0]
                worst, limit = float(entry["worst"]), float(entry["limit"])
                line = (f"clock_slew: {mode} {corner} {clock} worst {worst:.1f} ps at {entry['pin']} "
                        f"over {entry['pins']} pins, limit {limit:.1f} ps")
                if worst > limit:
                    line += ": MISS"
                    failures.append(line)
                print(line)

    for failure in failures:
        if "MISS" not in failure:
            print(failure)
    if len(unlimited) == len(MODES) and not entries and not failures:
        print("clock_slew: not applicable in any mode")
    else:
        print(f"clock_slew: {'FAIL' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: clock_slew.py REPORT...")
    sys.exit(main(sys.argv[1:]))
