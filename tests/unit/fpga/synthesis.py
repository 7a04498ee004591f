#!/usr/bin/env python3
import concurrent.futures
import json
import os
import subprocess
import sys

CELLS = "rtl/fpga/fib_ecp5_cells.sv"
PACKAGE = "rtl/fpga/fib_fpga_pkg.sv"

# module, parameters, expected cells by type
MEMORIES = [
    ("fib_mem_2r1w", {"DEPTH": 512, "WIDTH": 72}, {"DP16KD": 2}),
    ("fib_mem_2r1w", {"DEPTH": 1024, "WIDTH": 72}, {"DP16KD": 4}),
    ("fib_mem_2r1w", {"DEPTH": 4096, "WIDTH": 18}, {"DP16KD": 4}),
    ("fib_mem_2r1w", {"DEPTH": 512, "WIDTH": 144}, {"DP16KD": 4}),
    ("fib_mem_2r1w", {"DEPTH": 512, "WIDTH": 108}, {"DP16KD": 3}),
    ("fib_mem_2r1w", {"DEPTH": 2048, "WIDTH": 36}, {"DP16KD": 4}),
    ("fib_mem_1r1w", {"DEPTH": 4096, "WIDTH": 2}, {"DP16KD": 1}),
    ("fib_async_fifo", {"DEPTH": 512, "WIDTH": 72, "BLOCK_RAM": 1}, {"DP16KD": 2}),
    ("fib_async_fifo", {"DEPTH": 16, "WIDTH": 40, "BLOCK_RAM": 0}, {"DP16KD": 0, "TRELLIS_DPR16X4": 10}),
    ("fib_global_buffer", {}, {"DCCA": 1, "LUT4": 0}),
]

SOURCES = {
    "fib_mem_2r1w": ["rtl/fpga/fib_ebr_block.sv", "rtl/fpga/fib_mem_2r1w.sv"],
    "fib_mem_1r1w": ["rtl/fpga/fib_ebr_block.sv", "rtl/fpga/fib_mem_1r1w.sv"],
    "fib_async_fifo": ["rtl/fpga/fib_synchronizer.sv", "rtl/fpga/fib_async_fifo.sv"],
    "fib_global_buffer": ["rtl/fpga/fib_global_buffer.sv"],
}

IO_SOURCES = ["rtl/fpga/fib_ddr_input.sv", "rtl/fpga/fib_ddr_output.sv", "rtl/fpga/fib_io_in.sv",
              "rtl/fpga/fib_io_out.sv", "rtl/fpga/fib_io_inout.sv", "tests/unit/fpga/io_pack.sv"]


def synthesize(build, name, module, parameters):
    netlist = os.path.join(build, f"{name}.json")
    overrides = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    sources = " ".join([CELLS, PACKAGE] + SOURCES.get(module, []))
    script = f"read_slang {sources} --top {module} {overrides}; synth_ecp5 -top {module} -json {netlist}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, f"{name}.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return None
    return netlist


def cell_counts(netlist, module=None):
    design = json.load(open(netlist))
    counts = {}
    for name, body in design["modules"].items():
        if body.get("attributes", {}).get("top") or name == module:
            for cell in body["cells"].values():
                counts[cell["type"]] = counts.get(cell["type"], 0) + 1
    return counts


def memory_check(build, module, parameters, expected):
    name = "_".join([module.replace('fib_', '')] + [f"{value}" for value in parameters.values()])
    netlist = synthesize(build, name, module, parameters)
    if netlist is None:
        return f"check blocks_{name} failed (synthesis failed)"
    counts = cell_counts(netlist)
    wrong = {kind: counts.get(kind, 0) for kind, number in expected.items() if counts.get(kind, 0) != number}
    found = ", ".join(f"{kind} {counts.get(kind, 0)}" for kind in expected)
    if wrong:
        return f"check blocks_{name} failed ({found}, expected {expected})"
    return f"check blocks_{name} passed ({found})"


def io_check(build):
    netlist = os.path.join(build, "io_pack.json")
    packed = os.path.join(build, "io_pack_packed.json")
    script = f"read_slang {' '.join([CELLS] + IO_SOURCES)} --top io_pack; synth_ecp5 -top io_pack -json {netlist}"
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(build, "io_pack.log"), "-p", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return "check io_pack failed (synthesis failed)"
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--json", netlist,
                             "--lpf", "tests/cases/fpga/io_pack.lpf", "--pack-only", "--write", packed,
                             "-l", os.path.join(build, "io_pack.nextpnr.log")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return "check io_pack failed (nextpnr could not pack, see io_pack.nextpnr.log)"
    design = json.load(open(packed))
    cells = next(iter(design["modules"].values()))["cells"]
    modes = {}
    for cell in cells.values():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            mode = cell["parameters"].get("MODE", "")
            modes[mode] = modes.get(mode, 0) + 1
    # 5 ddr inputs and 5 ddr outputs, 12 single rate pads
    expected = {"IDDRX1_ODDRX1": 10, "IREG_OREG": 12}
    if modes != expected:
        return f"check io_pack failed (iologic modes {modes}, expected {expected})"
    return f"check io_pack passed (iologic modes {modes})"


def main():
    build = sys.argv[1]
    os.makedirs(build, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        jobs = [pool.submit(memory_check, build, module, parameters, expected)
                for module, parameters, expected in MEMORIES]
        jobs.append(pool.submit(io_check, build))
        lines = [job.result() for job in jobs]
    for line in lines:
        print(line)
    return 1 if any(" failed " in line for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
