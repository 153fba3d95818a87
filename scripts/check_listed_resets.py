#!/usr/bin/env python3
# Reset run against its listed miss

import re
import sys

RESULT = re.compile(r"^SIM FAIL resets seed \d+: (\d+) errors$")
FAILURE = re.compile(r"^FAIL [0-9.]+ ns (\S+) \[(\w+)\]: (.*)$")
TORN = re.compile(r"^(core_rst_n|core_rst_n and \w+|all resets) [01] core clocks into a coefficient write: "
                  r"table word [0-9a-f]{8}00000000, neither the old [0-9a-f]{16} nor the new [0-9a-f]{16}$")


def main():
    if len(sys.argv) != 2:
        print("check_listed_resets: FAIL cannot run, usage: check_listed_resets.py RUN_LOG")
        return 2
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"check_listed_resets: FAIL cannot run, {error}")
        return 2

    # Find the run's closing count
    counts = [int(m.group(1)) for m in map(RESULT.match, lines) if m]
    if len(counts) != 1:
        print("check_listed_resets: FAIL the run has no closing 'SIM FAIL resets' line, so it did not end as the listed miss")
        return 1

    # Require every error to be the torn coefficient write
    torn = 0
    for line in lines:
        found = FAILURE.match(line)
        if not found:
            continue
        if found.group(2) == "memory" and TORN.match(found.group(3)):
            torn += 1
        else:
            print(f"check_listed_resets: FAIL an error that is not the listed torn write: {line}")
            return 1
    if torn == 0 or torn != counts[0]:
        print(f"check_listed_resets: FAIL {torn} torn writes found against {counts[0]} errors counted")
        return 1
    print(f"check_listed_resets: {torn} errors, each a core reset 0 or 1 core clocks into a coefficient write's second half")
    return 0


if __name__ == "__main__":
    sys.exit(main())
