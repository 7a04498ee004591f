#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts/pins"))
from make_lpf import PlanError, parse_plan  # noqa: E402

LPF = "constraints/fib_top.lpf"
DEVICES = {"--12k", "--25k", "--45k", "--85k", "--um-25k", "--um-45k", "--um-85k", "--um5g-25k", "--um5g-45k",
           "--um5g-85k"}
RELAXING = {"--lpf-allow-unconstrained", "--timing-allow-fail", "--out-of-context", "--ignore-loops", "--force",
            "--no-tmdriv", "--ignore-rel-clk"}
ECP5_CELLS = {"TRELLIS_FF", "LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D",
              "ALU54B", "TRELLIS_IO", "DCCA", "EHXPLLL", "IDDRX1F", "ODDRX1F"}

# records the arguments of every call instead of running nextpnr
RECORDER = """#!/bin/sh
count=$(ls "$NEXTPNR_CALLS" | wc -l)
for word in "$@"; do printf '%s\\0' "$word"; done > "$NEXTPNR_CALLS/$count.args"
"""


def values(arguments, option):
    return [arguments[index + 1] for index, word in enumerate(arguments[:-1]) if word == option]


def one_value(arguments, option, expected, problems):
    found = values(arguments, option)
    if found != [expected]:
        problems.append(f"{option} is {' '.join(found) or 'missing'}, not {expected}")


def run_stage(script, stage, work):
    calls = work / "calls" / stage
    shutil.rmtree(calls, ignore_errors=True)
    calls.mkdir(parents=True)
    recorder = work / "bin" / "nextpnr-ecp5"
    recorder.parent.mkdir(parents=True, exist_ok=True)
    recorder.write_text(RECORDER)
    recorder.chmod(0o755)
    environment = dict(os.environ, PATH=f"{recorder.parent}:{os.environ['PATH']}", NEXTPNR_CALLS=str(calls))
    result = subprocess.run(["sh", str(script), stage, str(work / "flow")], cwd=ROOT, env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    recorded = [path.read_text().split("\0")[:-1] for path in sorted(calls.glob("*.args"))]
    return result.returncode, recorded, result.stdout.strip()


def device_problems(arguments, flow):
    problems = []
    devices = [word for word in arguments if word in DEVICES]
    if devices != ["--85k"]:
        problems.append(f"device {' '.join(devices) or 'missing'}, not --85k")
    one_value(arguments, "--package", "CABGA554", problems)
    one_value(arguments, "--speed", "7", problems)
    one_value(arguments, "--json", f"{flow}/fib_top.json", problems)
    one_value(arguments, "--lpf", LPF, problems)
    problems += [f"{word} relaxes the flow" for word in arguments if word in RELAXING]
    return problems


def check_pack(script, work):
    code, calls, output = run_stage(script, "pack", work)
    if code != 0 or len(calls) != 1:
        return [f"exit {code} with {len(calls)} nextpnr calls: {output[:120]}"]
    problems = device_problems(calls[0], work / "flow")
    if "--pack-only" not in calls[0]:
        problems.append("--pack-only is missing")
    return problems


def check_route(script, work):
    code, calls, output = run_stage(script, "route", work)
    if code != 0 or len(calls) != 1:
        return [f"exit {code} with {len(calls)} nextpnr calls: {output[:120]}"]
    arguments = calls[0]
    problems = device_problems(arguments, work / "flow")
    if "--pack-only" in arguments:
        problems.append("--pack-only in the route stage")
    one_value(arguments, "--seed", (ROOT / "scripts/pnr/seed").read_text().strip(), problems)
    one_value(arguments, "--textcfg", f"{work / 'flow'}/fib_top.config", problems)
    if len(values(arguments, "--report")) != 1:
        problems.append("no --report")
    return problems


def check_unknown_stage(script, work):
    code, calls, _ = run_stage(script, "unknown", work)
    if code == 0 or calls:
        return [f"an unknown stage gives exit {code} and {len(calls)} nextpnr calls"]
    return []


def check_clocks(lpf, plan):
    try:
        groups, nets = parse_plan(plan)
    except PlanError as error:
        return [f"{plan}: {error}"]
    wanted = {("PORT", pin.port): pin.frequency for group in groups for pin in group.pins if pin.frequency}
    wanted.update({("NET", name): frequency for name, frequency in nets})
    found = {}
    problems = []
    for number, raw in enumerate(Path(lpf).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line.startswith("FREQUENCY"):
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;', line)
        if not match:
            problems.append(f"line {number}: cannot parse '{line}'")
            continue
        key = (match.group(1), match.group(2))
        if key in found:
            problems.append(f"line {number}: second frequency for {key[1]}")
        found[key] = float(match.group(3))
    for key, frequency in sorted(wanted.items()):
        if key not in found:
            problems.append(f"no FREQUENCY {key[0]} line for {key[1]}")
        elif abs(found[key] - frequency) > 1e-6:
            problems.append(f"{key[1]} at {found[key]:g} MHz, the plan says {frequency:g} MHz")
    problems += [f"FREQUENCY {key[0]} {key[1]} is not a clock of the plan" for key in sorted(set(found) - set(wanted))]
    return problems


def check_synthesis(script, top, work):
    folder = work / "synth"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "rtl.f").write_text(f"{Path(top).resolve()}\n")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", str(script)], cwd=ROOT,
                            env=dict(os.environ, FLOW_DIR=str(folder)), stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=300)
    if result.returncode != 0:
        return [f"yosys exit {result.returncode}: {result.stdout.strip()[-160:]}"]
    netlist = folder / "fib_top.json"
    if not netlist.exists():
        return ["no fib_top.json"]
    modules = json.loads(netlist.read_text())["modules"]
    if "fib_top" not in modules:
        return ["no module fib_top in the netlist"]
    types = {cell["type"] for cell in modules["fib_top"]["cells"].values()}
    problems = [f"cell {kind} is not an ECP5 primitive" for kind in sorted(types - ECP5_CELLS)]
    if not {"TRELLIS_FF", "LUT4"} <= types:
        problems.append(f"no flip-flops or LUTs mapped ({' '.join(sorted(types)) or 'no cells'})")
    statistics = folder / "synth_stat.txt"
    if not statistics.exists() or "fib_top" not in statistics.read_text():
        problems.append("no statistics of fib_top in synth_stat.txt")
    return problems


def main():
    parser = argparse.ArgumentParser(description="flow settings: nextpnr options, clock constraints, synthesis")
    parser.add_argument("--nextpnr", default="scripts/pnr/nextpnr.sh")
    parser.add_argument("--synth", default="scripts/synth/synth.tcl")
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--plan", default="constraints/fib_top.pins")
    parser.add_argument("--top", default="tests/cases/mutants/flow_top.sv", help="small design named fib_top")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    checks = {
        "nextpnr_pack": lambda: check_pack(arguments.nextpnr, work),
        "nextpnr_route": lambda: check_route(arguments.nextpnr, work),
        "nextpnr_stage": lambda: check_unknown_stage(arguments.nextpnr, work),
        "clock_frequencies": lambda: check_clocks(arguments.lpf, arguments.plan),
        "synthesis": lambda: check_synthesis(arguments.synth, arguments.top, work),
    }
    failed = 0
    for name, check in checks.items():
        try:
            problems = check()
        except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            problems = [f"could not run: {error}"]
        if problems:
            failed += 1
            print(f"check {name} failed ({'; '.join(problems)})")
        else:
            print(f"check {name} passed")
    print(f"flow: {len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
