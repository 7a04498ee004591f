#!/usr/bin/env python3
"""Check from a nextpnr log that every clock runs on a global network.

nextpnr gives each DCCA net a global network in its own order, and a net that
reaches block RAM or logic pins only one of the first eight. A clock left
without one is routed through general routing as an ordinary net, which for
clk_core (about 44,000 clock pins) fills the device's routing and for the USB
clock breaks hold. The USB clock has its own DCCA in the netlist, so that it
takes a global after the eight clocks that reach block RAM (rtl/top/fib_top.sv).

Prints one line for each clock and closes with "globals: pass" or
"globals: FAIL ..."; exit status 0, 1 on a clock off the network, 2 when the
log lacks the global routing section or a line of it cannot be read.
"""
import argparse
import re
import sys

# clock name in the documents, net name that nextpnr gives its global
REQUIRED = (
    ("clk_core", "$glbnet$clk_core"),
    ("clk_core2x", "$glbnet$clk_core2x"),
    ("clk_tx", "$glbnet$clk_tx"),
    ("clk_rx0", "$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN"),
    ("clk_rx1", "$glbnet$rgmii_rxc[1]$TRELLIS_IO_IN"),
    ("clk_rx2", "$glbnet$rgmii_rxc[2]$TRELLIS_IO_IN"),
    ("clk_rx3", "$glbnet$rgmii_rxc[3]$TRELLIS_IO_IN"),
    ("clk_sdram", "$glbnet$clk_sdram"),
    ("clk_usb", "usb_clock"),
)

ROUTED = re.compile(r"^Info:\s+routing clock net (\S+) using global (\d+)$")
PROMOTED = re.compile(r"^Info:\s+promoting clock net (\S+) to global network$")


def read_globals(text):
    """Nets routed on a global network and nets promoted, from the last run in the log."""
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == "Info: Routing globals..."]
    if not starts:
        return None, None, "no 'Info: Routing globals...' section"
    routed = {}
    for line in lines[starts[-1] + 1:]:
        if not line.startswith("Info:     "):
            break
        match = ROUTED.match(line)
        if not match:
            return None, None, f"unread line in the global routing section: {line.strip()}"
        routed[match.group(1)] = int(match.group(2))
    promoted = [match.group(1) for match in map(PROMOTED.match, lines) if match]
    return routed, promoted, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="nextpnr log of a routed run")
    arguments = parser.parse_args()
    try:
        with open(arguments.log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"globals: FAIL cannot read {arguments.log}: {error.strerror}")
        return 2

    routed, promoted, problem = read_globals(text)
    if problem:
        print(f"globals: FAIL {problem}")
        return 2

    off = []
    for name, net in REQUIRED:
        if net in routed:
            print(f"{name}: global {routed[net]}")
        else:
            print(f"{name}: general routing")
            off.append(name)
    # nets with a DCCA that did not get a network: routed as ordinary nets
    required = {net for _, net in REQUIRED}
    for net in promoted:
        glbnet = "$glbnet$" + net
        if net in routed or glbnet in routed or glbnet in required:
            continue
        print(f"note: {net} has a DCCA but no global network; it is routed as an ordinary net")
    if off:
        print("globals: FAIL off the global network: " + ", ".join(off))
        return 1
    print(f"globals: pass, {len(REQUIRED)} clocks on global networks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
