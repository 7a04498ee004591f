#!/usr/bin/env python3
import json
import os
import subprocess
import sys


def assertion_check(build):
    binary = os.path.join(build, "latency_monitor_test", "Vlatency_monitor_test")
    if not os.path.exists(binary):
        return "check latency_assertion failed (no testbench binary)"
    run = subprocess.run([binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    if run.returncode == 0:
        return "check latency_assertion failed (the run did not stop)"
    if "result latency" not in run.stdout:
        return "check latency_assertion failed (stopped for another reason)"
    return "check latency_assertion passed"


def blocks_check(build, sources):
    netlist = os.path.join(build, "hits.json")
    script = f"read_slang rtl/fpga/fib_ecp5_cells.sv {' '.join(sources)} --top fib_hit_counters; " \
             f"synth_ecp5 -top fib_hit_counters -json {netlist}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "hits.synth.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return "check hits_blocks failed (synthesis failed)"
    counts = {}
    for name, module in json.load(open(netlist))["modules"].items():
        if module.get("attributes", {}).get("top"):
            for cell in module["cells"].values():
                counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    blocks = counts.get("DP16KD", 0)
    verdict = "passed" if blocks == 8 else "failed"
    return f"check hits_blocks {verdict} (DP16KD {blocks}, LUT4 {counts.get('LUT4', 0)}, " \
           f"TRELLIS_FF {counts.get('TRELLIS_FF', 0)})"


def main():
    build = sys.argv[1]
    lines = [assertion_check(build), blocks_check(build, sys.argv[2:])]
    for line in lines:
        print(line)
    return 1 if any(" failed" in line for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
