#!/usr/bin/env python3
import argparse
import collections
import json
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "ooc"))
from check_crossings import (CELLS_DEFAULT, CheckError, Timing, capture_clock_pin, clock_name, find_top,  # noqa: E402
                             load_json, parse_event, windows)

DPRAM_PINS = {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE"}
IO_REGISTERS = {"IOLOGIC", "SIOLOGIC"}
PAD_PORTS = {"INDD", "PADDI"}

# register modes of an i/o cell as nextpnr writes them, and the Trellis
# entries that hold their figures
IO_MODES = {
    "IREG_OREG": ("IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG"),
    "IDDRX1_ODDRX1": ("IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F"),
}


def hold_figure(timing, cell, port):
    kind = cell["type"]
    if kind in ("TRELLIS_FF", "DP16KD"):
        try:
            return timing.setup_hold(cell, port)[1], None
        except CheckError as error:
            return None, str(error)

    if kind == "TRELLIS_COMB" and port in DPRAM_PINS:
        table = timing.tables.get("SDPRAME", {})
        pins = ["WD0", "WD1"] if port == "WD" else [port]
        if not all(pin in table for pin in pins):
            return None, f"no SDPRAME figure for {port}"
        return max(table[pin][1] for pin in pins), None

    if kind in IO_REGISTERS:
        mode = cell.get("parameters", {}).get("MODE", "NONE")
        figures = [timing.tables.get(key, {}).get(port) for key in IO_MODES.get(mode, ())]
        figures = [figure for figure in figures if figure is not None]
        if not figures:
            return None, f"no figure for {port} in mode {mode}"
        return max(figure[1] for figure in figures), None

    return None, f"no figure for a {kind} input"


def clock_pin(cell, port):
    kind = cell["type"]
    if kind == "TRELLIS_COMB":
        return "WCK"
    if kind in IO_REGISTERS:
        return "CLK"
    return capture_clock_pin(cell, port)


def driver_types(top):
    """Type of the cell that drives each net bit of the routed netlist."""
    types = {}
    for cell in top["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    types[bit] = cell["type"]
    return types


def clock_on_global(top, types, event):
    """Whether a clock named in a report event reaches its registers through a global buffer.

    nextpnr adds the routed delay of a clock net from its driver to the
    launching register into every arrival it reports. A DCCA reaches its
    registers through the global network, at no routed delay, so the arrival
    holds none of the clock's insertion. A clock on general routing has the
    launching register's full insertion in the arrival already.
    """
    raw = event.split()[1]
    net = top.get("netnames", {}).get(raw)
    if net is None or not net.get("bits"):
        raise CheckError(f"clock net {raw} is not in the netlist")
    return types.get(net["bits"][0]) == "DCCA"


def report_periods(report, overrides):
    periods = {}
    for net, figures in report.get("fmax", {}).items():
        if figures.get("constraint"):
            periods[clock_name(net)] = 1000.0 / figures["constraint"]
    for item in overrides:
        name, _, period = item.partition("=")
        if not name or not period:
            raise CheckError(f"bad --period {item}")
        periods[name] = float(Fraction(period))
    return periods


def main():
    parser = argparse.ArgumentParser(description="hold check of every same-clock path of a routed design")
    parser.add_argument("--report", required=True, help="nextpnr --report file with detailed net timings")
    parser.add_argument("--netlist", required=True, help="nextpnr --write file of the same run")
    parser.add_argument("--clocks", required=True, help="clock insertion delays from clock_sinks.py")
    parser.add_argument("--cells", default=CELLS_DEFAULT, help="Trellis cell timing database")
    parser.add_argument("--period", action="append", default=[], metavar="NAME=NS",
                        help="clock period in ns, in place of the report's constraint")
    parser.add_argument("--unchecked-kind", action="append", default=[], metavar="TYPE",
                        help="cell type whose endpoints may stay unchecked")
    parser.add_argument("--min-endpoints", type=int, default=1, help="fewest checked endpoints expected")
    parser.add_argument("--worst", type=int, default=3, help="endpoints listed per clock")
    parser.add_argument("--results", help="json file for the figures")
    arguments = parser.parse_args()

    clocks = {}
    unchecked = collections.defaultdict(dict)
    between = collections.Counter()
    unclocked = 0
    try:
        report = load_json(arguments.report, "report")
        if "detailed_net_timings" not in report:
            raise CheckError("report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        periods = report_periods(report, arguments.period)
        top = find_top(load_json(arguments.netlist, "netlist"))
        cells = top["cells"]
        types = driver_types(top)
        on_global = {}
        sinks = {clock_name(net): delays for net, delays in load_json(arguments.clocks, "clock delays").items()}
        timing = Timing(load_json(arguments.cells, "cell timing database"))

        for net in report["detailed_net_timings"]:
            launch = parse_event(net.get("event", ""))
            if launch is None and net.get("event") != "<async>":
                raise CheckError(f"net {net.get('net')} has an unknown launch event {net.get('event')!r}")
            for endpoint in net["endpoints"]:
                capture = parse_event(endpoint.get("event", ""))
                if capture is None and endpoint.get("event") != "<async>":
                    raise CheckError(f"endpoint {endpoint['cell']}.{endpoint['port']} has an unknown event "
                                     f"{endpoint.get('event')!r}")
                cell = cells.get(endpoint["cell"])
                if cell is None:
                    raise CheckError(f"endpoint {endpoint['cell']} is not in the netlist")
                if launch is None or capture is None:
                    unclocked += 1
                    continue
                if launch[1] != capture[1]:
                    between[(launch[1], capture[1])] += 1
                    continue

                name = f"{endpoint['cell']}.{endpoint['port']}"
                driver = cells.get(net.get("driver", ""), {})

                # nextpnr takes the pad input of an i/o register as launched
                # by its own clock, so the figure it gives means nothing here
                if driver.get("type") in IO_REGISTERS and net.get("port") in PAD_PORTS:
                    unchecked[cell["type"]][name] = (f"{endpoint['port']} from the pad, timed by the input budget",
                                                     None)
                    continue
                hold_time, reason = hold_figure(timing, cell, endpoint["port"])
                if hold_time is None:
                    old = unchecked[cell["type"]].get(name, (reason, None))[1]
                    arrival = endpoint["delay"][0] if old is None else min(old, endpoint["delay"][0])
                    unchecked[cell["type"]][name] = (reason, arrival)
                    continue

                clock = launch[1]
                if clock not in sinks:
                    raise CheckError(f"no clock insertion delays for {clock}")
                delays = sinks[clock]
                pin = f"{endpoint['cell']}/{clock_pin(cell, endpoint['port'])}"
                if pin not in delays:
                    raise CheckError(f"no clock insertion delay for {pin}")
                if clock not in on_global:
                    on_global[clock] = clock_on_global(top, types, net["event"])
                driver_pin = f"{net['driver']}/CLK"
                if not on_global[clock]:
                    launch_delay = 0.0
                elif driver.get("type") == "TRELLIS_FF":
                    if driver_pin not in delays:
                        raise CheckError(f"no clock insertion delay for {driver_pin}")
                    launch_delay = delays[driver_pin]
                else:
                    launch_delay = min(delays.values())

                if launch[0] == capture[0]:
                    reference = 0.0
                else:
                    if clock not in periods:
                        raise CheckError(f"no period for {clock}, which launches on one edge and captures "
                                         f"on the other (give --period)")
                    reference = windows(launch, capture, {clock: periods[clock]})[1]
                arrival = endpoint["delay"][0]
                slack = arrival + launch_delay - delays[pin] - hold_time - reference
                entry = clocks.setdefault(clock, {})
                edges = f"{launch[0]} -> {capture[0]}"
                old = entry.get(name)
                if old is None or slack < old[0]:
                    entry[name] = (slack, arrival, edges, net["net"])
    except CheckError as error:
        print(f"hold check failed: {error}")
        if arguments.results:
            with open(arguments.results, "w") as handle:
                json.dump({"status": "error", "error": str(error)}, handle, indent=1)
        return 2

    total = sum(len(entry) for entry in clocks.values())
    general = sorted(clock for clock, value in on_global.items() if not value)
    if general:
        print("on general routing, launch insertion taken from the arrival: " + ", ".join(general))
    failures = sum(1 for entry in clocks.values() for item in entry.values() if item[0] < 0)
    for clock in sorted(clocks):
        entry = clocks[clock]
        worst = sorted(entry.items(), key=lambda item: item[1][0])
        period = f"{float(periods[clock]):.3f} ns" if clock in periods else "no period"
        bad = sum(1 for item in entry.values() if item[0] < 0)
        print(f"{clock} ({period}): {len(entry)} endpoints, worst hold slack {worst[0][1][0]:.3f} ns, "
              f"{bad} failures")
        for name, (slack, arrival, edges, net) in worst[:arguments.worst]:
            print(f"  hold {slack:7.3f} ns  arrival {arrival:6.3f} ns  {edges}  {net} -> {name}")

    if between:
        print(f"out of scope, between different clocks (make cdc-routed): {sum(between.values())} paths")
        for (launch, capture), count in sorted(between.items()):
            print(f"  {launch} -> {capture}: {count}")
    if unclocked:
        print(f"out of scope, without a clock at one end: {unclocked} paths")

    accepted = set(arguments.unchecked_kind)
    refused = sorted(set(unchecked) - accepted)
    stale = sorted(accepted - set(unchecked))
    count = sum(len(endpoints) for endpoints in unchecked.values())
    for kind in sorted(unchecked):
        status = "accepted by --unchecked-kind" if kind in accepted else "not accepted"
        print(f"not checked: {kind}, {len(unchecked[kind])} endpoints, {status}")
        groups = collections.defaultdict(list)
        for reason, arrival in unchecked[kind].values():
            groups[reason].append(arrival)
        for reason, arrivals in sorted(groups.items()):
            lowest = "" if None in arrivals else f", lowest arrival {min(arrivals):.3f} ns"
            print(f"  {len(arrivals)} {reason}{lowest}")
    if accepted:
        print("unchecked kinds accepted on the command line: " + ", ".join(sorted(accepted)))
    for kind in stale:
        print(f"--unchecked-kind {kind} names no unchecked endpoint")
    if total < arguments.min_endpoints:
        print(f"only {total} checked endpoints, expected at least {arguments.min_endpoints}")

    failed = failures or refused or stale or total < arguments.min_endpoints
    print(f"hold {'failed' if failed else 'passed'}: {total} endpoints on {len(clocks)} clocks, "
          f"{failures} failures, {count} unchecked")
    if arguments.results:
        worst = {clock: min(item[0] for item in entry.values()) for clock, entry in clocks.items() if entry}
        with open(arguments.results, "w") as handle:
            json.dump({"status": "fail" if failed else "pass", "endpoints": total, "failures": failures,
                       "unchecked": count, "unchecked_refused": sum(len(unchecked[kind]) for kind in refused),
                       "worst": worst}, handle, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
