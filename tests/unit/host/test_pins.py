#!/usr/bin/env python3
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = ROOT / "tests/cases/pins"
GENERATOR = ROOT / "scripts/pins/make_lpf.py"
CHECKER = ROOT / "scripts/pins/check_pins.py"


def expectation(path):
    first = path.read_text().splitlines()[0]
    if not first.startswith("# expect: "):
        raise SystemExit(f"{path}: first line must be '# expect: ...'")
    return first[len("# expect: "):]


def judge(name, expected, result):
    output = result.stdout + result.stderr
    if expected == "pass":
        good = result.returncode == 0
    else:
        good = result.returncode != 0 and expected in output
    print(f"{'pass' if good else 'FAIL'}  {name}  (exit {result.returncode}, expected {expected!r})")
    if not good:
        print("  " + output.strip().replace("\n", "\n  "))
    return good


def run(command):
    return subprocess.run([sys.executable] + [str(part) for part in command],
                          capture_output=True, text=True, cwd=ROOT)


results = []

# committed lpf matches its plan
generated = run([GENERATOR, "constraints/fib_top.pins"])
committed = (ROOT / "constraints/fib_top.lpf").read_text()
fresh = generated.returncode == 0 and generated.stdout == committed
print(f"{'pass' if fresh else 'FAIL'}  constraints/fib_top.lpf matches constraints/fib_top.pins")
if generated.returncode != 0:
    print("  " + generated.stderr.strip())
results.append(fresh)

# generator on bad plans
for plan in sorted(CASES.glob("*.pins")):
    results.append(judge(plan.name, expectation(plan), run([GENERATOR, plan.relative_to(ROOT)])))

# pin check on good and bad constraint files
for lpf in sorted(CASES.glob("*.lpf")):
    results.append(judge(lpf.name, expectation(lpf), run([CHECKER, CASES / "ports.json", lpf])))

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(0 if all(results) else 1)
