#!/usr/bin/env python3
import subprocess
import sys

CASES = "tests/cases/fpga/crossings"
# case, extra arguments, expected exit
EXPECT = [
    ("good", [], 0),
    ("late_arrival", [], 1),
    ("early_arrival", [], 1),
    ("early_arrival", ["--mid-launch", "^fast_register$"], 0),
    ("late_arrival", ["--mid-capture", "^fast_register\\.M$"], 1),
    ("late_half_cycle", [], 1),
    ("no_net_timings", [], 1),
    ("no_crossings", [], 1),
    ("unknown_pin", [], 1),
]


def main():
    failed = 0
    for case, extra, expected in EXPECT:
        result = subprocess.run(
            [sys.executable, "scripts/ooc/check_crossings.py", "--report", f"{CASES}/{case}.json",
             "--netlist", f"{CASES}/netlist.json", "--clocks", f"{CASES}/clocks.json",
             "--clock", "clk_core=20", "--clock", "clk_core2x=10", "--uncertainty", "0.5"] + extra,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if extra:
            case = f"{case}_{extra[0].strip('-').replace('-', '_')}"
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
        verdict = "passed" if result.returncode == expected else "failed"
        failed += verdict == "failed"
        print(f"check crossings_{case} {verdict} (exit {result.returncode}, expected {expected}: {last})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
