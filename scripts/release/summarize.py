#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pnr"))
from check_globals import REQUIRED as GLOBAL_CLOCKS, read_globals  # noqa: E402

CLOCKS = [("clk_core", 50.0), ("clk_core2x", 100.0), ("clk_tx", 125.0), ("clk_rx0", 125.0), ("clk_rx1", 125.0),
          ("clk_rx2", 125.0), ("clk_rx3", 125.0), ("clk_sdram", 100.0), ("clk_usb", 60.0)]
ALIASES = {"rgmii_rxc[0]": "clk_rx0", "rgmii_rxc[1]": "clk_rx1", "rgmii_rxc[2]": "clk_rx2", "rgmii_rxc[3]": "clk_rx3",
           "usb_clkout": "clk_usb", "usb_clock": "clk_usb"}
COVERAGE_TARGET = 90.0
TIME_LIMIT_STATUS = 124

FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
CLOSING_LINE = re.compile(r"^(?:[A-Za-z-]+: )?([0-9]+) passed, ([0-9]+) failed")
COVERAGE_LINE = re.compile(r"^rtl line coverage: ([0-9]+) of ([0-9]+) lines, ([0-9.]+)%")


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


def read_json(path):
    text = read(path)
    if text is None:
        return None
    try:
        return json.loads(text)
    except ValueError:
        return None


def status(path):
    text = read(path)
    if text is None:
        return None
    text = text.strip()
    return int(text) if re.fullmatch(r"-?[0-9]+", text) else text


def clock_name(net):
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return ALIASES.get(name, name)


def log_fmax(log):
    """Last block of Fmax lines in the log, and whether it follows the routing."""
    blocks, current, routed = [], {}, False
    for line in log.splitlines():
        match = FMAX_LINE.match(line)
        if match:
            current[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
            continue
        if current:
            blocks.append((current, routed))
            current = {}
        if line.startswith("Info: Routing complete"):
            routed = True
    if current:
        blocks.append((current, routed))
    return blocks[-1] if blocks else ({}, False)


def seed_figures(folder):
    """Clock, hold and crossing figures of one seed, and the reasons it does not pass."""
    seed = {"folder": folder, "clocks": {}, "problems": [], "hold": None, "crossings": None}
    log = read(os.path.join(folder, "pnr.log"))
    exit_status = status(os.path.join(folder, "pnr.status"))
    options = read(os.path.join(folder, "options.log"))
    seed["routed"] = bool(log) and "Info: Routing complete" in log
    timing = read(os.path.join(folder, "pnr.time")) or ""
    elapsed = re.findall(r"([0-9.]+) s elapsed", timing)
    seed["time"] = float(elapsed[-1]) if elapsed else None

    if options is not None and not options.rstrip().endswith("passed"):
        seed["state"] = "not started, the route options are wrong"
        reasons = [line[5:] for line in options.splitlines() if line.startswith("FAIL ")]
        seed["problems"].append("route options: " + (reasons[0] if reasons else options.strip().splitlines()[-1]))
    elif log is None:
        seed["state"] = "not started, no pnr.log"
        seed["problems"].append("not placed and routed")
    elif seed["routed"]:
        seed["state"] = "routed"
    elif exit_status == TIME_LIMIT_STATUS:
        seed["state"] = "not routed, stopped at the time limit"
        seed["problems"].append("did not finish")
    else:
        seed["state"] = f"not routed (nextpnr exit {exit_status})" if exit_status is not None else "not routed"
        seed["problems"].append("did not finish")

    # the report when nextpnr wrote one, or else the last figures of its log
    report = read_json(os.path.join(folder, "pnr_report.json"))
    if report and seed["routed"] and "fmax" in report:
        seed["source"] = "report"
        for net, figures in report["fmax"].items():
            seed["clocks"][clock_name(net)] = (figures["achieved"], figures["constraint"])
    elif log:
        figures, after_routing = log_fmax(log)
        seed["source"] = "log, routed" if after_routing else "log, placed estimate"
        seed["clocks"] = figures
    else:
        seed["source"] = "none"

    # an unfinished seed shows its estimates in the table, and only that it did not finish
    if not seed["routed"]:
        return seed

    # nextpnr completes the route and then exits 1 on its own hold check
    if exit_status != 0:
        errors = [line[len("ERROR: "):].strip() for line in log.splitlines() if line.startswith("ERROR: ")]
        first = f", first: {errors[0].rstrip(':')}" if errors else ""
        state = "no exit status" if exit_status is None else f"exit {exit_status}"
        seed["problems"].append(f"nextpnr {state}, {len(errors)} errors in its log{first}")
    missed = []
    for clock, target in CLOCKS:
        if clock not in seed["clocks"]:
            missed.append(f"{clock} (no figure)")
        elif seed["clocks"][clock][0] < seed["clocks"][clock][1]:
            missed.append(clock)
    if missed:
        seed["problems"].append("missed " + ", ".join(missed))

    # a clock left to general routing, as scripts/pnr/check_globals.py finds it
    routed_globals, _, problem = read_globals(log)
    if problem:
        seed["problems"].append("global clocks not checked: " + problem)
    else:
        off = [name for name, net in GLOBAL_CLOCKS if net not in routed_globals]
        if off:
            seed["problems"].append("off the global network: " + ", ".join(off))

    hold = read_json(os.path.join(folder, "hold", "hold.json"))
    hold_status = status(os.path.join(folder, "hold.status"))
    seed["hold"] = hold
    if hold is None or hold.get("status") == "error":
        seed["problems"].append("hold not checked")
    elif hold.get("status") != "pass" or hold_status != 0:
        seed["problems"].append("hold failed")

    bounds = read_json(os.path.join(folder, "cdc", "bounds.json"))
    cdc_status = status(os.path.join(folder, "cdc.status"))
    if bounds is None or not bounds.get("groups"):
        seed["problems"].append("crossings not checked")
    else:
        groups = bounds["groups"]
        failed = sum(1 for group in groups if group["status"] != "pass")
        classified = sum(1 for group in groups if group.get("rule") and group["status"] == "pass")
        seed["crossings"] = (len(groups), failed, classified)
        if failed or cdc_status != 0:
            seed["problems"].append("crossings failed")
    return seed


def item_result(folder, name):
    """Verdict and figures of one release item from its exit status and log."""
    code = status(os.path.join(folder, "items", f"{name}.status"))
    log = read(os.path.join(folder, "items", f"{name}.log")) or ""
    if code is None:
        return False, "not run"
    if code == "skipped":
        return False, "not run, skipped in this release run"
    closing = [match for match in map(CLOSING_LINE.match, log.splitlines()) if match]
    coverage = [match for match in map(COVERAGE_LINE.match, log.splitlines()) if match]
    failing = [line for line in log.splitlines() if line.startswith("FAIL")]
    if coverage:
        percent = float(coverage[-1].group(3))
        text = (f"{percent:.1f}% of RTL lines ({int(coverage[-1].group(1)):,} of {int(coverage[-1].group(2)):,}) "
                f"against {COVERAGE_TARGET:.0f}%")
        return code == 0 and percent >= COVERAGE_TARGET, text + ("" if code == 0 else f", exit {code}")
    if closing:
        passed, failed = int(closing[-1].group(1)), int(closing[-1].group(2))
        text = f"{passed} passed, {failed} failed" + ("" if code == 0 else f", exit {code}")
        return code == 0 and failed == 0 and passed > 0, text
    if name == "bitstream":
        size = os.path.getsize(os.path.join(folder, "fib_top.bit")) if os.path.exists(
            os.path.join(folder, "fib_top.bit")) else 0
        if code == 0 and size > 0:
            return True, f"packed, {size:,} bytes"
        return False, f"not packed (exit {code})" + (f": {log.strip().splitlines()[-1]}" if log.strip() else "")
    if code == 0 and not failing and name in ("synth", "pins", "checkout"):
        last = log.strip().splitlines()[-1] if log.strip() else "done"
        return True, last
    last = log.strip().splitlines()[-1] if log.strip() else "no output"
    return False, f"exit {code}, no closing line: {last}" if code == 0 else f"exit {code}: {last}"


def mhz(figure):
    return f"{figure:.2f} MHz"


def seed_table(seeds, committed):
    heads = [f"Seed {seed}" + (" (committed)" if seed == committed else "") for seed in seeds]
    lines = ["| | Target | " + " | ".join(heads) + " |", "|---|---|" + "---|" * len(seeds)]
    for clock, target in CLOCKS:
        cells = []
        for seed in seeds.values():
            if clock not in seed["clocks"]:
                cells.append("no figure")
                continue
            achieved, constraint = seed["clocks"][clock]
            verdict = "met" if achieved >= constraint else "missed"
            if seed["source"] == "log, placed estimate":
                verdict = "placed estimate, not routed"
            cells.append(f"{mhz(achieved)}, {verdict}")
        lines.append(f"| `{clock}` | {target:g} MHz | " + " | ".join(cells) + " |")

    def row(label, render):
        lines.append(f"| {label} | | " + " | ".join(render(seed) for seed in seeds.values()) + " |")

    def hold_worst(seed):
        hold = seed["hold"]
        if hold is None or hold.get("status") == "error":
            return "not checked" if hold is None else f"not checked: {hold.get('error', '')}"
        worst = hold.get("worst", {})
        if not worst:
            return "no endpoint"
        clock = min(worst, key=worst.get)
        return f"{worst[clock]:.3f} ns (`{clock}`)"

    def hold_counts(seed):
        hold = seed["hold"]
        if hold is None or hold.get("status") == "error":
            return "not checked"
        return f"{hold['failures']} of {hold['endpoints']:,}, {hold['unchecked']} unchecked"

    def crossings(seed):
        if seed["crossings"] is None:
            return "not checked"
        total, failed, classified = seed["crossings"]
        return f"{total - failed} of {total} within bound or classified ({classified} by rule)"

    def run_time(seed):
        return f"{seed['time']:,.0f} s" if seed["time"] is not None else "not recorded"

    row("Hold, worst slack", hold_worst)
    row("Hold failures", hold_counts)
    row("Crossing groups", crossings)
    row("Run time", run_time)
    row("Routed", lambda seed: seed["state"] + ("" if seed["source"] in ("report", "none")
                                                else f", figures from the {seed['source']}"))
    row("Seed verdict", lambda seed: "passed" if not seed["problems"] else "; ".join(seed["problems"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="summary table of a release run")
    parser.add_argument("--release", required=True, help="folder of the release run")
    parser.add_argument("--seeds", required=True, help="seeds, the committed one first")
    parser.add_argument("--items", required=True, help="release items other than the seeds, in order")
    parser.add_argument("--output", help="markdown file, summary.md in the release folder by default")
    arguments = parser.parse_args()

    seed_list = arguments.seeds.split()
    if len(seed_list) < 2:
        print("release summary failed: needs the committed seed and at least one other")
        return 2
    committed = seed_list[0]
    seeds = {seed: seed_figures(os.path.join(arguments.release, f"seed{seed}")) for seed in seed_list}

    lines = ["# Release run", ""]
    checkout = (read(os.path.join(arguments.release, "items", "checkout.log")) or "").strip()
    tools = (read(os.path.join(arguments.release, "tools.txt")) or "").strip().splitlines()
    lines += [f"Checkout: {checkout or 'not recorded'}.", ""]
    if tools:
        lines += ["Tools: " + ", ".join(tools) + ".", ""]
    dry_run = read(os.path.join(arguments.release, "dry_run.txt"))
    if dry_run:
        lines += [f"Dry run: {dry_run.strip()}", ""]

    lines += ["## Seeds", ""] + seed_table(seeds, committed) + [""]

    lines += ["## Other items", "", "| Item | Result | Figures |", "|---|---|---|"]
    failures = []
    for name in arguments.items.split():
        passed, text = item_result(arguments.release, name)
        lines.append(f"| {name} | {'passed' if passed else 'FAILED'} | {text} |")
        if not passed:
            failures.append(name)

    others = [seed for seed in seed_list[1:] if not seeds[seed]["problems"]]
    if seeds[committed]["problems"]:
        failures.append(f"committed seed {committed} ({'; '.join(seeds[committed]['problems'])})")
    if not others:
        failures.append("no other seed meets every clock with hold and crossings")
    if dry_run:
        failures.append("dry run, place and route not run")

    verdict = "release passed" if not failures else "release failed: " + ", ".join(failures)
    lines += ["", verdict]
    text = "\n".join(lines) + "\n"
    output = arguments.output or os.path.join(arguments.release, "summary.md")
    with open(output, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"release summary failed: {type(error).__name__} {error}")
        sys.exit(2)
