#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_hold.py")
STATUS = {"pass": 0, "fail": 1, "error": 2}


def read(path):
    with open(path) as handle:
        return handle.read()


def case_list(path):
    for line in read(path).splitlines():
        if line.strip():
            name, expected, rest = line.split(None, 2)
            if expected not in STATUS:
                raise ValueError(f"{name}: expected pass, fail or error, not {expected}")
            yield name, expected, [text.strip() for text in rest.split("|")]


def inputs(name, folder):
    # a variant (case.variant) takes the files of its case unless it has its own
    stem = name.split(".")[0]
    paths = []
    for what in ("report", "netlist", "clocks"):
        own = os.path.join(folder, f"{name}.{what}.json")
        paths += [f"--{what}", own if os.path.exists(own) else os.path.join(folder, f"{stem}.{what}.json")]
    extra = os.path.join(folder, f"{name}.args")
    if os.path.exists(extra):
        paths += shlex.split(read(extra).replace("{folder}", folder))
    return paths


def case(name, expected, texts, folder, build):
    log = os.path.join(build, f"{name}.log")
    with open(log, "w") as handle:
        code = subprocess.run([sys.executable, CHECK] + inputs(name, folder), stdout=handle,
                              stderr=subprocess.STDOUT, timeout=120).returncode
    output = read(log)
    if code != STATUS[expected]:
        return f"exit {code}, expected {STATUS[expected]} ({expected}), see {log}"
    missing = [text for text in texts if text not in output]
    if missing:
        return f"output lacks: {'; '.join(missing)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="hold check on written good and bad cases")
    parser.add_argument("--cases", required=True, help="case list: name, pass, fail or error, texts split by |")
    parser.add_argument("--build", required=True, help="folder for logs")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    folder = os.path.dirname(arguments.cases)
    passed = failed = 0
    for name, expected, texts in case_list(arguments.cases):
        try:
            problem = case(name, expected, texts, folder, arguments.build)
        except (OSError, subprocess.TimeoutExpired) as error:
            problem = str(error)
        if problem is None:
            print(f"pass {name} ({expected} as it should)")
            passed += 1
        else:
            print(f"FAIL {name}: {problem}")
            failed += 1

    print(f"hold: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
