#!/usr/bin/env python3
import argparse
import json
import sys


def read_taps(path):
    taps = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split('#', 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[1].isdigit():
                raise SystemExit(f'{path}:{number}: expected port, width and net, got "{line.strip()}"')
            taps.append((fields[0], int(fields[1])))
    return taps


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


# every tap must be an output port of its width whose bits are all driven or constant
def check(module, taps):
    driven = driven_bits(module)
    problems = []
    lines = []
    for port, width in taps:
        name = 'tap_' + port
        entry = module['ports'].get(name)
        if entry is None or entry['direction'] != 'output' or name not in module['netnames']:
            problems.append(f'tap {port}: {name} is not an output of the netlist')
            continue
        bits = entry['bits']
        if len(bits) != width:
            problems.append(f'tap {port}: {name} has {len(bits)} bits, {width} expected')
            continue
        undriven = [index for index, bit in enumerate(bits)
                    if not (bit in ('0', '1') or isinstance(bit, int) and bit in driven)]
        constant = sum(1 for bit in bits if bit in ('0', '1'))
        if undriven:
            problems.append(f'tap {port}: {len(undriven)} of {width} bits have no driver, first bit {undriven[0]}')
        else:
            lines.append(f'tap {port}: {width} bits, {constant} constant')
    return lines, problems


# a renamed tap and a tap with one driver removed must both be caught
def self_test(module, taps):
    _, base = check(module, taps)
    if base:
        print('check_taps self-test: the netlist fails the check already')
        return False

    port = 'tap_' + taps[0][0]
    renamed = dict(module)
    renamed['ports'] = dict(module['ports'])
    renamed['ports'][port + '_renamed'] = renamed['ports'].pop(port)
    _, first = check(renamed, taps)

    driven = driven_bits(module)
    targets = [bit for tap, _ in taps for bit in module['ports']['tap_' + tap]['bits'] if bit in driven]
    cut = dict(module)
    cut['cells'] = {name: cell for name, cell in module['cells'].items()
                    if not any(cell.get('port_directions', {}).get(pin) == 'output' and targets[-1] in bits
                               for pin, bits in cell['connections'].items())}
    _, second = check(cut, taps)

    print(f'check_taps self-test: renamed tap {"caught" if first else "MISSED"}, '
          f'cut driver {"caught" if second else "MISSED"}')
    return bool(first) and bool(second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('taps')
    parser.add_argument('--self-test', action='store_true')
    parser.add_argument('--top', default='fib_top')
    options = parser.parse_args()

    taps = read_taps(options.taps)
    with open(options.netlist) as file:
        design = json.load(file)
    module = design['modules'].get(options.top)
    if module is None:
        print(f'FAIL taps: module {options.top} is not in {options.netlist}')
        return 1

    if options.self_test:
        if self_test(module, taps):
            return 0
        print('FAIL taps: the tap check missed a bad netlist')
        return 1

    lines, problems = check(module, taps)
    for line in lines:
        print(line)
    for problem in problems:
        print(f'FAIL {problem}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
