#!/usr/bin/env python3
# Listed clock check misses

import re
import sys

# A listed miss opens its row's reason, as in "rate_b insertion clk_core 388.5 ps".
# Several are joined by commas, and the first period ends the list.
LISTED = re.compile(r"(rate_a|rate_b) ([a-z_ ]+? \S+) ([0-9]+(?:\.[0-9]+)?) ps(, |\.\s|\.$|$)")
FAILED = re.compile(r"^check_clock_tree (\S+): FAIL (.+?) (-?[0-9.]+) ps \(limit [0-9.]+\)")
TOTAL = re.compile(r"^check_clock_tree (\S+): FAIL [0-9]+ of [0-9]+ figures miss their limits$")


def listed_misses(pending, key):
    """Return {(mode, figure name): limit} of the row KEY, or an error text."""
    rows = [line.split(None, 1) for line in open(pending).read().splitlines() if line.split(None, 1)[:1] == [key]]
    if len(rows) != 1:
        return f"{pending} has {len(rows)} rows {key}"
    reason = rows[0][1] if len(rows[0]) > 1 else ""
    misses = {}
    position = 0
    while True:
        found = LISTED.match(reason, position)
        if not found:
            break
        mode, name, figure, separator = found.groups()
        misses[(mode, name)] = float(figure)
        position = found.end()
        if separator != ", ":
            break
    if not misses:
        return f"the row {key} does not open with its figures, as in 'rate_b insertion clk_core 388.5 ps'"
    return misses


def main():
    if len(sys.argv) != 3:
        print("listed figures: FAIL cannot run, usage: check_listed_figures.py KEY CHECK_LOG")
        return 2
    key, log = sys.argv[1:]
    try:
        listed = listed_misses("signoff/pending", key)
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"listed figures: FAIL cannot run, {error}")
        return 2
    if isinstance(listed, str):
        print(f"listed figures: FAIL cannot run, {listed}")
        return 2

    # Hold every failed figure to its listed one
    failed = False
    seen = 0
    for line in lines:
        found = FAILED.match(line)
        if TOTAL.match(line) or not found:
            continue
        seen += 1
        mode, name, value = found.group(1), found.group(2), float(found.group(3))
        figure = listed.get((mode, name))
        if figure is None:
            print(f"listed figures: FAIL {mode} {name} {value:.1f} ps is not listed in the row {key}")
            failed = True
        elif value > figure:
            print(f"listed figures: FAIL {mode} {name} {value:.1f} ps is worse than the listed {figure:.1f} ps")
            failed = True
        else:
            print(f"listed figures: {mode} {name} {value:.1f} ps within the listed {figure:.1f} ps")
    if not seen:
        print(f"listed figures: FAIL cannot run, no failed figure found in {log}")
        return 2
    print("listed figures: FAIL" if failed else "listed figures: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
