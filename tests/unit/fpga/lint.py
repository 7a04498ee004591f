#!/usr/bin/env python3
import re
import subprocess
import sys


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        print("check lint failed (usage: lint.py WAIVERS -- SOURCES)")
        return 1
    split = arguments.index("--")
    waivers, sources = arguments[:split], arguments[split + 1:]
    modules = []
    for source in sources:
        with open(source) as handle:
            modules += re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE)
    if not modules:
        print("check lint failed (no modules found)")
        return 1
    failed = 0
    for module in modules:
        result = subprocess.run(["verilator", "--lint-only", "-Wall", "--timescale", "1ns/1ps", "--top-module", module]
                                + waivers + sources, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        warnings = [line for line in result.stdout.splitlines() if line.startswith("%")]
        if result.returncode == 0 and not warnings:
            print(f"check lint_{module} passed")
        else:
            failed += 1
            print(f"check lint_{module} failed")
            for line in warnings[:10]:
                print(f"  {line}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
