#!/usr/bin/env python3
"""Equivalence of atp_merge's carry-checked head page compare with the same compare after an adder."""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
OUT = ROOT / "build" / "formal" / "head_page"
TIME_LIMIT = 600

COMPARE = """      head_equal[i] = live[i] && pasid[i] == head_word.pasid && head_need[VPN_W-1:10] == head_chain[VPN_W-1:10]
                      && head_need[9] == (page_size[i] ? head_carry : head_chain[9])
                      && (page_size[i] || head_need[8:0] == head_chain[8:0]);
"""
ADDER = """      head_equal[i] = live[i] && page_match(pasid[i], vpn[i], page_size[i], head_word.pasid,
                                            head_page + VPN_W'(head_step));
"""
# A carry into the 2 MB page number that ignores the ninth bit below it
BROKEN = ("assign head_carry = head_step && &head_page[8:0];", "assign head_carry = head_step && &head_page[7:0];")


def fail(message):
    print(f"head-page: {message}")
    sys.exit(1)


def variant(text, old, new, name):
    if text.count(old) != 1 or text.count("module atp_merge\n") != 1:
        fail(f"the text that the {name} side replaces is not in rtl/atp_merge.sv exactly once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--broken", action="store_true", help="prove against a compare with a wrong carry")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the proof finds a difference")
    args = parser.parse_args()

    OUT.mkdir(parents=True, exist_ok=True)
    text = (ROOT / "rtl" / "atp_merge.sv").read_text()
    gold = variant(text, COMPARE, ADDER, "adder").replace("module atp_merge\n", "module atp_merge_adder\n")
    gate = variant(text, *BROKEN, "broken") if args.broken else text
    (OUT / "adder.sv").write_text(gold)
    (OUT / "gate.sv").write_text(gate)

    common = f"{ROOT}/rtl/atp_pkg.sv {ROOT}/rtl/atp_clock_gate.sv {HERE}/cells.sv"
    script = OUT / "prove.ys"
    script.write_text(f"""read_slang {common} {OUT}/adder.sv --top atp_merge_adder
read_slang {common} {OUT}/gate.sv --top atp_merge
proc; opt_clean; opt -fast
memory; opt -fast
async2sync
equiv_make atp_merge_adder atp_merge equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
""")
    log = OUT / "prove.log"
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=TIME_LIMIT).returncode
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {TIME_LIMIT} s, see {log}")
    lines = log.read_text().splitlines() if log.exists() else []
    proven = [line for line in lines if "are proven and 0 are unproven" in line]
    unproven = [line for line in lines if "Found a total of" in line and "unproven" in line]
    if args.expect_fail:
        if status == 0 or not unproven:
            fail(f"the broken compare was not told apart from the adder, see {log}")
        print(f"head-page: the broken compare differs as it must: {unproven[-1].strip()}")
        return
    if status != 0 or not proven:
        fail(f"the compare is not proved equal to the adder form, see {log}")
    print(f"head-page: the compare equals the adder form: {proven[-1].strip()}")


if __name__ == "__main__":
    main()
