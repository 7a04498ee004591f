#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

STATEMENT = re.compile(
    r'(?P<kind>LOCATE COMP|IOBUF PORT|FREQUENCY PORT|FREQUENCY NET)\s+"(?P<name>[^"]+)"\s*(?P<rest>[^;]*);')


def read_netlist(netlist, top):
    modules = json.loads(Path(netlist).read_text())["modules"]
    if top not in modules:
        raise ValueError(f"no module {top} in {netlist}")
    return modules[top]


def port_bits(module):
    bits = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        upto = port.get("upto", 0)
        if width == 1 and offset == 0:
            bits.append(name)
            continue
        for index in range(width):
            bits.append(f"{name}[{offset + (width - 1 - index if upto else index)}]")
    return bits


def read_lpf(path):
    sites, io_types, frequencies, nets, errors = {}, {}, [], [], []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = STATEMENT.fullmatch(line)
        if not match:
            errors.append(f"line {number}: cannot parse '{line}'")
            continue
        kind, name, rest = match["kind"], match["name"], match["rest"]
        if kind == "LOCATE COMP":
            site = re.fullmatch(r'SITE\s+"([A-Z]+[0-9]+)"', rest.strip())
            if not site:
                errors.append(f"line {number}: bad site in '{line}'")
            elif name in sites:
                errors.append(f"line {number}: {name} located twice")
            else:
                sites[name] = site.group(1)
        elif kind == "IOBUF PORT":
            io_type = re.search(r"\bIO_TYPE=(\w+)", rest)
            if not io_type:
                errors.append(f"line {number}: {name} has no IO_TYPE")
            elif name in io_types:
                errors.append(f"line {number}: {name} has two IOBUF lines")
            else:
                io_types[name] = io_type.group(1)
        elif kind == "FREQUENCY PORT":
            frequencies.append((number, name))
        else:
            nets.append((number, name))
    return sites, io_types, frequencies, nets, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("lpf")
    parser.add_argument("--top", default="fib_top")
    arguments = parser.parse_args()

    try:
        module = read_netlist(arguments.netlist, arguments.top)
        bits = port_bits(module)
        sites, io_types, frequencies, nets, errors = read_lpf(arguments.lpf)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_pins: {error}", file=sys.stderr)
        return 1

    known = set(bits)
    for bit in bits:
        if bit not in sites:
            errors.append(f"{bit} has no site")
        if bit not in io_types:
            errors.append(f"{bit} has no IO_TYPE")
    for name in sorted(set(sites) | set(io_types)):
        if name not in known:
            errors.append(f"{name} is constrained but is not a port of {arguments.top}")
    for number, name in frequencies:
        if name not in known:
            errors.append(f"line {number}: clock {name} is not a port of {arguments.top}")
    for number, name in nets:
        if name not in module.get("netnames", {}):
            errors.append(f"line {number}: clock net {name} is not in the netlist")
    owners = {}
    for name, site in sites.items():
        if site in owners:
            errors.append(f"{name} and {owners[site]} share site {site}")
        owners[site] = name

    for error in errors:
        print(f"check_pins: {error}", file=sys.stderr)
    print(f"check_pins: {len(bits)} port bits, {len(sites)} sites, {len(io_types)} io types, "
          f"{len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
