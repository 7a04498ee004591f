#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path


class PackingError(Exception):
    pass


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise PackingError(f"cannot read {what} {path}: {error}")


def iologic_by_port(packed):
    modules = packed.get("modules", {})
    if len(modules) != 1:
        raise PackingError("the packed netlist must hold one module")
    cells = next(iter(modules.values()))["cells"]

    # an iologic sits at its pad's location, one site type per side
    by_site = {}
    for cell in cells.values():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            site = cell["attributes"].get("BEL", "")
            by_site[re.sub(r"S?IOLOGIC", "PIO", site)] = cell["parameters"]

    ports = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io"):
            ports[name[:-len("$tr_io")]] = by_site.get(cell["attributes"].get("BEL", ""))
    if not ports:
        raise PackingError("no I/O buffers in the packed netlist")
    return ports


def main():
    if len(sys.argv) != 3:
        print("usage: check_packing.py PACKED_JSON BUDGET_JSON")
        return 2
    try:
        ports = iologic_by_port(load(sys.argv[1], "packed netlist"))
        budget = load(sys.argv[2], "budget")
        groups = budget.get("packing")
        figures = budget.get("figures", {})
        if not isinstance(groups, list) or not groups:
            raise PackingError(f"{sys.argv[2]} has no packing list")
    except PackingError as error:
        print(f"check_packing: {error}")
        return 2

    failed = 0
    for group in groups:
        problems = []
        pattern = re.compile(group["ports"])
        matched = sorted(port for port in ports if pattern.fullmatch(port))
        if len(matched) != group["count"]:
            problems.append(f"{len(matched)} pins match, {group['count']} expected")
        taps = None
        if "taps" in group:
            taps = figures.get(group["taps"], {}).get("value")
            if not isinstance(taps, int):
                problems.append(f"taps figure {group['taps']} has no integer value")
        for port in matched:
            parameters = ports[port]
            if parameters is None:
                problems.append(f"{port} has no iologic")
                continue
            if parameters.get("MODE") != group["mode"]:
                problems.append(f"{port} mode {parameters.get('MODE')}")
            for key, value in group.get("settings", {}).items():
                if parameters.get(key) != value:
                    problems.append(f"{port} {key} {parameters.get(key)}")
            delay = int(parameters.get("DELAY.DEL_VALUE", "0"), 2)
            if isinstance(taps, int) and delay != taps:
                problems.append(f"{port} delay {delay} taps, {taps} expected")
        summary = f"{group['name']}: {len(matched)} pins, {group['mode']}"
        if isinstance(taps, int):
            summary += f", {taps} taps"
        if problems:
            failed += 1
            print(f"FAIL {summary}: {'; '.join(problems[:6])}")
        else:
            print(f"pass {summary}")
    print(f"check_packing: {len(groups) - failed} of {len(groups)} pin groups as the budget assumes")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
