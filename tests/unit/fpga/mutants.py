#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl/fpga/fib_fpga_pkg.sv", "rtl/fpga/fib_ebr_block.sv", "rtl/fpga/fib_mem_2r1w.sv",
           "rtl/fpga/fib_mem_1r1w.sv", "rtl/asic/lib/fib_sram_2r1w_model.sv", "rtl/asic/lib/fib_sram_1r1w_model.sv"]
BENCH = ["tests/unit/fpga/mem_check.sv", "tests/unit/fpga/mem_test.sv"]

MUTANTS = {
    "write_in_second_half": ("rtl/fpga/fib_mem_2r1w.sv",
                             "slice_armed <= sample_enable & slice_hit & ~second_half;",
                             "slice_armed <= sample_enable & slice_hit & second_half;"),
    "write_before_port_b": ("rtl/fpga/fib_mem_2r1w.sv",
                            "slice_write <= slice_armed;",
                            "slice_write <= sample_enable & slice_hit & ~second_half;"),
    "ports_swapped": ("rtl/fpga/fib_mem_2r1w.sv",
                      "second_half ? held_address_b : read_address_a;",
                      "second_half ? read_address_a : held_address_b;"),
    "half_select_inverted": ("rtl/fpga/fib_mem_2r1w.sv",
                             "second_half <= toggle_late ^ toggle_early;",
                             "second_half <= ~(toggle_late ^ toggle_early);"),
    "single_write_stage": ("rtl/fpga/fib_mem_1r1w.sv",
                           "assign slice_write = apply_enable;",
                           "assign slice_write = sample_enable;"),
    "model_returns_new_word": ("rtl/asic/lib/fib_sram_2r1w_model.sv",
                               "if (rd_en_a) word_a <= storage[rd_addr_a];",
                               "if (rd_en_a) word_a <= (wr_en && wr_addr == rd_addr_a) ? wr_data : storage[rd_addr_a];"),
}


def main():
    build = sys.argv[1]
    failed = 0
    for name, (path, old, new) in MUTANTS.items():
        folder = os.path.join(build, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "src"))
        copies = []
        applied = False
        for source in SOURCES:
            target = os.path.join(folder, "src", os.path.basename(source))
            text = open(source).read()
            if source == path and old in text:
                text = text.replace(old, new)
                applied = True
            open(target, "w").write(text)
            copies.append(target)
        if not applied:
            failed += 1
            print(f"check mutant_{name} failed (the mutation no longer applies to {path})")
            continue
        compile_result = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "0", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", "mem_test", "-Mdir", os.path.join(folder, "obj")] + copies + BENCH,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if compile_result.returncode != 0:
            failed += 1
            print(f"check mutant_{name} failed (does not build)")
            continue
        run = subprocess.run([os.path.join(folder, "obj", "Vmem_test")], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=300)
        caught = [line.split()[1] for line in run.stdout.splitlines()
                  if line.startswith("check ") and " failed" in line]
        if caught or run.returncode != 0:
            print(f"check mutant_{name} passed (caught by {', '.join(caught) or 'a simulation stop'})")
        else:
            failed += 1
            print(f"check mutant_{name} failed (not caught)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
