#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time

CHECK = re.compile(r"^check (\S+) (passed|failed)\b")


def main():
    parser = argparse.ArgumentParser(description="run unit test steps and count checks")
    parser.add_argument("--log", required=True, help="file that receives every step's output")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per step")
    parser.add_argument("steps", nargs="+", metavar="NAME=COMMAND")
    arguments = parser.parse_args()

    passed = []
    failed = []
    with open(arguments.log, "w") as log:
        for step in arguments.steps:
            name, _, command = step.partition("=")
            if not command:
                failed.append(f"{name} (no command)")
                continue
            start = time.time()
            log.write(f"step {name}: {command}\n")
            log.flush()
            try:
                result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                        text=True, timeout=arguments.timeout)
                output, code = result.stdout, result.returncode
            except subprocess.TimeoutExpired as error:
                output = error.stdout or ""
                if isinstance(output, bytes):
                    output = output.decode(errors="replace")
                code = None
            log.write(output)
            log.write(f"step {name} exit {code} after {time.time() - start:.1f} s\n\n")
            log.flush()

            step_checks = 0
            step_failed = 0
            # the same testbench under a second simulator reports under its own names
            suffix = "_icarus" if name.endswith("_icarus") else ""
            for line in output.splitlines():
                match = CHECK.match(line)
                if match:
                    step_checks += 1
                    check = match.group(1) + suffix
                    print(line.replace(match.group(1), check, 1))
                    if match.group(2) == "passed":
                        passed.append(check)
                    else:
                        failed.append(check)
                        step_failed += 1
            if code is None:
                failed.append(f"{name} (time-out)")
                print(f"check {name} failed (time-out after {arguments.timeout} s)")
            elif code != 0 and step_failed == 0:
                failed.append(f"{name} (exit {code})")
                print(f"check {name} failed (exit {code}, see {arguments.log})")
            # a step that reports nothing counts as failed, except a build step
            elif step_checks == 0 and not name.startswith("build"):
                failed.append(f"{name} (no check line)")
                print(f"check {name} failed (no check line)")

    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
