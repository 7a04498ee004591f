#!/usr/bin/env python3
"""Writes a small design with nine clocks, each reaching a block RAM, to show how nextpnr gives out global networks.

Clock cN drives 8 * (N + 1) flip-flops, so c8 is the largest, as clk_core is
in the design. With --noglobal, c0, the smallest, carries the noglobal
attribute, as usb_clkout does in rtl/top/fib_top.sv. Writes <name>.sv and
<name>.lpf into the given folder.
"""
import argparse
import os

CLOCKS = 9


def design(noglobal):
    ports, body = [], []
    for index in range(CLOCKS):
        attribute = "(* noglobal *) " if noglobal and index == 0 else ""
        ports.append(f"{attribute}input logic c{index}")
        width = 8 * (index + 1)
        body.append(f"  logic [{width - 1}:0] r{index};\n"
                    f"  logic [15:0] m{index} [0:1023];\n"
                    f"  logic [15:0] q{index};\n"
                    f"  always_ff @(posedge c{index}) begin\n"
                    f"    r{index} <= {{r{index}[{width - 2}:0], d[0]}};\n"
                    f"    m{index}[a] <= {{16{{r{index}[0]}}}};\n"
                    f"    q{index} <= m{index}[a];\n"
                    f"  end\n"
                    f"  assign o[{index}] = ^r{index} ^ ^q{index};\n")
    return ("// written by tests/cases/pnr/globals/nine_clocks.py\n"
            f"module nine_clocks ({', '.join(ports)}, input logic [9:0] a, input logic [1:0] d,\n"
            f"                    output logic [{CLOCKS - 1}:0] o);\n" + "".join(body) + "endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--noglobal", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, arguments.name + ".sv"), "w") as handle:
        handle.write(design(arguments.noglobal))
    with open(os.path.join(arguments.folder, arguments.name + ".lpf"), "w") as handle:
        handle.write("".join(f'FREQUENCY PORT "c{index}" 50 MHZ;\n' for index in range(CLOCKS)))


if __name__ == "__main__":
    main()
