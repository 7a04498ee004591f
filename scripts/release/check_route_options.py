#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile

RELAXING = {"--lpf-allow-unconstrained", "--timing-allow-fail", "--out-of-context", "--ignore-loops", "--force",
            "--no-tmdriv", "--ignore-rel-clk"}
OUTPUTS = {"--json": "fib_top.json", "--report": "pnr_report.json", "--write": "routed.json",
           "--textcfg": "fib_top.config", "--log": "pnr.log"}

# records the arguments and the output variables of every call instead of
# running nextpnr
RECORDER = """#!/bin/sh
count=$(ls "$NEXTPNR_CALLS" | wc -l)
{ printf 'CLOCK_SINKS_OUT=%s\\0' "${CLOCK_SINKS_OUT:-}"; for word in "$@"; do printf '%s\\0' "$word"; done; } \\
  > "$NEXTPNR_CALLS/$count.args"
"""


def record(script, folder, seed):
    """The nextpnr calls of the route stage, with PNR_SEED set or unset."""
    work = tempfile.mkdtemp(prefix="route_options.")
    try:
        calls = os.path.join(work, "calls")
        os.makedirs(calls)
        recorder = os.path.join(work, "nextpnr-ecp5")
        with open(recorder, "w") as handle:
            handle.write(RECORDER)
        os.chmod(recorder, 0o755)
        environment = {name: value for name, value in os.environ.items() if name not in ("PNR_OPTIONS", "PNR_SEED")}
        environment.update(PATH=f"{work}:{os.environ['PATH']}", NEXTPNR_CALLS=calls)
        if seed is not None:
            environment["PNR_SEED"] = str(seed)
        result = subprocess.run(["sh", script, "route", folder], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=60)
        recorded = []
        for name in sorted(os.listdir(calls), key=lambda name: int(name.split(".")[0])):
            with open(os.path.join(calls, name)) as handle:
                recorded.append(handle.read().split("\0")[:-1])
        return result.returncode, recorded, result.stdout.strip()
    finally:
        shutil.rmtree(work, ignore_errors=True)


def values(arguments, option):
    return [arguments[index + 1] for index, word in enumerate(arguments[:-1]) if word == option]


def main():
    parser = argparse.ArgumentParser(description="route stage of the flow script with a seed and a folder of its own")
    parser.add_argument("--script", default="scripts/pnr/nextpnr.sh")
    parser.add_argument("--folder", required=True, help="output folder of the seed")
    parser.add_argument("--seed", required=True, type=int)
    arguments = parser.parse_args()

    folder = arguments.folder
    problems = []
    code, calls, output = record(arguments.script, folder, arguments.seed)
    if code != 0 or len(calls) != 1:
        print(f"route options failed: exit {code} with {len(calls)} nextpnr calls {output[:200]}")
        return 1
    options = calls[0][1:]
    sinks = calls[0][0].partition("=")[2]

    seeds = values(options, "--seed")
    if seeds != [str(arguments.seed)]:
        problems.append(f"--seed is {' '.join(seeds) or 'missing'}, not {arguments.seed}")
    for option, name in OUTPUTS.items():
        found = values(options, option)
        if found != [os.path.join(folder, name)]:
            problems.append(f"{option} is {' '.join(found) or 'missing'}, not {os.path.join(folder, name)}")
    if sinks != os.path.join(folder, "clocks.json"):
        problems.append(f"the clock insertion delays go to {sinks or 'nowhere'}, not {folder}/clocks.json")
    problems += [f"{word} relaxes the flow" for word in options
                 if word in RELAXING or "allow-fail" in word or "allow-unconstrained" in word]

    # the same call as the committed seed's, apart from the seed and the folder
    code, committed, _ = record(arguments.script, folder, None)
    if code != 0 or len(committed) != 1:
        problems.append(f"the route stage without a seed gives exit {code} and {len(committed)} nextpnr calls")
    else:
        own = [word for index, word in enumerate(options) if not (index > 0 and options[index - 1] == "--seed")]
        plain = committed[0][1:]
        plain = [word for index, word in enumerate(plain) if not (index > 0 and plain[index - 1] == "--seed")]
        if own != plain:
            problems.append("the options differ from the committed seed's by more than the seed")

    with open(os.path.join(folder, "nextpnr_command.txt"), "w") as handle:
        handle.write(f"CLOCK_SINKS_OUT={sinks} nextpnr-ecp5 {' '.join(options)}\n")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"route options of seed {arguments.seed} {'failed' if problems else 'passed'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
