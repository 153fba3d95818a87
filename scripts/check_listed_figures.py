#!/usr/bin/env python3
# Listed misses of the clock and consumer checks

import re
import sys

# A row opens with its listed misses, joined by commas and ended by the first period, as in
# "rate_b insertion clk_core 388.6 ps" (clock_tree, a ceiling) or "rate_a FF obs_in_valid hold -59.5 ps"
# (handoff_consumer, a floor)
ROWS = {
    "clock_tree": re.compile(r"(rate_a|rate_b) ([a-z_ ]+? \S+) ([0-9]+(?:\.[0-9]+)?) ps(, |\.\s|\.$|$)"),
    "handoff_consumer": re.compile(r"(rate_a|rate_b) ((?:SS|FF) \S+ (?:setup|hold)) (-[0-9]+(?:\.[0-9]+)?) ps(, |\.\s|\.$|$)"),
}
CLOCK_FAILED = re.compile(r"^check_clock_tree (\S+): FAIL (.+?) (-?[0-9.]+) ps \(limit [0-9.]+\)")
CLOCK_TOTAL = re.compile(r"^check_clock_tree \S+: FAIL [0-9]+ of [0-9]+ figures miss their limits$")
CONSUMER_MISS = re.compile(r"^check_handoff_consumer: (\S+) (SS|FF): pin (\S+) misses .+?, setup (-?[0-9.]+) ps, "
                           r"hold (-?[0-9.]+) ps$")
CONSUMER_TOTAL = re.compile(r"^check_handoff_consumer: FAIL [0-9]+ pins miss, in [0-9]+ s$")
CONSUMER_OTHER = re.compile(r"^check_handoff_consumer: (FAIL|\S+ (SS|FF): pin )")


def listed_misses(pending, key):
    """Return {(mode, figure name): figure} of the row KEY, or an error text."""
    rows = [line.split(None, 1) for line in open(pending).read().splitlines() if line.split(None, 1)[:1] == [key]]
    if len(rows) != 1:
        return f"{pending} has {len(rows)} rows {key}"
    reason = rows[0][1] if len(rows[0]) > 1 else ""
    misses = {}
    position = 0
    while True:
        found = ROWS[key].match(reason, position)
        if not found:
            break
        mode, name, figure, separator = found.groups()
        misses[(mode, name)] = float(figure)
        position = found.end()
        if separator != ", ":
            break
    if not misses:
        return f"the row {key} does not open with its figures"
    return misses


def failed_figures(key, lines):
    """Return [(mode, figure name, value)] of the failed figures, or an error text for a line not understood."""
    found = []
    for line in lines:
        if key == "clock_tree":
            match = CLOCK_FAILED.match(line)
            if CLOCK_TOTAL.match(line) or not match:
                continue
            found.append((match.group(1), match.group(2), float(match.group(3))))
            continue
        match = CONSUMER_MISS.match(line)
        if match:
            mode, corner, pin, setup, hold = match.groups()
            for kind, value in (("setup", float(setup)), ("hold", float(hold))):
                if value < 0:
                    found.append((mode, f"{corner} {pin} {kind}", value))
        elif CONSUMER_OTHER.match(line) and not CONSUMER_TOTAL.match(line):
            return f"a miss that no row can list: {line}"
    return found


def main():
    arguments = sys.argv[1:]
    pending = "signoff/pending"
    if len(arguments) == 4 and arguments[0] == "--pending":
        pending = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2 or arguments[0] not in ROWS:
        print(f"listed figures: FAIL cannot run, usage: check_listed_figures.py [--pending FILE] "
              f"{{{','.join(ROWS)}}} CHECK_LOG")
        return 2
    key, log = arguments
    try:
        listed = listed_misses(pending, key)
        lines = open(log).read().splitlines()
    except OSError as error:
        print(f"listed figures: FAIL cannot run, {error}")
        return 2
    if isinstance(listed, str):
        print(f"listed figures: FAIL cannot run, {listed}")
        return 2
    found = failed_figures(key, lines)
    if isinstance(found, str):
        print(f"listed figures: FAIL {found}")
        return 1
    if not found:
        print(f"listed figures: FAIL cannot run, no failed figure found in {log}")
        return 2

    # Hold every failed figure to its listed one: a ceiling for the clock check, a floor for slacks
    failed = False
    for mode, name, value in found:
        figure = listed.get((mode, name))
        worse = figure is not None and (value > figure if key == "clock_tree" else value < figure)
        if figure is None:
            print(f"listed figures: FAIL {mode} {name} {value:.1f} ps is not listed in the row {key}")
            failed = True
        elif worse:
            print(f"listed figures: FAIL {mode} {name} {value:.1f} ps is worse than the listed {figure:.1f} ps")
            failed = True
        else:
            print(f"listed figures: {mode} {name} {value:.1f} ps within the listed {figure:.1f} ps")
    print("listed figures: FAIL" if failed else "listed figures: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
