#!/usr/bin/env python3
# Stage slack check

import re
import sys

HEADER = re.compile(r"^stage (\S+) mode (\S+)$")
SLACK = re.compile(r"^(setup|hold) worst slack (-?[0-9.]+) ps, total negative slack (-?[0-9.]+) ps$")
NOTE = re.compile(r"^parasitics ")
EXPECTED_MODES = {"rate_a", "rate_b", "shift"}


def main():
    if len(sys.argv) != 2:
        print("usage: check_stage_slack.py SUMMARY")
        return 2
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"stage slack: cannot read {path}: {error}")
        return 2

    # Parse every line
    results = {}
    mode = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or NOTE.match(line):
            continue
        header = HEADER.match(line)
        slack = SLACK.match(line)
        if header:
            mode = header.group(2)
            results[mode] = {}
        elif slack and mode:
            results[mode][slack.group(1)] = float(slack.group(2))
        else:
            print(f"stage slack: line {number} not understood: {line}")
            return 2

    # Require setup and hold
    missing = [f"{m} {kind}" for m in sorted(EXPECTED_MODES) for kind in ("setup", "hold")
               if kind not in results.get(m, {})]
    if missing:
        print(f"stage slack: no figure for {', '.join(missing)} in {path}")
        return 2

    # Report and judge figures
    failed = False
    for m in sorted(results):
        for kind in ("setup", "hold"):
            value = results[m][kind]
            verdict = "PASS" if value >= 0 else "FAIL"
            failed = failed or value < 0
            print(f"stage slack: {m} {kind} worst slack {value:.1f} ps {verdict}")
    print("stage slack: FAIL" if failed else "stage slack: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
