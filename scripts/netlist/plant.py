#!/usr/bin/env python3
import argparse
import json
import sys


# each line of a case: stuck, the value, a net of the netlist and its bit.
# Every cell input on that bit is tied to the value, the driver is kept
def read_case(path):
    faults = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split('#', 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or fields[0] != 'stuck' or fields[1] not in ('0', '1') or not fields[3].isdigit():
                raise ValueError(f'{path}:{number}: expected "stuck <0|1> <net> <bit>", got "{line.strip()}"')
            faults.append((fields[1], fields[2], int(fields[3])))
    if not faults:
        raise ValueError(f'{path}: no fault')
    return faults


def plant(module, value, net, index):
    entry = module['netnames'].get(net)
    if entry is None:
        raise ValueError(f'net {net} is not in the netlist')
    if index >= len(entry['bits']):
        raise ValueError(f'net {net} has {len(entry["bits"])} bits, bit {index} asked for')
    bit = entry['bits'][index]
    if not isinstance(bit, int):
        raise ValueError(f'bit {index} of {net} is the constant {bit}')
    readers = 0
    for cell in module['cells'].values():
        directions = cell.get('port_directions', {})
        for name, bits in cell['connections'].items():
            if directions.get(name) == 'input' and bit in bits:
                cell['connections'][name] = [value if item == bit else item for item in bits]
                readers += 1
    if readers == 0:
        raise ValueError(f'bit {index} of {net} has no cell input')
    return readers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--top', default='fib_top')
    options = parser.parse_args()

    try:
        faults = read_case(options.case)
        with open(options.netlist) as file:
            design = json.load(file)
        module = design['modules'].get(options.top)
        if module is None:
            raise ValueError(f'module {options.top} is not in {options.netlist}')
        for value, net, index in faults:
            readers = plant(module, value, net, index)
            print(f'plant: {net}[{index}] stuck at {value} on {readers} cell inputs')
    except (OSError, ValueError) as error:
        print(f'FAIL plant: {error}')
        return 1

    with open(options.output, 'w') as file:
        json.dump(design, file)
    return 0


if __name__ == '__main__':
    sys.exit(main())
