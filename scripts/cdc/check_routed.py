#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
from fractions import Fraction

RELATED_CHECK = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "ooc", "check_crossings.py")
DATA_PORTS = ("DI", "M", "CE")

# cells that a path from the pll lock may pass through, and the pins of a
# flip-flop
LOGIC_CELLS = {"LUT4", "TRELLIS_COMB", "CCU2C", "PFUMX", "L6MUX21"}
RAM_WRITE_PINS = {"WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK"}
FLIP_FLOP = "TRELLIS_FF"
FLIP_FLOP_DATA = ("DI", "M")
LOCK_RULE = ("the rule of the pll lock: an asynchronous input into two stages, with no delay bound, because "
             "LOCK has no launching clock and nextpnr gives it no timing arc")

# the input delay and its input register are packed into one iologic cell
DELAY_PINS = ("LOADN", "MOVE", "DIRECTION")
IOLOGIC = {"IOLOGIC", "SIOLOGIC"}
DELAY_RULE = ("the rule of the delay controls: flip-flops of the controller straight into the iologic of one "
              "receive clock, with no delay bound, because the receive side is held in reset while they change")
ROUTED_KINDS = ("level", "gray pointer", "fifo storage", "handshake", "reset synchronizer", "quasi-static")

# a reset asserted from another clock or a pin leaves registers with a mix of old and new values
# however late it arrives, so the structural rule decides and no bound applies
ASSERTION_RULES = {
    "board reset": "the rule of a board reset: every register left is cleared later by the same source or has "
                   "no reset, with no delay bound",
    "domain reset": "the rule of a domain reset: the whole domain is cleared and the registers left have no "
                    "reset, with no delay bound",
    "synchronizer": "the rule of a synchronizer: every register left is the first stage of a synchronizer, "
                    "with no delay bound",
}


class CheckError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}")


def clock_name(text, aliases):
    """Clock of a nextpnr event or net name, in the names of the inventory."""
    if text in ("<async>", "$async$"):
        return "async"
    name = text.split()[-1]
    name = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return aliases.get(name, name)


def bounds(kind, origin, destination, periods):
    """Largest routed delay of each bit, and largest skew across a bus, in ns."""
    if destination not in periods:
        raise CheckError(f"no period for {destination}")
    target = periods[destination]
    if kind == "gray pointer":
        return target, min(target, periods.get(origin, target))
    if kind in ROUTED_KINDS:
        return target, None
    return None, None


class Timings:
    """Arrival times per sink pin from the detailed net timings of a nextpnr report."""

    def __init__(self, report, aliases):
        self.sinks = collections.defaultdict(list)
        self.cells = set()
        for net in report["detailed_net_timings"]:
            launch = clock_name(net.get("event", ""), aliases)
            for endpoint in net["endpoints"]:
                low, high = endpoint["delay"]
                self.cells.add(endpoint["cell"])
                self.sinks[(endpoint["cell"], endpoint["port"])].append(
                    (launch, clock_name(endpoint["event"], aliases), low, high, net["driver"]))

    def arrival(self, cell, ports, sources):
        """Earliest and latest arrival at a register, and whether they are the crossing's own."""
        entries = [entry for port in ports for entry in self.sinks.get((cell, port), [])]
        if not entries:
            return None
        direct = [entry for entry in entries if entry[4] in sources]
        if direct and len(direct) == len(entries):
            return min(entry[2] for entry in direct), max(entry[3] for entry in direct), True
        return min(entry[2] for entry in entries), max(entry[3] for entry in entries), False


class Netlist:
    """Loads of every net bit of the top module of a Yosys or nextpnr netlist."""

    def __init__(self, design):
        modules = design.get("modules", {})
        tops = [module for module in modules.values() if int(module.get("attributes", {}).get("top", 0) or 0)]
        if len(tops) != 1 and len(modules) != 1:
            raise CheckError("netlist has no single top module")
        top = tops[0] if len(tops) == 1 else next(iter(modules.values()))
        self.cells = top.get("cells", {})
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))
        self.pins = {bit: name for name, port in top.get("ports", {}).items()
                     if port.get("direction") != "input" for bit in port.get("bits", []) if isinstance(bit, int)}

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def outputs(self, cell):
        directions = self.cells[cell].get("port_directions", {})
        return [bit for port, bits in self.cells[cell].get("connections", {}).items()
                if directions.get(port) == "output" for bit in bits if isinstance(bit, int)]


def levels(depth):
    return f"{depth} level{'s' if depth > 1 else ''} of logic"


def lock_problems(netlist, plls, first_stages):
    """Every load of the pll lock: a first stage directly, or an asynchronous reset through logic."""
    problems, direct = [], set()
    for pll in sorted(plls):
        if pll not in netlist.cells:
            problems.append(f"{pll} is not in the netlist")
            continue
        lock = netlist.bit(pll, "LOCK")
        if lock is None:
            problems.append(f"{pll}.LOCK drives no net")
            continue

        # walk forward through logic, and stop at every other cell
        seen, front = {lock}, [(lock, 0)]
        while front:
            bit, depth = front.pop()
            if bit in netlist.pins:
                problems.append(f"LOCK reaches the output {netlist.pins[bit]}")
            for cell, port in netlist.loads[bit]:
                kind = netlist.cells[cell]["type"]
                if kind in LOGIC_CELLS and port not in RAM_WRITE_PINS:
                    for out in netlist.outputs(cell):
                        if out not in seen:
                            seen.add(out)
                            front.append((out, depth + 1))
                elif kind == FLIP_FLOP and port == "LSR":
                    continue
                elif kind == FLIP_FLOP and port in FLIP_FLOP_DATA and depth == 0 and cell in first_stages:
                    direct.add(cell)
                elif kind == FLIP_FLOP and cell in first_stages:
                    problems.append(f"LOCK reaches the first stage {cell} ({port}) through {levels(depth)}")
                elif kind == FLIP_FLOP and port in FLIP_FLOP_DATA + ("CE",):
                    where = "directly" if depth == 0 else f"through {levels(depth)}"
                    problems.append(f"LOCK reaches {cell} ({port}) {where}, which is not the first stage "
                                    f"of its synchronizer")
                else:
                    problems.append(f"LOCK reaches {cell} ({kind} {port})")

    for first in sorted(first_stages):
        if first not in direct:
            problems.append(f"first stage {first} does not take LOCK directly")
        problems += stage_problems(netlist, first)
    return problems


def stage_problems(netlist, first):
    """The first stage drives exactly the data pin of one flip-flop on its own clock."""
    cell = netlist.cells.get(first)
    if cell is None or cell["type"] != FLIP_FLOP:
        return [f"first stage {first} is not a flip-flop of the netlist"]
    problems = []
    if netlist.bit(first, "CE") is not None:
        problems.append(f"first stage {first} has a clock enable")
    output = netlist.bit(first, "Q")
    loads = netlist.loads.get(output, []) if output is not None else []
    if len(loads) != 1 or output in netlist.pins:
        problems.append(f"first stage {first} drives {len(loads)} loads, not only a second stage")
        return problems
    second, port = loads[0]
    if netlist.cells[second]["type"] != FLIP_FLOP or port not in FLIP_FLOP_DATA:
        problems.append(f"first stage {first} drives {second} ({port}), not the data pin of a second stage")
    elif netlist.bit(second, "CLK") != netlist.bit(first, "CLK"):
        problems.append(f"second stage {second} is not on the clock of {first}")
    elif netlist.bit(second, "CE") is not None:
        problems.append(f"second stage {second} has a clock enable")
    return problems


def constant_driver(netlist, bit):
    """A net tied by the packer: a logic cell whose table is all zeros or all ones."""
    cell = netlist.cells.get(netlist.driver.get(bit, ("",))[0], {})
    table = str(cell.get("parameters", {}).get("INITVAL", cell.get("parameters", {}).get("INIT", "")))
    return cell.get("type") in LOGIC_CELLS and len(set(table)) == 1 and set(table) <= {"0", "1"}


def delay_problems(netlist, groups):
    """Problems of each delay-control group in the routed netlist, by the group's index.

    Every control pin of an iologic cell must come straight from a source
    flip-flop of one group, each group must reach as many cells as it has
    crossings, all on one clock, and the delayed pad must reach only the
    cell's own input register."""
    owner = {source["cell"]: index for index, group in enumerate(groups)
             for crossing in group["crossings"] for source in crossing["sources"]}
    problems = collections.defaultdict(list)
    cells = collections.defaultdict(set)
    unpacked = sorted(name for name, cell in netlist.cells.items() if cell["type"] == "DELAYF")
    if unpacked:
        for index in range(len(groups)):
            problems[index].append(f"netlist is not routed, {unpacked[0]} is still a DELAYF")
        return problems

    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] not in IOLOGIC:
            continue
        found, faults = set(), []
        for pin in DELAY_PINS:
            bit = netlist.bit(name, pin)
            if bit is None or constant_driver(netlist, bit):
                continue
            driver = netlist.driver.get(bit, ("nothing", ""))[0]
            if netlist.cells.get(driver, {}).get("type") != FLIP_FLOP:
                faults.append(f"{pin} of {name} is not driven straight from a flip-flop ({driver})")
            elif driver not in owner:
                faults.append(f"{pin} of {name} comes from {driver}, not from a delay controller")
            else:
                found.add(owner[driver])
        if len(found) > 1:
            faults.append(f"{name} takes its controls from {len(found)} delay controllers")
        delayed = netlist.bit(name, "INDD")
        if found and delayed is not None and netlist.loads.get(delayed, []) != [(name, "DI")]:
            faults.append(f"the delayed pad of {name} reaches {len(netlist.loads.get(delayed, []))} loads, "
                          f"not only its own input register")
        for index in found or range(len(groups)):
            problems[index] += faults
        for index in found:
            cells[index].add(name)

    for index, group in enumerate(groups):
        if len(cells[index]) != len(group["crossings"]):
            problems[index].append(f"{len(group['crossings'])} delays in the inventory, "
                                   f"{len(cells[index])} iologic cells driven by its flip-flops")
        clocks = {netlist.bit(name, "CLK") for name in cells[index]}
        if len(clocks) > 1:
            problems[index].append(f"its iologic cells sample on {len(clocks)} clocks, not one")
    return problems


def rule_netlist(arguments, inventory):
    """The routed netlist, or without one the netlist that the inventory was made from."""
    if arguments.netlist:
        return arguments.netlist
    named = inventory.get("netlist", "")
    beside = os.path.join(os.path.dirname(os.path.abspath(arguments.inventory)), named)
    if named and not os.path.exists(named) and os.path.exists(beside):
        return beside
    return named


def pair_worst(report, aliases):
    """Worst routed path per pair of clocks from the cross-domain paths of a report."""
    worst = {}
    for path in report.get("critical_paths", []):
        origin = clock_name(path["from"], aliases)
        destination = clock_name(path["to"], aliases)
        if origin == destination:
            continue
        delay = sum(segment["delay"] for segment in path["path"] if segment["type"] != "setup")
        worst[(origin, destination)] = max(worst.get((origin, destination), 0.0), delay)
    return worst


def related_check(arguments, report_path):
    """Setup and hold of every clk_core and clk_core2x endpoint, by the check of the gating run."""
    missing = [what for what, path in (("routed netlist", arguments.netlist), ("clock delays", arguments.clocks))
               if not path or not os.path.exists(path)]
    if missing:
        return None, f"not checked: no {' and no '.join(missing)}"
    command = [sys.executable, RELATED_CHECK, "--report", report_path, "--netlist", arguments.netlist,
               "--clocks", arguments.clocks, "--clock", "clk_core=20", "--clock", "clk_core2x=10",
               "--uncertainty", str(arguments.uncertainty), "--min-paths", "1"]
    if arguments.mid_capture:
        command += ["--mid-capture", arguments.mid_capture]
    if arguments.mid_launch:
        command += ["--mid-launch", arguments.mid_launch]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = result.stdout.strip().splitlines()
    return result.returncode == 0, "\n".join(lines) if lines else result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description="routed delay of every crossing against the bound of its kind")
    parser.add_argument("--inventory", required=True, help="json of find_crossings.py for the netlist that was routed")
    parser.add_argument("--report", required=True, help="nextpnr --report file")
    parser.add_argument("--netlist", help="nextpnr --write file, for the related clocks and the pll lock")
    parser.add_argument("--clocks", help="clock insertion delays from scripts/ooc/clock_sinks.py")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=NS", help="clock period")
    parser.add_argument("--alias", action="append", default=[], metavar="NET=CLOCK", help="clock name of a pin")
    parser.add_argument("--uncertainty", type=float, default=0.5, help="assumed skew between the pll outputs, ns")
    parser.add_argument("--mid-capture", help="passed to the related-clock check")
    parser.add_argument("--mid-launch", help="passed to the related-clock check")
    parser.add_argument("--results", help="json file for the figures")
    parser.add_argument("--run", default="", help="name of the run, for the results")
    arguments = parser.parse_args()

    try:
        periods = {}
        for item in arguments.period:
            name, _, value = item.partition("=")
            periods[name] = float(Fraction(value))
        aliases = dict(item.split("=", 1) for item in arguments.alias)
        inventory = load_json(arguments.inventory, "inventory")
        report = load_json(arguments.report, "report")
        detailed = "detailed_net_timings" in report
        timings = Timings(report, aliases) if detailed else None
        worst = pair_worst(report, aliases)
        if not detailed and not worst:
            raise CheckError("report has neither detailed net timings nor cross-domain paths")

        lock_groups = [group for group in inventory["groups"] if group["kind"] == "level" and group["crossings"]
                       and all(source["kind"] == "pll lock" for crossing in group["crossings"]
                               for source in crossing["sources"])]
        delay_groups = [group for group in inventory["groups"] if group["kind"] == "delay control"]
        path = rule_netlist(arguments, inventory)
        netlist = None
        if (lock_groups or delay_groups) and path and os.path.exists(path):
            netlist = Netlist(load_json(path, "netlist"))

        lock_note = None
        if lock_groups:
            if netlist is None:
                lock_note = f"not checked: no netlist for the rule of the pll lock ({path or 'none named'})"
            else:
                plls = {source["cell"] for group in lock_groups for crossing in group["crossings"]
                        for source in crossing["sources"]}
                first_stages = {crossing["capture"] for group in lock_groups for crossing in group["crossings"]}
                problems = lock_problems(netlist, plls, first_stages)
                lock_note = "; ".join(problems) if problems else None

        # the delay controls get no bound: they change only while the receive side is held
        delay_notes = {}
        if delay_groups:
            if netlist is None:
                missing = f"not checked: no netlist for the rule of the delay controls ({path or 'none named'})"
                delay_notes = {index: [missing] for index in range(len(delay_groups))}
            else:
                delay_notes = delay_problems(netlist, delay_groups)

        results = []
        for group in inventory["groups"]:
            kind, origin, destination = group["kind"], group["from"], group["to"]
            result = {"from": origin, "to": destination, "kind": kind, "name": group["name"],
                      "source": group.get("source", ""), "bits": len(group["crossings"]),
                      "delay": None, "skew": None, "exact": None, "bound": None, "skew_bound": None,
                      "status": "fail", "note": ""}
            results.append(result)
            if any(group is locked for locked in lock_groups):
                result["rule"] = "pll lock"
                result["status"] = "fail" if lock_note else "pass"
                result["note"] = lock_note or f"classified by {LOCK_RULE}"
                continue
            if kind == "delay control":
                notes = delay_notes.get(next(index for index, item in enumerate(delay_groups) if item is group), [])
                result["rule"] = "delay control"
                result["status"] = "fail" if notes else "pass"
                result["note"] = "; ".join(notes[:3]) if notes else f"classified by {DELAY_RULE}"
                continue
            if kind == "reset assertion":
                rule = group.get("rule")
                result["rule"] = rule
                result["status"] = "pass" if rule in ASSERTION_RULES else "fail"
                result["note"] = (f"classified by {ASSERTION_RULES[rule]}" if rule in ASSERTION_RULES
                                  else f"reset assertion with no known rule ({rule!r})")
                continue
            if kind == "related clocks":
                result["status"] = "related"
                untimed = [crossing["capture"] for crossing in group["crossings"]
                           if detailed and crossing["capture"].split("/")[0] not in timings.cells]
                if untimed:
                    raise CheckError(f"no routed timing for {untimed[0]}, so the related-clock check would miss it")
                continue
            if kind not in ROUTED_KINDS and kind != "unsynchronized":
                result["note"] = f"no routed rule or bound for the kind {kind!r}"
                continue
            limit, skew_limit = bounds(kind, origin, destination, periods)
            result["bound"] = limit
            result["skew_bound"] = skew_limit
            routed = [crossing for crossing in group["crossings"] if "/" not in crossing["capture"]]
            if not routed:
                result["status"] = "pass" if kind == "fifo storage" else "fail"
                result["note"] = "inside the block RAM, no routed path"
                continue
            if detailed:
                lows, highs, exact, untimed = [], [], True, None
                for crossing in routed:
                    ports = ("LSR",) if crossing["reset"] else DATA_PORTS
                    sources = {source["cell"] for source in crossing["sources"]}
                    found = timings.arrival(crossing["capture"], ports, sources)
                    if found is None:
                        untimed = f"no routed timing for {crossing['capture']} ({'/'.join(ports)})"
                        break
                    lows.append(found[0])
                    highs.append(found[1])
                    exact = exact and found[2]
                # a group without a figure fails, and the other groups are still checked
                if untimed:
                    result["note"] = untimed
                    continue
                result["delay"] = max(highs)
                result["skew"] = max(highs) - min(lows) if len(highs) > 1 else 0.0
                result["exact"] = exact
            else:
                if (origin, destination) not in worst:
                    raise CheckError(f"report has no path from {origin} to {destination}")
                result["delay"] = worst[(origin, destination)]
                result["skew"] = result["delay"] if len(routed) > 1 else 0.0
                result["exact"] = False
            if limit is None:
                result["status"] = "fail"
                result["note"] = "unsynchronized, no rule applies"
                continue
            over = result["delay"] > limit or (skew_limit is not None and result["skew"] > skew_limit)
            result["status"] = "fail" if over else "pass"
            if over:
                result["note"] = "over the bound"

        related = [result for result in results if result["status"] == "related"]
        related_ok, related_text = (True, "no related-clock crossings")
        if related:
            if detailed:
                related_ok, related_text = related_check(arguments, arguments.report)
            else:
                related_ok, related_text = None, "not checked: report has no detailed net timings"
            for result in related:
                result["status"] = "pass" if related_ok else "fail"
                result["note"] = ("setup and hold by scripts/ooc/check_crossings.py" if related_ok is not None
                                  else "related clocks not checked")
    except CheckError as error:
        print(f"routed crossing check failed: {error}")
        return 1

    for result in results:
        mark = "ok  " if result["status"] == "pass" else "FAIL"
        if result["delay"] is None:
            figure = result["note"]
        elif result["bound"] is None:
            figure = f"{'delay' if result['exact'] else 'at most'} {result['delay']:.2f} ns, {result['note']}"
        else:
            figure = (f"{'delay' if result['exact'] else 'at most'} {result['delay']:.2f} ns, bound {result['bound']:.2f} ns"
                      + (f", skew {result['skew']:.2f} ns, bound {result['skew_bound']:.2f} ns"
                         if result["kind"] == "gray pointer" else ""))
        print(f"{mark} {result['from']:>10} -> {result['to']:<10} {result['kind']:<19} {result['bits']:5d}  "
              f"{result['name']}: {figure}")
    if related:
        print("related clocks (clk_core, clk_core2x):")
        for line in related_text.splitlines():
            print(f"  {line}")
    if arguments.results:
        with open(arguments.results, "w") as handle:
            json.dump({"run": arguments.run, "detailed": detailed, "groups": results,
                       "related": related_text}, handle, indent=1)

    failed = [result for result in results if result["status"] != "pass"]
    classified = [result for result in results if result.get("rule") and result["status"] == "pass"]
    source = "detailed net timings" if detailed else "worst cross-domain path per clock pair"
    print(f"routed crossings {'failed' if failed else 'passed'}: {len(results)} groups from the {source}, "
          f"{len(failed)} failed, {len(classified)} classified by rule")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
