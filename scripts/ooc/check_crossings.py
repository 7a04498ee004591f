#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from fractions import Fraction

CELLS_DEFAULT = "/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json"
PDP_READ_PINS = {"OCEB", "CEB", "RSTB"} | {f"ADB{i}" for i in range(5, 14)}
FF_PINS = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}


class CheckError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def clock_name(net):
    return net[len("$glbnet$"):] if net.startswith("$glbnet$") else net


def parse_event(text):
    parts = text.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        return None
    return parts[0], clock_name(parts[1])


def windows(launch, capture, periods, mid_launch=False, mid_capture=False):
    """Setup window and hold reference in ns for one pair of clock edges.

    A mid launch or capture uses only the edges of the faster clock in the
    second half of each cycle of the slower one, as for a register loaded
    while the half select is high or low."""
    launch_period = round(periods[launch[1]] * 1000)
    capture_period = round(periods[capture[1]] * 1000)
    slow = max(round(period * 1000) for period in periods.values())
    launch_offset = 0 if launch[0] == "posedge" else launch_period // 2
    capture_offset = 0 if capture[0] == "posedge" else capture_period // 2
    span = math.lcm(launch_period, capture_period, slow)
    captures = [capture_offset + k * capture_period for k in range(-(slow // capture_period) - 1,
                                                                  span // capture_period + slow // capture_period + 2)]
    if mid_capture:
        captures = [edge for edge in captures if edge % slow >= slow // 2]
    launches = range(launch_offset, span + launch_offset, launch_period)
    if mid_launch:
        launches = [time for time in launches if time % slow >= slow // 2]
    setup = None
    hold = None
    for time in launches:
        later = min(edge for edge in captures if edge > time) - time
        earlier = max(edge for edge in captures if edge <= time) - time
        setup = later if setup is None else min(setup, later)
        hold = earlier if hold is None else max(hold, earlier)
    return setup / 1000.0, hold / 1000.0


class Timing:
    def __init__(self, cells):
        self.tables = {}
        for key, entries in cells.items():
            table = {}
            for entry in entries:
                if entry.get("type") != "SetupHold" or not isinstance(entry.get("pin"), str):
                    continue
                pin = entry["pin"]
                setup, hold = max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
                old = table.get(pin, (setup, hold))
                table[pin] = (max(old[0], setup), max(old[1], hold))
            self.tables[key] = table

    def setup_hold(self, cell, port):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "TRELLIS_FF":
            table = self.tables.get("SLOGICB", {})
            pin = FF_PINS.get(port)
        elif kind == "DP16KD":
            key = "DP16KD:REGMODE_A={},REGMODE_B={}".format(parameters.get("REGMODE_A", "NOREG"),
                                                             parameters.get("REGMODE_B", "NOREG"))
            table = self.tables.get(key, {})
            pin = port
        else:
            raise CheckError(f"no setup and hold figures for a {kind} input ({port})")
        if pin not in table:
            raise CheckError(f"no setup and hold figures for {kind} pin {port}")
        return table[pin]


def parameter(cell, name, default):
    value = str(cell.get("parameters", {}).get(name, default))
    return int(value, 2) if len(value) == 32 and set(value) <= {"0", "1"} else int(value)


def capture_clock_pin(cell, port):
    if cell["type"] == "TRELLIS_FF":
        return "CLK"
    if cell["type"] == "DP16KD":
        if parameter(cell, "DATA_WIDTH_A", 18) == 36:
            return "CLKB" if port in PDP_READ_PINS else "CLKA"
        return "CLKA" if port.rstrip("0123456789").endswith("A") else "CLKB"
    raise CheckError(f"no clock pin known for a {cell['type']} input")


def find_top(netlist):
    modules = netlist.get("modules", {})
    for name, module in modules.items():
        if module.get("attributes", {}).get("top"):
            return module
    routed = [module for module in modules.values() if module.get("cells")]
    if len(routed) == 1:
        return routed[0]
    raise CheckError("netlist has no single top module")


class Netlist:
    """Drivers of every net bit, to walk back from a gate to the registers behind it."""

    SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL", "SIOLOGIC", "IOLOGIC"}

    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.bit_name = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = name
        for name, net in module.get("netnames", {}).items():
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.bit_name:
                    self.bit_name[bit] = name

    def clock_of(self, name):
        cell = self.cells[name]
        for port in ("CLK", "CLKA", "CLKB"):
            bits = cell.get("connections", {}).get(port)
            if bits:
                return clock_name(self.bit_name.get(bits[0], ""))
        return None

    def launching(self, name, clock):
        """Registers on clock that drive cell name through combinational cells only."""
        found = set()
        stack = [name]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in self.cells:
                continue
            seen.add(current)
            cell = self.cells[current]
            if cell["type"] in self.SEQUENTIAL:
                if self.clock_of(current) == clock:
                    found.add(current)
                continue
            for port, bits in cell.get("connections", {}).items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        if bit in self.driver:
                            stack.append(self.driver[bit])
        return found


# nextpnr relates two clocks only when one driver feeds both, so it lists the
# paths between two pll outputs as cross-domain maximum delays and never
# compares them with a period. This check takes its arrival times per endpoint,
# adds the routed clock insertion delays and the setup and hold times of the
# trellis database, and compares them with the next capture edge (setup) and
# the capture edge at or before the launch (hold).
def main():
    parser = argparse.ArgumentParser(description="check the routed paths between two phase-aligned clocks")
    parser.add_argument("--report", required=True, help="nextpnr --report file with detailed net timings")
    parser.add_argument("--netlist", required=True, help="nextpnr --write file of the same run")
    parser.add_argument("--clocks", required=True, help="clock insertion delays from clock_sinks.py")
    parser.add_argument("--cells", default=CELLS_DEFAULT, help="Trellis cell timing database")
    parser.add_argument("--clock", action="append", required=True, metavar="NAME=PERIOD",
                        help="clock net and period in ns, given twice")
    parser.add_argument("--scale", type=Fraction, default=Fraction(1), help="period scale, 3/4 for the target")
    parser.add_argument("--uncertainty", type=float, default=0.0,
                        help="assumed skew and phase error between the clocks, ns, taken off both margins")
    parser.add_argument("--mid-capture", default=None, metavar="REGEX",
                        help="endpoints (cell.port) that take data only in the second half of the slower "
                             "clock's cycle")
    parser.add_argument("--mid-launch", default=None, metavar="REGEX",
                        help="registers (cell) that change only in the second half of the slower clock's cycle; a path "
                             "counts when every register of its launch clock behind the endpoint matches")
    parser.add_argument("--min-paths", type=int, default=1, help="fewest crossing endpoints expected")
    parser.add_argument("--worst", type=int, default=3, help="endpoints listed per class")
    arguments = parser.parse_args()

    try:
        periods = {}
        for item in arguments.clock:
            name, _, period = item.partition("=")
            if not name or not period:
                raise CheckError(f"bad --clock {item}")
            periods[name] = Fraction(period) * arguments.scale
        if len(periods) != 2:
            raise CheckError("give exactly two clocks")

        report = load_json(arguments.report, "report")
        if "detailed_net_timings" not in report:
            raise CheckError("report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        netlist = Netlist(find_top(load_json(arguments.netlist, "netlist")))
        cells = netlist.cells
        sinks = {clock_name(net): delays for net, delays in load_json(arguments.clocks, "clock delays").items()}
        for name in periods:
            if name not in sinks:
                raise CheckError(f"no clock insertion delays for {name}")
        timing = Timing(load_json(arguments.cells, "cell timing database"))

        classes = {}
        for net in report["detailed_net_timings"]:
            launch = parse_event(net.get("event", ""))
            if launch is None or launch[1] not in periods:
                continue
            for endpoint in net["endpoints"]:
                capture = parse_event(endpoint.get("event", ""))
                if capture is None or capture[1] not in periods or capture[1] == launch[1]:
                    continue
                cell = cells.get(endpoint["cell"])
                if cell is None:
                    raise CheckError(f"endpoint {endpoint['cell']} is not in the netlist")
                setup_time, hold_time = timing.setup_hold(cell, endpoint["port"])
                pin = f"{endpoint['cell']}/{capture_clock_pin(cell, endpoint['port'])}"
                if pin not in sinks[capture[1]]:
                    raise CheckError(f"no clock insertion delay for {pin}")
                capture_delay = sinks[capture[1]][pin]
                driver_pin = None
                driver = cells.get(net.get("driver", ""))
                if driver is not None and net.get("port") in ("Q", "Q0", "Q1"):
                    driver_pin = f"{net['driver']}/CLK"
                launch_delays = sinks[launch[1]]
                if driver_pin in launch_delays:
                    launch_low = launch_high = launch_delays[driver_pin]
                else:
                    launch_low, launch_high = min(launch_delays.values()), max(launch_delays.values())
                arrival_low, arrival_high = endpoint["delay"]
                mid_capture = bool(arguments.mid_capture) and \
                    re.search(arguments.mid_capture, f"{endpoint['cell']}.{endpoint['port']}") is not None
                mid_launch = False
                if arguments.mid_launch:
                    registers = netlist.launching(net.get("driver", ""), launch[1])
                    mid_launch = bool(registers) and all(re.search(arguments.mid_launch, register)
                                                         for register in registers)
                setup_window, hold_reference = windows(launch, capture, periods, mid_launch, mid_capture)
                setup_slack = setup_window - (arrival_high + launch_high - capture_delay + setup_time
                                              + arguments.uncertainty)
                hold_slack = (arrival_low + launch_low - capture_delay - arguments.uncertainty) - hold_time \
                    - hold_reference
                key = (f"{launch[0]} {launch[1]}" + (" (mid)" if mid_launch else ""),
                       f"{capture[0]} {capture[1]}" + (" (mid)" if mid_capture else ""))
                entry = classes.setdefault(key, {"window": setup_window, "reference": hold_reference,
                                                 "setup": [], "hold": []})
                name = f"{net['net']} -> {endpoint['cell']}.{endpoint['port']}"
                entry["setup"].append((setup_slack, arrival_high, name))
                entry["hold"].append((hold_slack, arrival_low, name))
    except CheckError as error:
        print(f"crossing check failed: {error}")
        return 1

    total = sum(len(entry["setup"]) for entry in classes.values())
    setup_failures = sum(1 for entry in classes.values() for item in entry["setup"] if item[0] < 0)
    hold_failures = sum(1 for entry in classes.values() for item in entry["hold"] if item[0] < 0)
    print(f"scale {arguments.scale}, uncertainty {arguments.uncertainty:.2f} ns, "
          + ", ".join(f"{name} {float(period):.3f} ns" for name, period in periods.items()))
    for (launch, capture), entry in sorted(classes.items()):
        worst_setup = min(entry["setup"])
        worst_hold = min(entry["hold"])
        print(f"{launch} -> {capture}: {len(entry['setup'])} endpoints, window {entry['window']:.2f} ns, "
              f"worst setup slack {worst_setup[0]:.3f} ns, worst hold slack {worst_hold[0]:.3f} ns")
        for slack, arrival, name in sorted(entry["setup"])[:arguments.worst]:
            print(f"  setup {slack:7.3f} ns  arrival {arrival:6.3f} ns  {name}")
        for slack, arrival, name in sorted(entry["hold"])[:arguments.worst]:
            print(f"  hold  {slack:7.3f} ns  arrival {arrival:6.3f} ns  {name}")
    failed = setup_failures or hold_failures or total < arguments.min_paths
    if total < arguments.min_paths:
        print(f"only {total} crossing endpoints, expected at least {arguments.min_paths}")
    print(f"crossings {'failed' if failed else 'passed'}: {total} endpoints, "
          f"{setup_failures} setup failures, {hold_failures} hold failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
