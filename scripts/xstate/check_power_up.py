#!/usr/bin/env python3
"""Fails when the translated netlist gives a register a power-up value that
the rtl does not give it, since Icarus would then start it known instead of x.

usage: check_power_up.py netlist.v rtl.sv...
"""
import re
import sys

TYPES = r'(?:logic|bit|reg|int|integer|byte|shortint|longint|[A-Za-z_]\w*_t)'
DECLARATION = re.compile(
    r'^\s*(?:\(\*.*?\*\)\s*)*(?:(?:var|static)\s+)?' + TYPES +
    r'\s*(?:signed|unsigned)?\s*(?:\[[^\]]*\]\s*)*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=(?!=)', re.S)
MORE_NAMES = re.compile(r',\s*([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*=(?!=)')
LEADING_KEYWORDS = re.compile(r'^(?:\s*(?:end\w*|begin|generate|else)\b(?:\s*:\s*\w+)?)+')
TARGET = re.compile(r'([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*(?<![<>!=])=(?!=)')


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def initial_bodies(text):
    """Yields the statement of every initial procedure."""
    for match in re.finditer(r'\binitial\b', text):
        rest = text[match.end():]
        opening = re.match(r'\s*begin\b', rest)
        if not opening:
            yield rest[:rest.find(';') + 1]
            continue
        depth = 0
        for word in re.finditer(r'\b(begin|end)\b', rest):
            depth += 1 if word.group(1) == 'begin' else -1
            if depth == 0:
                yield rest[:word.end()]
                break


def rtl_power_up(paths):
    """Module name -> names that have a power-up value in the source."""
    modules = {}
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        for module in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            names = modules.setdefault(module.group(1), set())
            body = module.group(2)
            for statement in body.split(';'):
                statement = LEADING_KEYWORDS.sub('', statement)
                declared = DECLARATION.match(statement)
                if declared and not re.match(r'\s*(assign|return|for|if|else)\b', statement):
                    names.add(declared.group(1))
                    names.update(MORE_NAMES.findall(statement[declared.end():]))
            for initial in initial_bodies(body):
                names.update(TARGET.findall(initial))
    return modules


def netlist_power_up(path):
    """Yields (module, register, value) for every power-up value in the netlist,
    and (module, None, line) for an initial procedure that is not understood."""
    module = None
    in_initial = False
    with open(path) as netlist:
        for line in netlist:
            header = re.match(r'\s*module\s+\\?(\S+?)\s*\(', line)
            if header:
                module = header.group(1).split('$')[0]
                continue
            if in_initial:
                if re.match(r'\s*end\s*$', line):
                    in_initial = False
                    continue
                word = re.match(r'\s*(\\\S+|\w+)\s*(?:\[[^\]]*\]\s*)*=\s*([^;]+);', line)
                if word:
                    yield module, word.group(1), word.group(2)
                else:
                    yield module, None, line.strip()
                continue
            if re.match(r'\s*initial\s+begin\s*$', line):
                in_initial = True
                continue
            if re.match(r'\s*initial\b', line):
                yield module, None, line.strip()
                continue
            register = re.match(r'\s*reg\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*=\s*([^;]+);', line)
            if register:
                yield module, register.group(1), register.group(2)


def variable(name):
    """Source variable of a netlist name: the last part of the hierarchical
    name, without the indices of its generate scopes."""
    return re.sub(r'\[\d+\]$', '', name.lstrip('\\').split('.')[-1])


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    known = rtl_power_up(sys.argv[2:])
    registers = 0
    tables = set()
    problems = []
    for module, name, value in netlist_power_up(sys.argv[1]):
        if name is None:
            problems.append(f'{module}: initial procedure not understood: {value}')
        elif name.startswith('\\$auto$proc_rom'):
            # case statements that yosys turned into constant tables
            tables.add((module, name))
        elif module not in known:
            problems.append(f'{module} {variable(name)}: module not found in the rtl')
        elif variable(name) not in known[module]:
            problems.append(f'{module} {variable(name)}: power-up value {value} in the netlist, none in the rtl')
        else:
            registers += 1
    for problem in problems:
        print(problem)
    if problems:
        print(f'power-up values: {len(problems)} not found in the rtl')
        return 1
    print(f'power-up values: {registers} registers, each with its power-up value in the rtl, '
          f'and {len(tables)} constant case tables')
    return 0


if __name__ == '__main__':
    sys.exit(main())
