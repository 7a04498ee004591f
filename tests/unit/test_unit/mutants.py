#!/usr/bin/env python3
import os
import shutil
import subprocess
import sys

LIBRARY = ["rtl/common/fib_pkg.sv", "rtl/fpga/fib_fpga_pkg.sv", "rtl/fpga/fib_ebr_block.sv"]
UNIT = ["rtl/test/fib_key_generator.sv", "rtl/test/fib_latency_monitor.sv", "rtl/test/fib_hit_pair.sv",
        "rtl/test/fib_hit_counters.sv"]

# name: (file, text, replacement, testbench)
MUTANTS = {
    "hits_no_bypass": ("rtl/test/fib_hit_pair.sv",
                       "    if (newer_match) base = write_value;\n"
                       "    else if (older_match) base = previous_value;\n",
                       "    if (1'b0) base = write_value;\n", "hit_counters_test"),
    "hits_one_deep_bypass": ("rtl/test/fib_hit_pair.sv",
                             "    else if (older_match) base = previous_value;\n",
                             "", "hit_counters_test"),
    "hits_pair_merge_lost": ("rtl/test/fib_hit_counters.sv",
                             "amount_a[pair] <= 2'd2;", "amount_a[pair] <= 2'd1;", "hit_counters_test"),
    "generator_shift": ("rtl/test/fib_key_generator.sv",
                        "next = next ^ (next >> 7);", "next = next ^ (next >> 9);", "key_generator_test"),
    "generator_sequence": ("rtl/test/fib_key_generator.sv",
                           "sequence_number[pipe] <= sequence_number[pipe] + 1'b1;",
                           "sequence_number[pipe] <= sequence_number[pipe] + 2'd2;", "key_generator_test"),
    "latency_count_lost": ("rtl/test/fib_latency_monitor.sv",
                           "error_count <= error_count + 32'(wrong_now);",
                           "error_count <= error_count + 32'(wrong_now != 0);", "latency_monitor_test"),
}


def main():
    build = sys.argv[1]
    failed = 0
    for name, (path, old, new, bench) in MUTANTS.items():
        folder = os.path.join(build, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(os.path.join(folder, "src"))
        copies = []
        applied = False
        for source in UNIT:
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
        benches = ["tests/unit/test_unit/bus_driver.sv", f"tests/unit/test_unit/{bench}.sv"]
        result = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "0", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--top-module", bench, "-Mdir", os.path.join(folder, "obj")] + LIBRARY + copies + benches,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            failed += 1
            print(f"check mutant_{name} failed (does not build)")
            continue
        run = subprocess.run([os.path.join(folder, "obj", f"V{bench}"), "+latency_fault_ok"], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=300)
        caught = [line.split()[1] for line in run.stdout.splitlines()
                  if line.startswith("check ") and " failed" in line]
        if caught or run.returncode != 0:
            print(f"check mutant_{name} passed (caught by {', '.join(caught) or 'a stop'})")
        else:
            failed += 1
            print(f"check mutant_{name} failed (not caught)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
