# Shift-mode hold exceptions proof

import argparse
import fnmatch
import glob
import gzip
import itertools
import os
import re
import sys

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)")
MAX_DEPTH = 64


class CheckError(Exception):
    pass


def say(text):
    print(f"check_shift_exceptions: {text}", flush=True)


def read_statements(path):
    """Return the SDC's commands with continued lines joined and comments left out."""
    if not os.path.isfile(path):
        raise CheckError(f"the constraints {path} do not exist")
    statements = []
    current = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            statements.append(current.strip())
        current = ""
    return statements


def read_exceptions(path):
    """Return the D pin patterns of the hold exceptions, and whether scan_en is held at 1."""
    held = False
    patterns = []
    for statement in read_statements(path):
        if re.match(r"set_case_analysis\s+1\s+\[get_ports\s+\{?scan_en\}?\]\s*$", statement):
            held = True
        if not statement.startswith("set_false_path") or "-hold" not in statement.split():
            continue
        target = re.search(r"-to\s+\[get_pins\s+\{([^}]*)\}\]", statement)
        if not target:
            raise CheckError(f"a hold exception does not end on a named pin list: {statement}")
        for pattern in target.group(1).split():
            if not pattern.endswith("/D"):
                raise CheckError(f"a hold exception ends on {pattern}, not on a D pin")
            patterns.append(pattern[:-2])
    return held, patterns


def read_layout(path):
    """Return each instance's cell, and each net's pins, from a DEF."""
    if not os.path.isfile(path):
        raise CheckError(f"the layout {path} does not exist")
    cells = {}
    nets = {}
    pin_net = {}
    section = None
    pending = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            cells[words[1]] = words[2]
        elif section == "NETS":
            if words[0] == "-":
                pending = [words[1], line]
            elif pending is not None:
                pending[1] += line
            if pending is not None and ("+" in pending[1].split() or ";" in pending[1]):
                name, text = pending
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0].split(";")[0])
                nets[name] = pins
                for inst, pin in pins:
                    pin_net[(inst, pin)] = name
                pending = None
    if not cells or not nets:
        raise CheckError(f"the layout {path} has no components or no nets")
    return cells, nets, pin_net


def unescape(name):
    return name.replace("\\", "")


def read_next_state(liberty_dir, cell):
    """Return the next-state function of a flop cell from the kit's Liberty files."""
    for path in sorted(glob.glob(os.path.join(liberty_dir, "*SEQ*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lines:
            inside = False
            for line in lines:
                if re.match(rf"\s*cell\s*\(\s*{re.escape(cell)}\s*\)", line):
                    inside = True
                elif inside and re.match(r"\s*cell\s*\(", line):
                    break
                elif inside:
                    found = re.search(r'next_state\s*:\s*"([^"]*)"', line)
                    if found:
                        return found.group(1)
    raise CheckError(f"no next_state function for {cell} in {liberty_dir}")


def takes_d_when_enabled(function):
    """Whether the next state depends on D while SE is 1."""
    if not re.fullmatch(r"[\s()!*+A-Z]*", function):
        raise CheckError(f"the function '{function}' is not understood")
    names = sorted(set(re.findall(r"[A-Z]+", function)))
    if not {"D", "SE", "SI"} <= set(names):
        raise CheckError(f"the function '{function}' does not name D, SE and SI")
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    others = [name for name in names if name not in ("D", "SE")]
    for values in itertools.product((False, True), repeat=len(others)):
        state = dict(zip(others, values), SE=True)
        low = eval(expression, {}, dict(state, D=False))
        high = eval(expression, {}, dict(state, D=True))
        if low != high:
            return True
    return False


def trace_enable(inst, cells, nets, pin_net):
    """Return the repeaters and inversions from scan_en to a flop's SE pin, or a reason."""
    net = pin_net.get((inst, "SE"))
    inversions = 0
    repeaters = 0
    for _ in range(MAX_DEPTH):
        if net is None:
            return None, "its SE pin is not connected"
        pins = nets[net]
        if ("PIN", "scan_en") in pins:
            if inversions % 2:
                return None, f"scan_en reaches its SE pin through {inversions} inverters"
            return repeaters, ""
        drivers = [(name, pin) for name, pin in pins if name != "PIN" and pin in ("Y", "Q", "QN", "GCLK")]
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers and no scan_en"
        driver, _ = drivers[0]
        cell = cells.get(driver, "")
        if not REPEATER.match(cell):
            return None, f"net {net} is driven by {driver} ({cell}), not a buffer from scan_en"
        if INVERTER.match(cell):
            inversions += 1
        repeaters += 1
        net = pin_net.get((driver, "A"))
    return None, f"no scan_en within {MAX_DEPTH} cells"


# Prove each dropped hold check into a flop's D pin from the layout and Liberty. An exception holds only
# where scan_en, held at 1 in shift, reaches the flop's SE pin through buffers and an even number of
# inverters, and the flop's next state does not depend on D while SE is 1.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--liberty-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("layout")
    options = parser.parse_args()
    try:
        held, patterns = read_exceptions(options.sdc)
        if not patterns:
            raise CheckError(f"{options.sdc} has no hold exception into a D pin")
        cells, nets, pin_net = read_layout(options.layout)
        say(f"{len(patterns)} flop patterns under hold exceptions in {options.sdc}, "
            f"{len(cells)} instances in {options.layout}")
        names = {unescape(name): name for name in cells}
        failures = []
        if not held:
            failures.append(f"{options.sdc} does not hold scan_en at 1 by case analysis")
        functions = {}
        proven = 0
        for pattern in patterns:
            matched = sorted(name for plain, name in names.items() if fnmatch.fnmatchcase(plain, pattern))
            if not matched:
                failures.append(f"{pattern} matches no instance")
                continue
            for inst in matched:
                cell = cells[inst]
                if cell not in functions:
                    functions[cell] = read_next_state(options.liberty_dir, cell)
                if takes_d_when_enabled(functions[cell]):
                    failures.append(f"{unescape(inst)} ({cell}) takes D while SE is 1: {functions[cell]}")
                    continue
                repeaters, reason = trace_enable(inst, cells, nets, pin_net)
                if repeaters is None:
                    failures.append(f"{unescape(inst)}: {reason}")
                    continue
                say(f"{unescape(inst)} ({cell}): SE from scan_en through {repeaters} repeaters, "
                    f"next state '{functions[cell]}' free of D while SE is 1")
                proven += 1
        for failure in failures:
            say(f"FAIL {failure}")
        if failures:
            say(f"FAIL {len(failures)} exception ends not proven, {proven} proven")
            return 1
        say(f"PASS {proven} flops under shift hold exceptions take their scan input while scan_en is 1")
        return 0
    except CheckError as error:
        say(f"FAIL cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
