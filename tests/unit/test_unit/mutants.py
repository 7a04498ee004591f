#!/usr/bin/env python3
import concurrent.futures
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
    "hits_bus_held": ("rtl/test/fib_hit_counters.sv",
                      "assign bus_ready = rst_n;", "assign bus_ready = rst_n && !(bus_write && read_active);",
                      "hit_counters_test"),
    "hits_tag_ignored": ("rtl/test/fib_hit_counters.sv",
                         "!read_stale[pair] && done_tag_seen[pair] == read_tag;", "!read_stale[pair];",
                         "hit_counters_test"),
    "hits_tag_two_bits": ("rtl/test/fib_hit_counters.sv",
                          "done_tag_seen[pair] == read_tag;\n"
                          "    assign reissue[pair] = read_active && clear_quiet && idle[pair] &&\n"
                          "                           (read_stale[pair] || done_tag_seen[pair] != read_tag);\n",
                          "done_tag_seen[pair][1:0] == read_tag[1:0];\n"
                          "    assign reissue[pair] = read_active && clear_quiet && idle[pair] &&\n"
                          "                           (read_stale[pair] || done_tag_seen[pair][1:0] != read_tag[1:0]);\n",
                          "hit_counters_test"),
    "hits_answer_kept_over_clear": ("rtl/test/fib_hit_counters.sv",
                                    "if (clear_write) read_stale <= '1;", "if (1'b0) read_stale <= '1;",
                                    "hit_counters_test"),
    "hits_second_clear_lost": ("rtl/test/fib_hit_counters.sv",
                               "clear_again <= 1'b1;", "clear_again <= 1'b0;", "hit_counters_test"),
    "generator_shift": ("rtl/test/fib_key_generator.sv",
                        "next = next ^ (next >> 7);", "next = next ^ (next >> 9);", "key_generator_test"),
    "generator_sequence": ("rtl/test/fib_key_generator.sv",
                           "sequence_number[pipe] <= sequence_number[pipe] + 1'b1;",
                           "sequence_number[pipe] <= sequence_number[pipe] + 2'd2;", "key_generator_test"),
    "latency_count_lost": ("rtl/test/fib_latency_monitor.sv",
                           "error_count <= error_count + 32'(wrong_now);",
                           "error_count <= error_count + 32'(wrong_now != 0);", "latency_monitor_test"),
}


def mutant(build, name, path, old, new, bench):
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
        return f"check mutant_{name} failed (the mutation no longer applies to {path})"
    benches = ["tests/unit/test_unit/bus_driver.sv", f"tests/unit/test_unit/{bench}.sv"]
    result = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
         "--top-module", bench, "-Mdir", os.path.join(folder, "obj")] + LIBRARY + copies + benches,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        return f"check mutant_{name} failed (does not build)"
    run = subprocess.run([os.path.join(folder, "obj", f"V{bench}"), "+latency_fault_ok"], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True, timeout=300)
    caught = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("check ") and " failed" in line]
    if caught or run.returncode != 0:
        return f"check mutant_{name} passed (caught by {', '.join(caught) or 'a stop'})"
    return f"check mutant_{name} failed (not caught)"


# three mutants are built at a time, each compiler on two jobs
def main():
    build = sys.argv[1]
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        lines = list(pool.map(lambda item: mutant(build, item[0], *item[1]), MUTANTS.items()))
    for line in lines:
        print(line)
    return 1 if any(" failed" in line for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
