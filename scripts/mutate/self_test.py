#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests/cases/mutants"
OPTIONS = {".sh": "--nextpnr", ".tcl": "--synth", ".lpf": "--lpf"}

# what the runner must print for the sample table
RUNNER_EXPECTED = [
    r"^pass baseline_sample: ",
    r"^pass mutant_1: .* caught by sample",
    r"^FAIL mutant_2: survived",
    r"^FAIL mutant_3: line 4 of .* is gone",
    r"^FAIL mutant_4: .* does not build",
    r"^skip mutant_5: equivalent",
    r"^note mutant_6: line 5 moved to 1",
    r"^pass mutant_6: ",
    r"^mutate: 3 passed, 3 failed$",
]


def python(*arguments):
    return subprocess.run([sys.executable] + [str(argument) for argument in arguments], cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def main():
    work = Path(sys.argv[1]).resolve()
    results = []

    # the flow check on the committed files, then on each bad case
    result = python(ROOT / "scripts/mutate/check_flow.py", "--work", work / "flow_good")
    good = result.returncode == 0
    print(f"{'pass' if good else 'FAIL'} flow_committed: {result.stdout.strip().splitlines()[-1]}")
    results.append(good)
    for case in sorted((CASES / "flow").iterdir()):
        expected = re.search(r"^# expect: (\w+)$", case.read_text(), re.MULTILINE)
        if case.suffix not in OPTIONS or not expected:
            print(f"FAIL flow_{case.stem}: no '# expect: CHECK' line or unknown kind of file")
            results.append(False)
            continue
        result = python(ROOT / "scripts/mutate/check_flow.py", OPTIONS[case.suffix], case,
                        "--work", work / f"flow_{case.stem}")
        good = result.returncode == 1 and re.search(rf"^check {expected.group(1)} failed", result.stdout, re.MULTILINE)
        first = [line for line in result.stdout.splitlines() if " failed (" in line][:1]
        print(f"{'pass' if good else 'FAIL'} flow_{case.stem}: exit {result.returncode}, "
              f"{first[0] if first else 'no failed check'}")
        results.append(bool(good))

    # the draw: repeatable, append-only, and a mark touches only status and note
    first, second = work / "draw_first.tsv", work / "draw_second.tsv"
    for table in (first, second):
        table.unlink(missing_ok=True)
        python(ROOT / "scripts/mutate/draw.py", "--table", table, "draw", "--seed", "7")
    same = first.exists() and first.read_text() == second.read_text() and len(first.read_text().splitlines()) == 11
    print(f"{'pass' if same else 'FAIL'} draw_repeatable: two draws with seed 7 give "
          f"{'the same ten rows' if same else 'different tables'}")
    results.append(same)
    before = first.read_text() if first.exists() else ""
    python(ROOT / "scripts/mutate/draw.py", "--table", first, "draw", "--seed", "8", "flow")
    after = first.read_text() if first.exists() else ""
    appended = after.startswith(before) and len(after.splitlines()) == len(before.splitlines()) + 1
    print(f"{'pass' if appended else 'FAIL'} draw_appends: a second draw adds one row and keeps the others")
    results.append(appended)
    python(ROOT / "scripts/mutate/draw.py", "--table", first, "mark", "3", "skipped", "sample reason")
    old_rows = [line.split("\t") for line in after.splitlines()]
    new_rows = [line.split("\t") for line in first.read_text().splitlines()]
    kept = (len(new_rows) == len(old_rows) + 1 and new_rows[3][:8] == old_rows[3][:8]
            and new_rows[3][8] == "skipped" and new_rows[3][9:14] == old_rows[3][9:14]
            and new_rows[3][14] == "sample reason" and new_rows[-1][3] == old_rows[3][3]
            and all(new_rows[index] == old_rows[index] for index in range(len(old_rows)) if index != 3))
    print(f"{'pass' if kept else 'FAIL'} mark_keeps_row: a mark changes status and note of its row only "
          f"and draws another in its group")
    results.append(kept)

    # the runner on a sample table: caught, survived, gone, unbuildable, equivalent, moved
    result = python(ROOT / "scripts/mutate/run.py", "--table", CASES / "runner/table.tsv",
                    "--checks", CASES / "runner/checks.txt", "--build", work / "runner", "--jobs", "1",
                    "--no-cache", "--minimum", "0")
    missing = [pattern for pattern in RUNNER_EXPECTED if not re.search(pattern, result.stdout, re.MULTILINE)]
    good = result.returncode == 1 and not missing
    print(f"{'pass' if good else 'FAIL'} runner_sample: exit {result.returncode}"
          + (f", missing {' | '.join(missing)}" if missing else ", every expected verdict printed"))
    if not good:
        print("  " + result.stdout.strip().replace("\n", "\n  "))
    results.append(good)

    # a build past its own limit is a failure that names the limit, not a pass or a skip
    result = python(ROOT / "scripts/mutate/run.py", "--table", CASES / "runner/table.tsv",
                    "--checks", CASES / "runner/slow_build.txt", "--build", work / "slow_build", "--jobs", "1",
                    "--no-cache", "--minimum", "0", "--timeout", "60", "--build-timeout", "1")
    good = result.returncode != 0 and re.search(r"^FAIL baseline_sample: build sleep time-out after 1 s",
                                                result.stdout, re.MULTILINE) is not None
    print(f"{'pass' if good else 'FAIL'} runner_build_limit: exit {result.returncode}, "
          f"{'the baseline build stops at its 1 s limit' if good else 'no time-out line for the build'}")
    if not good:
        print("  " + result.stdout.strip().replace("\n", "\n  "))
    results.append(good)

    print(f"self-test: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
