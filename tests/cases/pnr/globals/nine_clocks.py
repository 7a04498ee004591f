#!/usr/bin/env python3
"""Writes a small design with nine clocks, and checks where nextpnr puts their global networks.

Clock cN drives 8 * (N + 1) flip-flops, so c8 is the largest, as clk_core is
in the design. In the plain variant every clock reaches a block RAM. In the
buffered and unbuffered variants c0, the smallest, reaches flip-flops and a
distributed RAM only, as the USB clock does, and in the buffered variant it
passes through fib_global_buffer (net c0_buffered), as usb_clkout does in
rtl/top/fib_top.sv. "write" puts <variant>.sv and <variant>.lpf into the given
folder. "check" reads nextpnr's log and exits 1 unless the global of every clock
is the expected one.
"""
import argparse
import os
import re
import sys

CLOCKS = 9

# global of each clock net, None for general routing
EXPECTED = {
    "plain": {**{f"c{index}": index for index in range(8)}, "c8": None},
    "buffered": {**{f"c{index}": index - 1 for index in range(1, 9)}, "c0_buffered": 8},
    "unbuffered": {**{f"c{index}": index for index in range(8)}, "c8": None},
}

ROUTED = re.compile(r"^Info:\s+routing clock net (?:\$glbnet\$)?(\S+?)(?:\$TRELLIS_IO_IN)? using global (\d+)$")


def block_ram_clock(index, clock):
    width = 8 * (index + 1)
    return (f"  logic [{width - 1}:0] r{index};\n"
            f"  logic [15:0] m{index} [0:1023];\n"
            f"  logic [15:0] q{index};\n"
            f"  always_ff @(posedge {clock}) begin\n"
            f"    r{index} <= {{r{index}[{width - 2}:0], d[0]}};\n"
            f"    m{index}[a] <= {{16{{r{index}[0]}}}};\n"
            f"    q{index} <= m{index}[a];\n"
            f"  end\n"
            f"  assign o[{index}] = ^r{index} ^ ^q{index};\n")


def fabric_clock(index, clock):
    width = 8 * (index + 1)
    return (f"  logic [{width - 1}:0] r{index};\n"
            f"  logic [3:0] m{index} [0:15];\n"
            f"  always_ff @(posedge {clock}) begin\n"
            f"    r{index} <= {{r{index}[{width - 2}:0], d[0]}};\n"
            f"    m{index}[a[3:0]] <= {{4{{r{index}[0]}}}};\n"
            f"  end\n"
            f"  assign o[{index}] = ^r{index} ^ ^m{index}[a[7:4]];\n")


def design(variant):
    ports = ", ".join(f"input logic c{index}" for index in range(CLOCKS))
    body = []
    for index in range(CLOCKS):
        if index > 0 or variant == "plain":
            body.append(block_ram_clock(index, f"c{index}"))
        elif variant == "unbuffered":
            body.append(fabric_clock(index, f"c{index}"))
        else:
            body.append(f"  logic c{index}_buffered;\n"
                        f"  fib_global_buffer c{index}_buffer (.in(c{index}), .out(c{index}_buffered));\n"
                        + fabric_clock(index, f"c{index}_buffered"))
    return ("// written by tests/cases/pnr/globals/nine_clocks.py\n"
            f"module nine_clocks ({ports}, input logic [9:0] a, input logic [1:0] d,\n"
            f"                    output logic [{CLOCKS - 1}:0] o);\n" + "".join(body) + "endmodule\n")


def write(arguments):
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, arguments.variant + ".sv"), "w") as handle:
        handle.write(design(arguments.variant))
    with open(os.path.join(arguments.folder, arguments.variant + ".lpf"), "w") as handle:
        handle.write("".join(f'FREQUENCY PORT "c{index}" 50 MHZ;\n' for index in range(CLOCKS)))
    return 0


def listing(globals_of):
    ordered = sorted(globals_of.items(), key=lambda item: (item[1] is None, item[1] or 0, item[0]))
    return " ".join(f"{net}:{'none' if number is None else number}" for net, number in ordered)


def check(arguments):
    name = f"nine_clocks_{arguments.variant}"
    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL {name}: cannot read {arguments.log}: {error.strerror}")
        return 1
    routed = {match.group(1): int(match.group(2)) for match in map(ROUTED.match, lines) if match}
    expected = EXPECTED[arguments.variant]
    seen = {**{net: None for net in expected}, **routed}
    if routed == {net: number for net, number in expected.items() if number is not None}:
        print(f"pass {name}: {listing(seen)}")
        return 0
    print(f"FAIL {name}: {listing(seen)}, expected {listing(expected)}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--folder", required=True)
    writer.add_argument("--variant", required=True, choices=sorted(EXPECTED))
    checker = commands.add_parser("check")
    checker.add_argument("--variant", required=True, choices=sorted(EXPECTED))
    checker.add_argument("log", help="nextpnr log of the variant")
    arguments = parser.parse_args()
    return write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
