#!/usr/bin/env python3
"""Clock insertion and skew over every sink of every tree, mode and corner against the specification's limits."""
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

# trees whose sinks include macro clock pins
MACRO_TREES = ["core", "hif", "all"]

# The report prints each figure to 0.1 ps, so the skew recomputed from the printed extremes may differ by that.
ROUNDING_PS = 0.15

NUMBER = r"-?[\d.]+"
LINE = re.compile(rf"clock: (?P<mode>\S+) (?P<corner>\S+) (?P<tree>\S+) (?P<clock>\S+) "
                  rf"flops (?P<flops>\d+)(?: from (?P<flop_early>{NUMBER}) to (?P<flop_late>{NUMBER}))? "
                  rf"macros (?P<macros>\d+)(?: from (?P<macro_early>{NUMBER}) to (?P<macro_late>{NUMBER}))? "
                  rf"insertion (?P<insertion>{NUMBER}) skew (?P<skew>{NUMBER}) latest (?P<latest>\S+) earliest (?P<earliest>\S+)$")
SOURCE = re.compile(r"database: (?P<mode>\S+) (?P<database>\S+), (?P<parasitics>[^,]+), (?P<arrivals>[^,]+),")


def spans(entry):
    """Earliest and latest arrival of the flops and of the macro pins, or the reason they can't be read."""
    result = {}
    for kind, count in (("flop", int(entry["flops"])), ("macro", int(entry["macros"]))):
        early, late = entry[f"{kind}_early"], entry[f"{kind}_late"]
        if count and early is None:
            return None, f"{count} {kind}s without their arrivals"
        if not count and early is not None:
            return None, f"arrivals of {kind}s without any {kind}"
        if count:
            result[kind] = (float(early), float(late))
    if "flop" not in result:
        return None, "no flops measured"
    return result, ""


def main(paths):
    entries = []
    sources = {}
    failures = []
    for path in paths:
        with open(path) as report:
            for number, text in enumerate(report, 1):
                text = text.rstrip("\n")
                found = SOURCE.match(text)
                if found:
                    sources[found["mode"]] = f"{found['database']}, {found['parasitics']}, {found['arrivals']}"
                    continue
                found = LINE.match(text)
                if found:
                    entries.append(found.groupdict())
                elif text.startswith("clock:"):
                    failures.append(f"clock_tree: {path}:{number}: unparsed line: {text}")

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
                name = f"clock_tree: {mode} {corner} {entry['tree']} {entry['clock']}"
                found, reason = spans(entry)
                if not found:
                    failures.append(f"{name}: {reason}")
                    continue
                if entry["tree"] in MACRO_TREES and "macro" not in found:
                    failures.append(f"{name}: no macro clock pins measured")
                    continue

                # skew over every sink, from the extremes of both kinds
                early = min(span[0] for span in found.values())
                late = max(span[1] for span in found.values())
                skew = late - early
                insertion = float(entry["insertion"])
                if abs(skew - float(entry["skew"])) > ROUNDING_PS or abs(late - insertion) > ROUNDING_PS:
                    failures.append(f"{name}: insertion {insertion:.1f} and skew {float(entry['skew']):.1f} ps "
                                    f"disagree with the sinks' {early:.1f} to {late:.1f} ps")
                    continue

                misses = []
                if entry["tree"] == "core" and entry["clock"] != CORE_CLOCK[mode]:
                    misses.append(f"clock {entry['clock']} where {CORE_CLOCK[mode]} was expected")
                limited = entry["tree"] == "core"
                if limited and late > INSERTION_LIMIT_PS:
                    misses.append(f"insertion {late:.1f} ps over {INSERTION_LIMIT_PS:.0f}")
                if skew > SKEW_LIMIT_PS:
                    misses.append(f"skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f}")
                flop_early, flop_late = found["flop"]
                line = (f"{name} insertion {late:.1f} ps{'' if limited else ' (no limit)'} skew {skew:.1f} ps "
                        f"over {entry['flops']} flops ({flop_early:.1f} to {flop_late:.1f} ps, "
                        f"{flop_late - flop_early:.1f} ps)")
                if "macro" in found:
                    macro_early, macro_late = found["macro"]
                    pins = "pin" if entry["macros"] == "1" else "pins"
                    line += f" and {entry['macros']} macro {pins} ({macro_early:.1f} to {macro_late:.1f} ps)"
                if misses:
                    line += ": MISS " + ", ".join(misses)
                    failures.append(line)
                print(line)

    for failure in failures:
        if "MISS" not in failure:
            print(failure)
    print(f"clock_tree: {'FAIL' if failures else 'pass'}, limits {INSERTION_LIMIT_PS:.0f} ps insertion (core tree) "
          f"and {SKEW_LIMIT_PS:.0f} ps skew over every sink (every tree)")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: clock_tree.py REPORT...")
    sys.exit(main(sys.argv[1:]))
