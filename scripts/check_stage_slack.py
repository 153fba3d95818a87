#!/usr/bin/env python3
# Stage slack check

import argparse
import re
import sys

HEADER = re.compile(r"^stage (\S+) mode (\S+)$")
SLACK = re.compile(r"^(setup|hold) worst slack (-?[0-9.]+) ps, total negative slack (-?[0-9.]+) ps$")
NOTE = re.compile(r"^parasitics ")
EXPECTED_MODES = {"rate_a", "rate_b", "shift"}

# A listed miss opens its row's reason, as in "rate_a setup -62.2 ps". Several
# are joined by commas, and the first period ends the list.
LISTED = re.compile(r"(\S+) (setup|hold) (-[0-9]+(?:\.[0-9]+)?) ps(, |\.\s|\.$|$)")


def listed_misses(pending, key):
    """Return {(mode, kind): figure} of the row KEY, None where there is no row, or an error text."""
    try:
        lines = open(pending).read().splitlines()
    except OSError as error:
        return f"cannot read {pending}: {error}"
    rows = [line.split(None, 1) for line in lines if line.split(None, 1)[:1] == [key]]
    if not rows:
        return None
    if len(rows) > 1:
        return f"{pending} has {len(rows)} rows {key}"
    reason = rows[0][1] if len(rows[0]) > 1 else ""

    # Read the list that opens the reason
    misses = {}
    position = 0
    while True:
        found = LISTED.match(reason, position)
        if not found:
            break
        mode, kind, figure, separator = found.groups()
        if mode not in EXPECTED_MODES:
            return f"the row {key} lists mode {mode}, which is none of {', '.join(sorted(EXPECTED_MODES))}"
        misses[(mode, kind)] = float(figure)
        position = found.end()
        if separator != ", ":
            break
    if not misses:
        return f"the row {key} does not open with its figure, as in 'rate_a setup -62.2 ps'"
    return misses


def main():
    parser = argparse.ArgumentParser(description="Judge a stage's worst slacks, with the misses that a pending row lists")
    parser.add_argument("summary")
    parser.add_argument("--listed", metavar="KEY", help="the pending row whose listed misses may stand")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    try:
        lines = open(args.summary).read().splitlines()
    except OSError as error:
        print(f"stage slack: cannot read {args.summary}: {error}")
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
        print(f"stage slack: no figure for {', '.join(missing)} in {args.summary}")
        return 2

    # Read the listed misses
    listed = {}
    if args.listed:
        listed = listed_misses(args.pending, args.listed)
        if isinstance(listed, str):
            print(f"stage slack: {listed}")
            return 2
        if listed is None:
            print(f"stage slack: {args.pending} has no row {args.listed}, so no miss is listed")
            listed = {}
        for (m, kind), figure in sorted(listed.items()):
            print(f"stage slack: {args.listed} lists {m} {kind} down to {figure:.1f} ps")

    # Report and judge figures
    failed = False
    for m in sorted(results):
        for kind in ("setup", "hold"):
            value = results[m][kind]
            figure = listed.get((m, kind))
            if value >= 0 and figure is None:
                verdict = "PASS"
            elif value >= 0:
                verdict = f"FAIL met, yet {args.listed} lists a miss of {figure:.1f} ps: take it off the row"
            elif figure is None:
                verdict = "FAIL"
            elif value >= figure:
                verdict = f"PASS listed miss, within {figure:.1f} ps"
            else:
                verdict = f"FAIL worse than the listed {figure:.1f} ps"
            failed = failed or verdict.startswith("FAIL")
            print(f"stage slack: {m} {kind} worst slack {value:.1f} ps {verdict}")
    print("stage slack: FAIL" if failed else "stage slack: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
