#!/usr/bin/env python3
"""Check that every SDRAM pin register sits in its I/O cell after packing.

The pin timing budget assumes that the command, address, mask and data
outputs and the data inputs are registered in the IOLOGIC next to the pad,
and that the clock leaves through an ODDR. Reads a netlist written by
nextpnr-ecp5 --pack-only --write and prints one line per pin group.
"""

import json
import sys

OUTPUTS = {"sdram_cke": 1, "sdram_cs_n": 1, "sdram_ras_n": 1, "sdram_cas_n": 1, "sdram_we_n": 1,
           "sdram_ba": 2, "sdram_addr": 13, "sdram_dqm": 4}


def main():
    if len(sys.argv) != 2:
        print("usage: check_iologic.py PACKED_JSON")
        return 2
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read {sys.argv[1]}: {error}")
        return 1

    module = next(iter(netlist["modules"].values()))
    modes = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            pin = name.split("$")[0]
            modes[pin] = cell.get("parameters", {})

    failed = 0
    passed = 0

    def report(condition, text):
        nonlocal failed, passed
        if condition:
            passed += 1
            print(f"pass  {text}")
        else:
            failed += 1
            print(f"FAIL  {text}")

    for group, width in OUTPUTS.items():
        pins = [group] if width == 1 else [f"{group}[{bit}]" for bit in range(width)]
        registered = [pin for pin in pins if modes.get(pin, {}).get("OUTREG.OUTREGMODE") == "FF"]
        report(len(registered) == width, f"{group}: {len(registered)} of {width} outputs registered in the I/O cell")

    data = [f"sdram_dq[{bit}]" for bit in range(32)]
    both = [pin for pin in data
            if modes.get(pin, {}).get("MODE") == "IREG_OREG" and modes.get(pin, {}).get("OUTREG.OUTREGMODE") == "FF"]
    report(len(both) == 32, f"sdram_dq: {len(both)} of 32 pins with input and output registers in the I/O cell")

    clock = modes.get("sdram_clk", {}).get("MODE", "")
    report("ODDRX1" in clock, f"sdram_clk: I/O cell mode {clock or 'none'}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
