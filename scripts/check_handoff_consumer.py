# Hand-off views read back by a consumer

import argparse
import os
import re
import subprocess
import sys
import time
import traceback

DESIGN = "canastero_dsm"
MODES = {"rate_a": 678.17, "rate_b": 813.80}
CORNERS = ("ss", "ff")
RUN_TIMEOUT_S = 300

# Pin rows of the specification, section Pins: edge and layer of each interface
PIN_ROWS = (
    ("north", "M5", ("smp_*", "clk_smp_out", "axi_*", "irq", "clk_ctl_out")),
    ("south", "M5", ("clk_a", "clk_b", "clk_fab", "scan_clk", "core_rst_n", "fab_rst_n", "test_mode", "scan_en",
                     "ser_*", "clk_ser_out", "scan_in*", "scan_out*")),
    ("west", "M6", ("obs_in_*",)),
    ("east", "M6", ("obs_out_*",)),
)

# Pins that no port budget covers, with the reason
UNJUDGED = (
    (("clk_a", "clk_b", "clk_fab", "scan_clk", "clk_smp_out", "clk_ser_out", "clk_ctl_out"), "clock"),
    (("core_rst_n", "axi_aresetn", "fab_rst_n"), "asynchronous reset, bounded inside by one synchronizer period"),
    (("test_mode", "scan_en"), "held by case analysis"),
    (("axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot[*]", "axi_arprot[*]"),
     "not read by the AXI slave"),
)

# Pins behind the consumer's own registers, and the kind of every other pin
REGISTERED = ("smp_valid", "ser_valid", "axi_awvalid", "axi_awready", "obs_in_valid", "obs_out_valid")
KINDS = (
    ("smp in", ("smp_data[*]",)),
    ("smp out", ("smp_ready",)),
    ("ser out", ("ser_data[*]",)),
    ("axi in", ("axi_*",), "INPUT"),
    ("axi out", ("axi_*", "irq"), "OUTPUT"),
    ("obs in", ("obs_in_data[*]",)),
    ("obs out", ("obs_out_data[*]",)),
    ("scan in", ("scan_in[*]",)),
    ("scan out", ("scan_out[*]",)),
)


class CheckError(Exception):
    pass


def matches(name, patterns):
    for pattern in patterns:
        regex = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(regex, name):
            return True
    return False


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as source:
        return source.read()


# Ports of the RTL top, one bit each
def rtl_ports(path):
    text = read_text(path)
    header = re.search(rf"module\s+{DESIGN}\b.*?\)\s*\((.*?)\);", text, flags=re.S)
    if not header:
        raise CheckError(f"{path} has no port list of {DESIGN}")
    ports = {}
    for direction, high, low, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                                 header.group(1)):
        direction = direction.upper()
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path} gave no ports")
    return ports


# Pins of the abstract: direction, use and shapes
def lef_pins(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(DESIGN)}\n(.*?)^END {re.escape(DESIGN)}$", text, flags=re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no macro {DESIGN}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), flags=re.M)
    if not size:
        raise CheckError(f"{path} gives no size of {DESIGN}")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), flags=re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


# Pins of a timing view: direction
def liberty_pins(path):
    text = read_text(path)
    if f'cell ("{DESIGN}")' not in text and f"cell({DESIGN})" not in text:
        raise CheckError(f"{path} has no cell {DESIGN}")
    pins = {}
    for name, direction in re.findall(r'\n    pin\("([^"]+)"\) \{\s*direction : (\w+);', text):
        pins[name] = direction.upper()
    if not pins:
        raise CheckError(f"{path} gave no pins")
    return pins


def edge_of(width, height, shape):
    _, x1, y1, x2, y2 = shape
    sides = []
    if abs(y2 - height) < 1e-3:
        sides.append("north")
    if abs(y1) < 1e-3:
        sides.append("south")
    if abs(x1) < 1e-3:
        sides.append("west")
    if abs(x2 - width) < 1e-3:
        sides.append("east")
    return sides


# Compare the pins of the RTL, the abstract and each timing view
def check_pins(rtl, lef, libs):
    misses = []
    expected = rtl_ports(rtl)
    width, height, pins = lef_pins(lef)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {pin["use"] for pin in pins.values()}
    print(f"check_handoff_consumer: RTL {len(expected)} ports, LEF {len(signal)} signal pins", flush=True)
    if not {"POWER", "GROUND"} <= supplies:
        misses.append(f"{lef} has no power or no ground pin")
    for name in sorted(set(expected) - set(signal)):
        misses.append(f"{lef} has no pin {name}")
    for name in sorted(set(signal) - set(expected)):
        misses.append(f"{lef} has pin {name}, which the RTL does not have")
    for name in sorted(set(expected) & set(signal)):
        pin = signal[name]
        if pin["direction"] != expected[name]:
            misses.append(f"{lef} pin {name} is {pin['direction']}, the RTL's port {expected[name]}")
        row = next(((edge, layer) for edge, layer, patterns in PIN_ROWS if matches(name, patterns)), None)
        if row is None:
            misses.append(f"pin {name} belongs to no row of the pin plan")
            continue
        if not pin["shapes"] or not all(shape[0] == row[1] and row[0] in edge_of(width, height, shape)
                                        for shape in pin["shapes"]):
            places = ", ".join(f"{shape[0]} {'/'.join(edge_of(width, height, shape)) or 'inside'}"
                               for shape in pin["shapes"]) or "no shape"
            misses.append(f"{lef} pin {name} is on {places}, the pin plan puts it on {row[1]} {row[0]}")
    for lib in libs:
        view = liberty_pins(lib)
        print(f"check_handoff_consumer: {os.path.basename(lib)} {len(view)} pins", flush=True)
        for name in sorted(set(signal) - set(view)):
            misses.append(f"{lib} has no pin {name}, which the LEF has")
        for name in sorted(set(view) - set(signal)):
            misses.append(f"{lib} has pin {name}, which the LEF does not have")
        for name in sorted(set(view) & set(signal)):
            if view[name] != signal[name]["direction"]:
                misses.append(f"{lib} pin {name} is {view[name]}, the LEF's {signal[name]['direction']}")
    return expected, misses


# Place and time the consumer in one run for a mode and corner
def time_consumer(mode, corner, views, out):
    results = os.path.join(out, f"{mode}_{corner}.txt")
    log = os.path.join(out, f"{mode}_{corner}.log")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, CONSUMER_MODE=mode, CONSUMER_CORNER=corner, CONSUMER_VIEWS=views,
                       CONSUMER_RESULTS=results)
    started = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                                     "scripts/check_handoff_consumer.tcl"], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {mode} {corner} run ran past {RUN_TIMEOUT_S} s, see {log}")
    if status != 0 or not os.path.isfile(results):
        with open(log) as lines:
            tail = [line.rstrip() for line in lines if "ERROR" in line or "FAIL" in line or "Error" in line]
        raise CheckError(f"the {mode} {corner} run ended with status {status}: "
                         f"{'; '.join(tail[-3:]) or 'no message'}, see {log}")
    slacks = {}
    for line in read_text(results).splitlines():
        words = line.split()
        if len(words) != 5 or words[0] != "pin":
            raise CheckError(f"{results} has a line it cannot read: {line}")
        slacks[words[1]] = (words[2], None if words[3] == "none" else float(words[3]),
                            None if words[4] == "none" else float(words[4]))
    print(f"check_handoff_consumer: {mode} {corner.upper()} timed {len(slacks)} pins in {time.time() - started:.1f} s",
          flush=True)
    return slacks


def kind_of(name, direction):
    if name in REGISTERED:
        return "register"
    for kind in KINDS:
        if matches(name, kind[1]) and (len(kind) < 3 or kind[2] == direction):
            return kind[0]
    return None


# Judge each pin against its budget, which the consumer's constraints hold
def judge(mode, corner, slacks, expected, rows):
    misses = []
    for name, direction in sorted(expected.items()):
        reason = next((reason for names, reason in UNJUDGED if matches(name, names)), None)
        if reason:
            continue
        if name not in slacks:
            misses.append(f"{mode} {corner.upper()}: pin {name} was not timed")
            continue
        kind = kind_of(name, direction)
        if kind is None:
            misses.append(f"{mode} {corner.upper()}: pin {name} has no kind of budget")
            continue
        _, setup, hold = slacks[name]
        row = rows.setdefault((mode, corner, kind), {"pins": 0, "setup": None, "hold": None, "misses": 0})
        row["pins"] += 1
        if setup is None or hold is None:
            misses.append(f"{mode} {corner.upper()}: pin {name} has no timed path through the view")
            row["misses"] += 1
            continue
        row["setup"] = setup if row["setup"] is None else min(row["setup"], setup)
        row["hold"] = hold if row["hold"] is None else min(row["hold"], hold)
        if setup < 0 or hold < 0:
            budget = "its register path" if kind == "register" else "its budget"
            misses.append(f"{mode} {corner.upper()}: pin {name} misses {budget}, setup {setup:.1f} ps, "
                          f"hold {hold:.1f} ps")
            row["misses"] += 1
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="views")
    parser.add_argument("--rtl", default=f"rtl/{DESIGN}.sv")
    parser.add_argument("--out", default="build/scripts/handoff_consumer")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    lef = os.path.join(args.views, f"{DESIGN}.lef")
    libs = [os.path.join(args.views, f"{DESIGN}_{mode}_{corner}.lib") for mode in MODES for corner in CORNERS]
    print(f"check_handoff_consumer: views {args.views}, RTL {args.rtl}", flush=True)

    # Compare the pins first, then place and time the consumer
    expected, misses = check_pins(args.rtl, lef, libs)
    for miss in misses:
        print(f"check_handoff_consumer: {miss}")
    if misses:
        print(f"check_handoff_consumer: FAIL {len(misses)} pin faults in the views")
        return 1
    print("check_handoff_consumer: pins of the RTL, the LEF and the four Liberty views agree", flush=True)
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            slacks = time_consumer(mode, corner, os.path.abspath(args.views), args.out)
            misses += judge(mode, corner, slacks, expected, rows)

    # Report the worst slack of each kind of pin
    print(f"{'mode':7} {'corner':6} {'kind':9} {'pins':>5} {'setup ps':>9} {'hold ps':>9} {'misses':>6}")
    order = [kind[0] for kind in KINDS] + ["register"]
    for (mode, corner, kind), row in sorted(rows.items(), key=lambda item: (item[0][0], CORNERS.index(item[0][1]),
                                                                            order.index(item[0][2]))):
        setup = "-" if row["setup"] is None else f"{row['setup']:.1f}"
        hold = "-" if row["hold"] is None else f"{row['hold']:.1f}"
        print(f"{mode:7} {corner.upper():6} {kind:9} {row['pins']:5d} {setup:>9} {hold:>9} {row['misses']:6d}")
    for miss in misses:
        print(f"check_handoff_consumer: {miss}")
    elapsed = time.time() - started
    if misses:
        print(f"check_handoff_consumer: FAIL {len(misses)} pins miss, in {elapsed:.0f} s")
        return 1
    print(f"check_handoff_consumer: PASS every budget met at SS and FF in rate_a and rate_b, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_handoff_consumer: FAIL cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_handoff_consumer: FAIL cannot run: the check crashed")
        sys.exit(2)
