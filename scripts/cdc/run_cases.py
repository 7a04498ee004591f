#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

LIBRARY = [
    "rtl/common/fib_pkg.sv",
    "rtl/fpga/fib_fpga_pkg.sv",
    "rtl/fpga/fib_ecp5_cells.sv",
    "rtl/fpga/fib_ebr_block.sv",
    "rtl/fpga/fib_mem_2r1w.sv",
    "rtl/fpga/fib_synchronizer.sv",
    "rtl/fpga/fib_reset_synchronizer.sv",
    "rtl/fpga/fib_async_fifo.sv",
    "rtl/port/fib_port_snapshot.sv",
    "rtl/fpga/fib_ddr_input.sv",
    "rtl/port/fib_port_delay_control.sv",
]
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "find_crossings.py")
ROUTED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_routed.py")
PERIODS = ["--period", "clk_core=20", "--period", "clk_tx=8", "--period", "clk_rx0=8"]


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode


def read(path):
    with open(path) as handle:
        return handle.read()


SYNTHESIZED = set()


def synthesize(top, folder, build):
    """Netlist and hierarchy of one case source, made once for all its variants."""
    netlist = os.path.join(build, f"{top}.json")
    hierarchy = os.path.join(build, f"{top}.il")
    if top in SYNTHESIZED:
        return netlist, hierarchy, None
    files = " ".join(LIBRARY + [os.path.join(folder, f"{top}.sv")])
    synthesis = ["yosys", "-q", "-p",
                 f"read_slang {files} --top {top}; synth_ecp5 -top {top} -json {netlist}"]
    if run(synthesis, os.path.join(build, f"{top}.synth.log")) != 0:
        return netlist, hierarchy, f"synthesis failed, see {build}/{top}.synth.log"
    elaboration = ["yosys", "-q", "-p",
                   f"read_slang {files} --top {top} --keep-hierarchy; hierarchy -top {top}; write_rtlil {hierarchy}"]
    if run(elaboration, os.path.join(build, f"{top}.hierarchy.log")) != 0:
        return netlist, hierarchy, f"elaboration failed, see {build}/{top}.hierarchy.log"
    SYNTHESIZED.add(top)
    return netlist, hierarchy, None


def case(name, expected, texts, folder, build):
    # a variant (source.variant) checks the same source with its own waiver file
    netlist, hierarchy, problem = synthesize(name.split(".")[0], folder, build)
    if problem:
        return problem
    command = [sys.executable, CHECK, "--netlist", netlist, "--hierarchy", hierarchy, "--async-pin", "reset_n"]
    waivers = os.path.join(folder, f"{name}.waivers")
    if "." in name and not os.path.exists(waivers):
        return f"no waiver file {waivers}"
    if os.path.exists(waivers):
        command += ["--waivers", waivers]
    log = os.path.join(build, f"{name}.log")
    code = run(command, log)
    output = read(log)
    if "crossing inventory failed" in output:
        return output.strip().splitlines()[-1]
    if (code == 0) != (expected == "pass"):
        return f"check {'passed' if code == 0 else 'failed'}, expected to {expected}"
    missing = [text for text in texts if text not in output]
    if missing:
        return f"output lacks: {', '.join(missing)}"
    return None


def routed_case(name, expected, texts, folder, build):
    log = os.path.join(build, f"{name}.log")
    code = run([sys.executable, ROUTED, "--inventory", os.path.join(folder, f"{name}.inventory.json"),
                "--report", os.path.join(folder, f"{name}.report.json")] + PERIODS, log)
    output = read(log)
    if (code == 0) != (expected == "pass"):
        return f"check {'passed' if code == 0 else 'failed'}, expected to {expected}"
    missing = [text for text in texts if text not in output]
    if missing:
        return f"output lacks: {', '.join(missing)}"
    return None


def case_list(path):
    for line in read(path).splitlines():
        if line.strip():
            name, expected, rest = line.split(None, 2)
            yield name, expected, [text.strip() for text in rest.split(",")]


def main():
    parser = argparse.ArgumentParser(description="crossing check on the design and on written good and bad cases")
    parser.add_argument("--cases", required=True, help="case list: name, pass or fail, texts the output must hold")
    parser.add_argument("--routed-cases", help="case list of the routed check, inventory and report per case")
    parser.add_argument("--build", required=True, help="folder for netlists and logs")
    parser.add_argument("--design-log", help="log of the check on the design")
    parser.add_argument("--design-status", help="exit status of the check on the design")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    passed = failed = 0

    if arguments.design_log:
        try:
            status = read(arguments.design_status).strip()
            lines = read(arguments.design_log).strip().splitlines()
        except OSError as error:
            status, lines = "missing", [str(error)]
        if status == "0" and lines and lines[-1].startswith("crossings passed"):
            print(f"pass design: {lines[-1]}")
            passed += 1
        else:
            print(f"FAIL design: {lines[-1] if lines else 'no output'} (exit {status})")
            # each failing group with the reasons printed under it
            shown = []
            current = None
            for line in lines:
                if line.startswith("FAIL") or line.startswith("clocks differ") or "inventory failed" in line:
                    current = [line]
                    shown.append(current)
                elif current is not None and line.startswith("       "):
                    current.append(line)
                else:
                    current = None
            for group in shown[:12]:
                for line in group:
                    print(f"  {line}")
            if len(shown) > 12:
                print(f"  {len(shown) - 12} more in {arguments.design_log}")
            failed += 1

    lists = [(arguments.cases, case)]
    if arguments.routed_cases:
        lists.append((arguments.routed_cases, routed_case))
    for path, runner in lists:
        folder = os.path.dirname(path)
        for name, expected, texts in case_list(path):
            try:
                problem = runner(name, expected, texts, folder, arguments.build)
            except (OSError, subprocess.TimeoutExpired) as error:
                problem = str(error)
            if problem is None:
                print(f"pass {name} ({'passes' if expected == 'pass' else 'fails'} as it should)")
                passed += 1
            else:
                print(f"FAIL {name}: {problem}")
                failed += 1

    print(f"cdc: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
