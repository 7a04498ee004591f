#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
EXTRACT = os.path.join(HERE, "routed_figures.py")
CHECK = os.path.join(HERE, "check_budgets.py")
RUN_FILES = ("routed.json", "pnr_report.json", "clocks.json", "pnr.log")
STATUS = {"pass": 0, "fail": 1, "error": 2}


def case_list(path):
    with open(path) as handle:
        for line in handle.read().splitlines():
            if line.strip():
                name, expected, rest = line.split(None, 2)
                if expected not in STATUS:
                    raise ValueError(f"{name}: expected pass, fail or error, not {expected}")
                yield name, expected, [text.strip() for text in rest.split("|")]


def own_or_base(folder, name, file):
    # a variant (case.variant) takes the files of its case unless it has its own
    own = os.path.join(folder, name, file)
    return own if os.path.exists(own) else os.path.join(folder, name.split(".")[0], file)


def options(folder, name):
    path = own_or_base(folder, name, "options")
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        return dict((line.split(None, 1) + [""])[:2] for line in handle.read().splitlines() if line.strip())


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode


def case(name, expected, texts, folder, build):
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "run"))
    settings = options(folder, name)

    # the run's figures, taken as given or extracted from the case's run files
    if "figures" in settings:
        figures = os.path.normpath(os.path.join(folder, name, settings["figures"]))
        code, logs = 0, []
    else:
        absent = settings.get("absent", "").split()
        for file in RUN_FILES:
            if file not in absent:
                shutil.copy(own_or_base(folder, name, file), os.path.join(work, "run", file))
        figures = os.path.join(work, "figures.json")
        logs = [os.path.join(work, "extract.log")]
        code = run([sys.executable, EXTRACT, os.path.join(work, "run"), "--name", name, "--output", figures], logs[0])

    if code == 0:
        command = [sys.executable, CHECK, own_or_base(folder, name, "budget.json")]
        if "without-routed" not in settings:
            command += ["--routed", figures]
        logs.append(os.path.join(work, "check.log"))
        code = run(command, logs[-1])

    output = ""
    for log in logs:
        with open(log) as handle:
            output += handle.read()
    if code != STATUS[expected]:
        return f"exit {code}, expected {STATUS[expected]} ({expected}), see {logs[-1]}"
    missing = [text for text in texts if text not in output]
    if missing:
        return f"output lacks: {'; '.join(missing)}"
    return None


def main():
    parser = argparse.ArgumentParser(description="routed figures and budget check on written good and bad runs")
    parser.add_argument("--cases", required=True, help="case list: name, pass, fail or error, texts split by |")
    parser.add_argument("--build", required=True, help="folder for the assembled runs and logs")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    folder = os.path.dirname(os.path.abspath(arguments.cases))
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

    print(f"routed cases: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
