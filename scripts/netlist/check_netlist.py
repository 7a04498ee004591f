#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import re
import sys


def read_design(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as file:
        text = file.read()
    digest.update(text)
    return json.loads(text), digest.hexdigest()


def json_counts(module):
    return collections.Counter(cell['type'] for cell in module['cells'].values())


# the cell list of a yosys stat report: "N cells" and then "N TYPE" per type
def stat_counts(path):
    counts = collections.Counter()
    total = None
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines):
        match = re.fullmatch(r'\s*(\d+)\s+cells', line)
        if not match:
            continue
        total = int(match.group(1))
        for entry in lines[number + 1:]:
            if not entry.strip():
                break
            cell = re.fullmatch(r'\s*(\d+)\s+(\S+)', entry)
            if not cell:
                raise ValueError(f'{path}: unparsed line in the cell list: "{entry.strip()}"')
            counts[cell.group(2)] += int(cell.group(1))
        break
    if total is None:
        raise ValueError(f'{path}: no cell count')
    if sum(counts.values()) != total:
        raise ValueError(f'{path}: the cell list sums to {sum(counts.values())}, the report says {total}')
    return counts


# instances of the known cell types in the written Verilog, one per line
def verilog_counts(path, types):
    names = {('\\' + name if name.startswith('$') else name): name for name in types}
    counts = collections.Counter()
    with open(path) as file:
        for line in file:
            match = re.match(r'  (\S+) ', line)
            if match and match.group(1) in names:
                counts[names[match.group(1)]] += 1
    return counts


def driven_bits(module):
    driven = set()
    for port in module['ports'].values():
        if port['direction'] in ('input', 'inout'):
            driven.update(bit for bit in port['bits'] if isinstance(bit, int))
    for cell in module['cells'].values():
        directions = cell.get('port_directions', {})
        for name, bits in cell['connections'].items():
            if directions.get(name) in ('output', 'inout'):
                driven.update(bit for bit in bits if isinstance(bit, int))
    return driven


def compare(first_name, first, second_name, second, problems):
    for cell in sorted(set(first) | set(second)):
        if first[cell] != second[cell]:
            problems.append(f'{cell}: {first[cell]} in {first_name}, {second[cell]} in {second_name}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json', required=True)
    parser.add_argument('--stat', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--net', action='append', default=[])
    parser.add_argument('--top', default='fib_top')
    options = parser.parse_args()

    problems = []
    try:
        design, digest = read_design(options.json)
        flow = stat_counts(options.stat)
    except (OSError, ValueError) as error:
        print(f'FAIL netlist: {error}')
        return 1
    module = design.get('modules', {}).get(options.top)
    if module is None:
        print(f'FAIL netlist: module {options.top} is not in {options.json}')
        return 1

    # the json against the stat of its own synthesis, then the written copy,
    # which has no scope records
    counts = json_counts(module)
    compare('the json', counts, 'the synthesis stat', flow, problems)
    expected = collections.Counter({cell: count for cell, count in counts.items() if cell != '$scopeinfo'})
    try:
        written = verilog_counts(options.verilog, expected)
    except OSError as error:
        print(f'FAIL netlist: {error}')
        return 1
    compare('the json', expected, 'the verilog', written, problems)

    # nets that the wrapper reads by name must be there and driven
    driven = driven_bits(module)
    for net in options.net:
        entry = module['netnames'].get(net)
        if entry is None:
            problems.append(f'net {net} is not in the netlist')
            continue
        undriven = [bit for bit in entry['bits'] if not (bit in ('0', '1') or bit in driven)]
        if undriven:
            problems.append(f'net {net}: {len(undriven)} of {len(entry["bits"])} bits have no driver')

    print(f'netlist {options.json}')
    print(f'sha256 {digest}')
    for cell in sorted(counts):
        print(f'{counts[cell]:>8}  {cell}')
    print(f'{sum(counts.values()):>8}  cells')
    for problem in problems:
        print(f'FAIL netlist: {problem}')
    if not problems:
        print(f'netlist: the verilog holds the {sum(expected.values())} cells of the json, '
              f'which match the synthesis stat; {len(options.net)} nets read by name are driven')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
