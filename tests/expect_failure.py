#!/usr/bin/env python3
# ============================================================================
# expect_failure.py   Passes only where a check fails on its planted fault
# ============================================================================

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--fail-line", required=True, help="regular expression of the failing line")
    parser.add_argument("--mentions", help="file of names, one of which the output must hold")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(options.log, "w") as log:
        log.write(result.stdout)

    faults = []
    if result.returncode == 0:
        faults.append("the check passed")
    if not re.search(options.fail_line, result.stdout, re.MULTILINE):
        faults.append(f"no line matches {options.fail_line!r}")
    if options.mentions:
        with open(options.mentions) as text:
            names = [line.strip() for line in text if line.strip()]
        if not names or not any(name in result.stdout for name in names):
            faults.append(f"none of the {len(names)} planted names is reported")

    if faults:
        print(f"FAIL  {' '.join(command[:2])}: {'; '.join(faults)} (log {options.log})")
        return 1
    print(f"ok    failed as it should, exit {result.returncode} (log {options.log})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
