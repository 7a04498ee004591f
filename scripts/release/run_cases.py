#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SUMMARY = os.path.join(HERE, "summarize.py")
OPTIONS = os.path.join(HERE, "check_route_options.py")
ITEMS = "checkout synth pins bitstream netlist-smoke test-tb-full coverage-tb"


def read(path):
    with open(path) as handle:
        return handle.read()


def case_list(path):
    for line in read(path).splitlines():
        if line.strip():
            name, expected, rest = line.split(None, 2)
            if expected not in ("pass", "fail"):
                raise ValueError(f"{name}: expected pass or fail, not {expected}")
            yield name, expected, [text.strip() for text in rest.split("|")]


def summary_case(name, folder, build):
    # a variant folder replaces files of summary_base, and remove.txt deletes some
    release = os.path.join(build, name)
    shutil.rmtree(release, ignore_errors=True)
    shutil.copytree(os.path.join(folder, "summary_base"), release)
    variant = os.path.join(folder, name)
    if name != "summary_base":
        shutil.copytree(variant, release, dirs_exist_ok=True)
    removals = os.path.join(release, "remove.txt")
    if os.path.exists(removals):
        for path in read(removals).split():
            target = os.path.join(release, path)
            shutil.rmtree(target) if os.path.isdir(target) else os.remove(target)
        os.remove(removals)
    return [sys.executable, SUMMARY, "--release", release, "--seeds", "1 2 3 4", "--items", ITEMS]


def options_case(name, folder, build):
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    return [sys.executable, OPTIONS, "--script", os.path.join(folder, f"{name}.sh"), "--folder", work, "--seed", "3"]


def main():
    parser = argparse.ArgumentParser(description="release summary and route options on written cases")
    parser.add_argument("--cases", required=True, help="case list: name, pass or fail, texts split by |")
    parser.add_argument("--build", required=True, help="folder for the cases' copies and logs")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    folder = os.path.dirname(arguments.cases)
    passed = failed = 0
    for name, expected, texts in case_list(arguments.cases):
        log = os.path.join(arguments.build, f"{name}.log")
        try:
            maker = summary_case if name.startswith("summary") else options_case
            command = maker(name, folder, arguments.build)
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=120).returncode
            output = read(log)
            missing = [text for text in texts if text not in output]
            if code not in (0, 1):
                problem = f"exit {code}, see {log}"
            elif (code == 0) != (expected == "pass"):
                problem = f"{'passed' if code == 0 else 'failed'}, expected to {expected}, see {log}"
            elif missing:
                problem = f"output lacks: {'; '.join(missing)}"
            else:
                problem = None
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            problem = str(error)
        if problem is None:
            print(f"pass {name} ({'passes' if expected == 'pass' else 'fails'} as it should)")
            passed += 1
        else:
            print(f"FAIL {name}: {problem}")
            failed += 1

    print(f"release: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
