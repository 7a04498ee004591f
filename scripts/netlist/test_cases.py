#!/usr/bin/env python3
import os
import re
import shlex
import subprocess
import sys


def read_cases(path):
    with open(path) as file:
        return [line.rstrip('\n') for line in file if line.strip() and not line.startswith('#')]


# each case line gives pass or fail, a name, a pattern the output must hold and a command
def run_case(line, build):
    fields = line.split('\t')
    if len(fields) != 4 or fields[0] not in ('pass', 'fail'):
        return False, f'unparsed line "{line}"'
    expect, name, pattern, command = fields
    arguments = shlex.split(command.replace('{build}', build))
    try:
        run = subprocess.run([sys.executable, os.path.join('scripts/netlist', arguments[0])] + arguments[1:],
                             capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return False, f'{name}: timed out'
    output = run.stdout + run.stderr
    outcome = 'pass' if run.returncode == 0 else 'fail'
    if outcome != expect:
        return False, f'{name}: exit {run.returncode}, expected to {expect}\n{output.strip()}'
    if not re.search(pattern, output, re.MULTILINE):
        return False, f'{name}: the output does not hold "{pattern}"\n{output.strip()}'
    return True, f'{name}: {"succeeds" if expect == "pass" else "fails"} as expected'


def main():
    cases, wrong, build = sys.argv[1], sys.argv[2], sys.argv[3]
    os.makedirs(build, exist_ok=True)
    passed = failed = 0
    lines = read_cases(cases)
    for line in lines:
        ok, text = run_case(line, build)
        print(f'pass {text}' if ok else f'FAIL {text}')
        passed += ok
        failed += not ok

    # the runner itself, on cases whose expectations are wrong
    for line in read_cases(wrong):
        ok, text = run_case(line, build)
        if ok:
            print(f'FAIL the runner accepts a wrong case: {text}')
            failed += 1
        else:
            print(f'pass the runner rejects a wrong case: {text.splitlines()[0]}')
            passed += 1
    print(f'netlist: {passed} passed, {failed} failed')
    return 1 if failed or not lines else 0


if __name__ == '__main__':
    sys.exit(main())
