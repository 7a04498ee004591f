#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from draw import read_table

ROOT = Path(__file__).resolve().parents[2]
FAILURE = re.compile(r"^(FAIL\b|check \S+ failed|%Error|%Fatal|ERROR\b)")
PATH_TOKEN = re.compile(r"(?<![\w./{}-])((?:[\w.-]+/)*[\w.-]+\.(?:sv|v|vlt|py|sh|tcl|lpf|pins|json|f|txt))(?![\w./-])")
TOOLS = ("verilator --version", "iverilog -V", "yosys -V", "python3 --version")
FLOW_GROUPS = ("constraints", "flow")


class Check:
    def __init__(self, name):
        self.name = name
        self.fixture = []
        self.build = []
        self.run = []
        self.depends = []
        self.passing = None


def read_checks(path):
    checks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ", 2)
        if len(fields) != 3 or fields[1] not in ("fixture", "build", "run", "pass", "depends"):
            raise SystemExit(f"{path}: line {number}: expected 'CHECK fixture|build|run|pass|depends TEXT'")
        name, kind, text = fields
        check = checks.setdefault(name, Check(name))
        if kind == "pass":
            check.passing = re.compile(text)
        elif kind == "depends":
            check.depends += text.split()
        else:
            getattr(check, kind).append(text)
    for check in checks.values():
        if not check.run:
            raise SystemExit(f"{path}: check {check.name} has no run command")
    return checks


def substitute(command, replacements):
    """the command with each original path replaced by its copy, and the number of places"""
    count = 0
    for original, copy in replacements.items():
        command, found = re.subn(r"(?<![\w./-])" + re.escape(original) + r"(?![\w./-])", str(copy), command)
        count += found
    return command, count


def shell(command, log, timeout):
    start = time.time()
    with open(log, "a") as output:
        output.write(f"$ {command}\n")
        output.flush()
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=timeout, errors="replace")
            text, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as error:
            text = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            code = None
        output.write(text)
        output.write(f"exit {code} after {time.time() - start:.1f} s\n")
    return code, text


def judge(check, code, text, timeout):
    """None when the run passes, else the reason it does not"""
    if code is None:
        return f"time-out after {timeout} s"
    failures = [line for line in text.splitlines() if FAILURE.match(line)]
    if failures:
        return failures[0][:160]
    if code != 0:
        last = text.strip().splitlines()[-1:] or [""]
        return f"exit {code}, {last[0].strip()[:120]}"
    if check.passing and not any(check.passing.search(line) for line in text.splitlines()):
        return f"no line matching '{check.passing.pattern}'"
    return None


def run_check(check, folder, replacements, fixture, timeout, build_timeout=None):
    """('pass' | 'fail' | 'build', detail, seconds); build commands get build_timeout"""
    start = time.time()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    log = folder / "check.log"
    for command in check.build:
        command, _ = substitute(command.replace("{dir}", str(folder)).replace("{fixture}", str(fixture)),
                                replacements)
        limit = build_timeout or timeout
        code, text = shell(command, log, limit)
        if code != 0:
            reason = f"time-out after {limit} s" if code is None else f"exit {code}"
            return "build", f"{command.split()[0]} {reason}, see {log}", time.time() - start
    summary = ""
    for command in check.run:
        command, _ = substitute(command.replace("{dir}", str(folder)).replace("{fixture}", str(fixture)),
                                replacements)
        code, text = shell(command, log, timeout)
        reason = judge(check, code, text, timeout)
        if reason:
            return "fail", reason, time.time() - start
        closing = [line for line in text.splitlines() if re.search(r"\d+ passed, \d+ failed|\d+ errors", line)]
        summary = closing[-1].strip() if closing else summary
    return "pass", summary, time.time() - start


def stamp(check, versions):
    """hash of the check's commands, the tools, the runner and every file that the commands name"""
    digest = hashlib.sha256(versions.encode() + Path(__file__).read_bytes())
    for command in check.fixture + check.build + check.run + [check.passing.pattern if check.passing else ""]:
        digest.update(command.encode() + b"\n")
        for token in PATH_TOKEN.findall(command):
            path = ROOT / token
            if path.is_file():
                digest.update(token.encode() + b"\0" + path.read_bytes())
    for token in check.depends:
        path = ROOT / token
        digest.update(token.encode() + b"\0" + (path.read_bytes() if path.is_file() else b"missing"))
    return digest.hexdigest()


def locate(lines, number, original):
    """index of the row's line in the file now, with a note when it moved, or None"""
    normal = " ".join(original.split())
    if 0 < number <= len(lines) and " ".join(lines[number - 1].split()) == normal:
        return number - 1, ""
    found = [index for index, line in enumerate(lines) if " ".join(line.split()) == normal]
    if not found:
        return None, ""
    nearest = min(found, key=lambda index: abs(index + 1 - number))
    copies = f", nearest of {len(found)} copies" if len(found) > 1 else ""
    return nearest, f"line {number} moved to {nearest + 1}{copies}"


def plant(row, folder):
    """the planted copy of the row's file, or the reason it cannot be made"""
    source = ROOT / row["file"]
    if not source.is_file():
        return None, f"{row['file']} is gone"
    text = source.read_text()
    lines = text.split("\n")
    notes = []
    changes = [(row["line"], row["original"], row["replacement"])]
    if row["line2"]:
        changes.append((row["line2"], row["original2"], row["replacement2"]))
    for number, original, replacement in changes:
        index, note = locate(lines, int(number), original)
        if index is None:
            return None, f"line {number} of {row['file']} is gone"
        if note:
            notes.append(note)
        lines[index] = replacement
    planted = "\n".join(lines)
    if planted == text:
        return None, "the replacement does not change the file"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / source.name
    copy.write_text(planted)
    return copy, "; ".join(notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run command")
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds per build command")
    parser.add_argument("--no-cache", action="store_true", help="run every baseline even if an identical run passed")
    parser.add_argument("--rows", nargs="*", help="only these row ids")
    parser.add_argument("--minimum", type=int, default=3, help="active rows the table must hold")
    arguments = parser.parse_args()

    build = Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    checks = read_checks(arguments.checks)
    rows = read_table(ROOT / arguments.table)
    active = [row for row in rows if row["status"] == "active"]
    chosen = [row for row in active if not arguments.rows or row["id"] in arguments.rows]
    passed = 0
    failed = 0
    printing = threading.Lock()

    def report(good, name, text):
        nonlocal passed, failed
        with printing:
            if good:
                passed += 1
            else:
                failed += 1
            print(f"{'pass' if good else 'FAIL'} {name}: {text}", flush=True)

    # table rules
    for row in rows:
        if row["status"] != "active":
            print(f"skip mutant_{row['id']}: {row['status']}, {row['note']}")
    if not arguments.rows and arguments.minimum:
        flow_rows = [row for row in active if row["group"] in FLOW_GROUPS]
        report(len(active) >= arguments.minimum, "table",
               f"{len(active)} active rows, at least {arguments.minimum} needed")
        report(bool(flow_rows), "table_flow", f"{len(flow_rows)} active rows in constraints or flow settings")

    # plant every row first, so that a gone line is reported before any build
    planted = []
    for row in chosen:
        name = f"mutant_{row['id']}"
        check = checks.get(row["check"])
        if check is None:
            report(False, name, f"no check named {row['check']}")
            continue
        copy, note = plant(row, build / row["id"])
        if copy is None:
            report(False, name, f"{note}; mark the row skipped and draw another")
            continue
        commands = " ".join(check.build + check.run)
        if substitute(commands, {row["file"]: copy})[1] == 0:
            report(False, name, f"check {check.name} does not read {row['file']}")
            continue
        if note:
            print(f"note {name}: {note}")
        planted.append((row, check, copy))

    versions = "\n".join(subprocess.run(tool, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True).stdout.strip() for tool in TOOLS)
    used = sorted({check.name for _, check, _ in planted})
    durations_file = build / "durations.json"
    durations = json.loads(durations_file.read_text()) if durations_file.exists() else {}

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        fixtures = {}
        for name in used:
            check = checks[name]
            if check.fixture:
                folder = build / "fixture" / name
                fixture_check = Check(name)
                fixture_check.run = check.fixture
                fixtures[name] = pool.submit(run_check, fixture_check, folder, {}, folder, arguments.timeout)

        def with_fixture(check, folder, replacements):
            fixture = build / "fixture" / check.name
            if check.name in fixtures:
                result, detail, _ = fixtures[check.name].result()
                if result != "pass":
                    return "fixture", detail, 0.0
            return run_check(check, folder, replacements, fixture, arguments.timeout, arguments.build_timeout)

        # baselines, each reused while its commands, tools and files are unchanged
        tasks = []
        baselines = {}
        for name in used:
            check = checks[name]
            key = stamp(check, versions)
            stamp_file = build / "baseline" / f"{name}.stamp"
            if not arguments.no_cache and stamp_file.exists() and stamp_file.read_text() == key:
                baselines[name] = None
                continue
            stamp_file.unlink(missing_ok=True)
            baselines[name] = [key, stamp_file, None]
            tasks.append((baselines[name], check, build / "baseline" / name, {}))

        mutants = []
        for row, check, copy in planted:
            mutants.append([row, check, None])
            tasks.append((mutants[-1], check, build / row["id"] / "check", {row["file"]: copy}))

        # longest first, by the last run's figures
        tasks.sort(key=lambda task: -durations.get(task[1].name, 60))
        for holder, check, folder, replacements in tasks:
            holder[-1] = pool.submit(with_fixture, check, folder, replacements)

        good_baseline = {}
        for name in used:
            if baselines[name] is None:
                report(True, f"baseline_{name}", "unchanged since a passing run (stamp matches)")
                good_baseline[name] = True
                continue
            key, stamp_file, future = baselines[name]
            result, detail, seconds = future.result()
            durations[name] = round(seconds)
            good_baseline[name] = result == "pass"
            if result == "pass":
                stamp_file.write_text(key)
                report(True, f"baseline_{name}", f"{detail} ({seconds:.0f} s)")
            else:
                report(False, f"baseline_{name}", f"{result} {detail} ({seconds:.0f} s)")

        for row, check, future in mutants:
            name = f"mutant_{row['id']}"
            result, detail, seconds = future.result()
            durations[check.name] = max(durations.get(check.name, 0), round(seconds))
            where = f"{row['file']}:{row['line']} {row['operator']}"
            if not good_baseline[check.name]:
                report(False, name, f"{check.name} fails without the fault, so {where} is not judged")
            elif result == "pass":
                report(False, name, f"survived, {check.name} passes with {where} ({seconds:.0f} s)")
            elif result == "build":
                report(False, name, f"{where} does not build ({detail}); mark the row skipped and draw another")
            elif result == "fixture":
                report(False, name, f"fixture of {check.name} failed: {detail}")
            else:
                report(True, name, f"{where} caught by {check.name}: {detail} ({seconds:.0f} s)")

    durations_file.write_text(json.dumps(durations, indent=1, sort_keys=True) + "\n")
    print(f"mutate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
