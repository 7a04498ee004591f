#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
CONFIG_BANK = 8
VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8", "LVCMOS15": "1.5", "LVCMOS12": "1.2"}
ATTRIBUTES = {"pullmode": "PULLMODE", "drive": "DRIVE", "slewrate": "SLEWRATE"}


class PlanError(Exception):
    pass


class Pin:
    def __init__(self, port, group, line, role=None, frequency=None):
        self.port = port
        self.group = group
        self.line = line
        self.role = role
        self.frequency = frequency
        self.attributes = {}
        self.site = None
        self.fixed = False


class Group:
    def __init__(self, name, banks, io_type, line):
        self.name = name
        self.banks = banks
        self.io_type = io_type
        self.line = line
        self.pins = []


def expand(name, line):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)(?::(\d+))?\])?", name)
    if not match:
        raise PlanError(f"line {line}: bad port name '{name}'")
    base, high, low = match.groups()
    if high is None:
        return [base]
    if low is None:
        return [f"{base}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


def parse_options(words, pin):
    for word in words:
        key, equals, value = word.partition("=")
        if not equals or not value:
            raise PlanError(f"line {pin.line}: cannot parse '{word}'")
        if key == "site":
            pin.site = value
            pin.fixed = True
        elif key in ATTRIBUTES:
            pin.attributes[ATTRIBUTES[key]] = value.upper()
        else:
            raise PlanError(f"line {pin.line}: unknown attribute '{key}'")


def parse_frequency(text, line):
    try:
        value = float(text)
    except ValueError:
        raise PlanError(f"line {line}: bad frequency '{text}'")
    if value <= 0:
        raise PlanError(f"line {line}: frequency must be positive")
    return value


def parse_plan(path):
    groups, nets = [], []
    group = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]

        if keyword == "group":
            if len(words) != 6 or words[2] != "banks" or words[4] != "io_type":
                raise PlanError(f"line {number}: expected 'group NAME banks B[,B] io_type TYPE'")
            try:
                banks = [int(bank) for bank in words[3].split(",")]
            except ValueError:
                raise PlanError(f"line {number}: bad bank list '{words[3]}'")
            group = Group(words[1], banks, words[5], number)
            groups.append(group)

        elif keyword in ("pin", "clock"):
            if group is None:
                raise PlanError(f"line {number}: '{keyword}' outside a group")
            if keyword == "clock":
                if len(words) < 4:
                    raise PlanError(f"line {number}: expected 'clock PORT ROLE MHZ'")
                ports = expand(words[1], number)
                if len(ports) != 1:
                    raise PlanError(f"line {number}: a clock names one pin")
                pin = Pin(ports[0], group, number, words[2], parse_frequency(words[3], number))
                parse_options(words[4:], pin)
                group.pins.append(pin)
            else:
                if len(words) < 2:
                    raise PlanError(f"line {number}: expected 'pin PORT'")
                ports = expand(words[1], number)
                for port in ports:
                    pin = Pin(port, group, number)
                    parse_options(words[2:], pin)
                    if pin.fixed and len(ports) != 1:
                        raise PlanError(f"line {number}: a fixed site names one pin")
                    group.pins.append(pin)

        elif keyword == "net":
            if len(words) != 3:
                raise PlanError(f"line {number}: expected 'net NAME MHZ'")
            nets.append((words[1], parse_frequency(words[2], number)))

        else:
            raise PlanError(f"line {number}: cannot parse '{raw.strip()}'")
    if not groups:
        raise PlanError("plan has no groups")
    return groups, nets


def load_pads(database):
    data = json.loads(Path(database).read_text())
    metadata = {(item["row"], item["col"], item["pio"]): item for item in data["pio_metadata"]}
    pads = {}
    for name, location in data["packages"][PACKAGE].items():
        item = metadata[(location["row"], location["col"], location["pio"])]
        pads[name] = {
            "bank": item["bank"],
            "function": item.get("function", ""),
            "position": (location["row"], location["col"], location["pio"]),
        }
    return pads


def role_met(role, function):
    if role == "pclk":
        return function.startswith("PCLKT")
    if role == "gpll":
        return re.fullmatch(r"[LU][LR]C_GPLL\dT_IN", function) is not None
    return function == role


def clock_pad(function):
    return role_met("pclk", function) or role_met("gpll", function)


def distance(pads, first, second):
    (row_a, col_a, _), (row_b, col_b, _) = pads[first]["position"], pads[second]["position"]
    return abs(row_a - row_b) + abs(col_a - col_b)


def assign(groups, pads):
    used = {pin.site for group in groups for pin in group.pins if pin.fixed}

    def take(pin, candidates):
        if not candidates:
            raise PlanError(f"line {pin.line}: no free pad for {pin.port} in banks {pin.group.banks}")
        pin.site = candidates[0]
        used.add(pin.site)

    # clocks first so that plain pins never take a clock pad they need
    for group in groups:
        for pin in group.pins:
            if pin.role and not pin.fixed:
                candidates = sorted(
                    (name for name, pad in pads.items()
                     if name not in used and pad["bank"] in group.banks and role_met(pin.role, pad["function"])),
                    key=lambda name: (pads[name]["bank"], pads[name]["position"]))
                take(pin, candidates)

    # plain pins nearest the group's clock, clock pads last
    for group in groups:
        anchor = next((pin.site for pin in group.pins if pin.role), None)
        for pin in group.pins:
            if pin.role or pin.fixed:
                continue
            candidates = sorted(
                (name for name, pad in pads.items() if name not in used and pad["bank"] in group.banks),
                key=lambda name: (clock_pad(pads[name]["function"]),
                                  distance(pads, name, anchor) if anchor else 0,
                                  pads[name]["bank"], pads[name]["position"]))
            take(pin, candidates)


def check(groups, pads):
    errors = []
    owners = {}
    bank_voltage = {}
    ports = set()
    for group in groups:
        if group.io_type not in VCCIO:
            errors.append(f"line {group.line}: unknown io_type {group.io_type}")
            continue
        for bank in group.banks:
            if bank == CONFIG_BANK:
                errors.append(f"line {group.line}: group {group.name} uses configuration bank {bank}")
        for pin in group.pins:
            if pin.port in ports:
                errors.append(f"line {pin.line}: {pin.port} is listed twice")
            ports.add(pin.port)
            pad = pads.get(pin.site)
            if pad is None:
                errors.append(f"line {pin.line}: {pin.port} on {pin.site}, not a {PACKAGE} pad")
                continue
            if pin.site in owners:
                errors.append(f"line {pin.line}: {pin.port} and {owners[pin.site]} share pad {pin.site}")
            owners[pin.site] = pin.port
            if pad["bank"] not in group.banks:
                errors.append(f"line {pin.line}: {pin.port} on {pin.site} in bank {pad['bank']}, "
                              f"group {group.name} allows banks {group.banks}")
            if pin.role and not role_met(pin.role, pad["function"]):
                errors.append(f"line {pin.line}: clock {pin.port} on {pin.site} "
                              f"({pad['function'] or 'no clock function'}) needs {pin.role}")
            voltage = VCCIO[group.io_type]
            previous = bank_voltage.setdefault(pad["bank"], (voltage, pin.port))
            if previous[0] != voltage:
                errors.append(f"line {pin.line}: {pin.port} needs {voltage} V in bank {pad['bank']}, "
                              f"which {previous[1]} sets to {previous[0]} V")
    return errors


def render(groups, nets, plan_path):
    lines = [f"# generated by scripts/pins/make_lpf.py from {plan_path} "
             f"and the Trellis LFE5U-85F {PACKAGE} database, do not edit", ""]
    lines.append("# clocks")
    for group in groups:
        for pin in group.pins:
            if pin.frequency:
                lines.append(f'FREQUENCY PORT "{pin.port}" {pin.frequency:g} MHZ;')
    for name, frequency in nets:
        lines.append(f'FREQUENCY NET "{name}" {frequency:g} MHZ;')
    for group in groups:
        lines += ["", f"# {group.name}"]
        for pin in group.pins:
            attributes = "".join(f" {key}={value}" for key, value in pin.attributes.items())
            lines.append(f'LOCATE COMP "{pin.port}" SITE "{pin.site}";')
            lines.append(f'IOBUF PORT "{pin.port}" IO_TYPE={group.io_type}{attributes};')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("--output", help="LPF to write, standard output when absent")
    parser.add_argument("--database", default=str(DATABASE))
    arguments = parser.parse_args()

    try:
        groups, nets = parse_plan(arguments.plan)
        pads = load_pads(arguments.database)
        assign(groups, pads)
    except (PlanError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"make_lpf: {arguments.plan}: {error}", file=sys.stderr)
        return 1

    errors = check(groups, pads)
    if errors:
        for error in errors:
            print(f"make_lpf: {arguments.plan}: {error}", file=sys.stderr)
        return 1

    text = render(groups, nets, arguments.plan)
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    count = sum(len(group.pins) for group in groups)
    banks = sorted({pads[pin.site]["bank"] for group in groups for pin in group.pins})
    print(f"make_lpf: {count} pins in banks {banks}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
