# Hand-off abstract routed by a consumer

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import traceback

DESIGN = "canastero_dsm"
RUN_TIMEOUT_S = 600

# Block pins that the consumer top wires, with the edge and layer of the specification's pin plan
PINS = (
    ("smp_valid", "north", "M5"),
    ("smp_ready", "north", "M5"),
    ("smp_data[63]", "north", "M5"),
    ("axi_awaddr[2]", "north", "M5"),
    ("axi_rdata[31]", "north", "M5"),
    ("clk_ctl_out", "north", "M5"),
    ("clk_a", "south", "M5"),
    ("ser_data[0]", "south", "M5"),
    ("clk_ser_out", "south", "M5"),
    ("obs_in_data[0]", "west", "M6"),
    ("obs_in_data[1]", "west", "M6"),
    ("obs_in_data[511]", "west", "M6"),
    ("obs_out_data[0]", "east", "M6"),
    ("obs_out_data[511]", "east", "M6"),
)

# Pin access figures of the router, printed for the block
ACCESS_FIGURES = ("macroGenAp", "macroValidPlanarAp", "macroValidViaAp", "macroNoAp")


class CheckError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as source:
        return source.read().splitlines()


# Place and route the consumer, and print its progress lines as they come
def route(lef, out, threads):
    log = os.path.join(out, "route.log")
    results = os.path.join(out, "results.txt")
    if os.path.exists(results):
        os.remove(results)
    environment = dict(os.environ, ROUTE_LEF=lef, ROUTE_OUT=out, ROUTE_THREADS=str(threads))
    try:
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "scripts/check_handoff_route.tcl"],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    timer = threading.Timer(RUN_TIMEOUT_S, process.kill)
    timer.start()
    with open(log, "w") as output:
        for line in process.stdout:
            output.write(line)
            if line.startswith("check_handoff_route:"):
                print(line.rstrip(), flush=True)
    status = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise CheckError(f"the run went past {RUN_TIMEOUT_S} s, see {log}")
    lines = read_lines(log)
    if status != 0 or not os.path.isfile(results):
        errors = [line for line in lines if "ERROR" in line or "Error" in line or "FAIL" in line]
        raise CheckError(f"the run ended with status {status}: {'; '.join(errors[-3:]) or 'no message'}, see {log}")
    return lines, read_lines(results)


def access_summary(log_lines):
    figures = {}
    for line in log_lines:
        match = re.fullmatch(r"#(\w+)\s*=\s*(\d+)", line.strip())
        if match and match.group(1) in ACCESS_FIGURES:
            figures[match.group(1)] = int(match.group(2))
    return figures


# Judge each pin from the results of the run
def judge(log_lines, result_lines):
    wired = {}
    outcome = {}
    step = None
    violations = None
    for line in result_lines:
        words = line.split()
        if words[:1] == ["wired"] and len(words) == 4:
            wired[words[1]] = (words[2], words[3])
        elif words[:1] == ["step"] and len(words) >= 3:
            step = (words[1], words[2], " ".join(words[3:]))
        elif words[:1] == ["violations"] and len(words) == 3:
            violations = (int(words[1]), int(words[2]))
        elif (words[:1] == ["pin"] and len(words) == 10 and words[4::2] == ["connected", "inside", "violations"]):
            outcome[words[1]] = {"connected": words[5] == "1", "inside": int(words[7]), "violations": int(words[9])}
        else:
            raise CheckError(f"a results line cannot be read: {line}")
    if step is None:
        raise CheckError("the results name no routing step")

    # Name the pins without an access point, or fail where pin access stopped for another reason
    unreached = set()
    if step[:2] == ("pin_access", "failed"):
        unreached = set(re.findall(rf"No access point for u_block/(\S+) \({DESIGN}\)", "\n".join(log_lines)))
        if not unreached:
            raise CheckError(f"pin access stopped without naming a pin: {step[2]}")
    elif step[:2] == ("route", "failed"):
        raise CheckError(f"routing stopped: {step[2]}")
    elif step[:2] != ("route", "passed") or violations is None:
        raise CheckError(f"the results end at step {' '.join(step)}")
    elif violations[0] != violations[1]:
        raise CheckError(f"the router counts {violations[0]} violations but stored {violations[1]}")

    # Give each pin of the plan a verdict
    misses = 0
    print(f"{'pin':18} {'edge':6} {'layer':5} {'connected':9} {'inside':>6} {'violations':>10}  verdict")
    for name, edge, layer in PINS:
        reasons = []
        if name not in wired:
            reasons.append("not wired, the abstract has no such pin")
        elif wired[name] != (edge, layer):
            reasons.append(f"on {wired[name][1]} {wired[name][0]}, the pin plan puts it on {layer} {edge}")
        if name in unreached:
            reasons.append("the router found no access point")
        elif step[0] == "pin_access" and name in wired:
            reasons.append("not routed, pin access stopped")
        result = outcome.get(name)
        if result:
            if not result["connected"]:
                reasons.append("open, no wire joins the pin to its cell")
            if result["inside"]:
                reasons.append(f"{result['inside']} wire shapes cross the obstruction")
            if result["violations"]:
                reasons.append(f"{result['violations']} router violations within 1 um")
        elif name in wired and step[0] == "route":
            reasons.append("no result")
        place = wired.get(name, ("-", "-"))
        figures = ("yes" if result["connected"] else "no", result["inside"], result["violations"]) if result \
            else ("-", "-", "-")
        verdict = "PASS" if not reasons else "FAIL " + "; ".join(reasons)
        print(f"{name:18} {place[0]:6} {place[1]:5} {figures[0]:9} {figures[1]:>6} {figures[2]:>10}  {verdict}")
        misses += bool(reasons)
    for name in sorted(set(wired) - {pin[0] for pin in PINS}):
        print(f"check_handoff_route: FAIL pin {name} is wired but not in the pin list")
        misses += 1
    if violations and violations[0]:
        print(f"check_handoff_route: the router leaves {violations[0]} violations in all")
    return misses, violations[0] if violations else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=f"views/{DESIGN}.lef")
    parser.add_argument("--out", default="build/scripts/handoff_route")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    lef = os.path.abspath(args.lef)
    if not os.path.isfile(lef):
        raise CheckError(f"{args.lef} does not exist")
    print(f"check_handoff_route: routing {len(PINS)} signal pins of {args.lef} to cells outside the block, "
          f"log in {os.path.join(args.out, 'route.log')}", flush=True)
    print("check_handoff_route: the M7 supply pins are left out, since the chip's power grid and not the router "
          "connects them", flush=True)

    # Route, then report the router's pin access and a verdict for each pin
    log_lines, result_lines = route(lef, os.path.abspath(args.out), args.threads)
    if "step route passed" in result_lines:
        figures = access_summary(log_lines)
        missing = [name for name in ACCESS_FIGURES if name not in figures]
        if missing:
            raise CheckError(f"the log has no pin access figure {', '.join(missing)}")
        print(f"check_handoff_route: router's pin access on the block: {figures['macroGenAp']} points generated, "
              f"{figures['macroValidPlanarAp']} planar and {figures['macroValidViaAp']} via points valid, "
              f"{figures['macroNoAp']} pins without one", flush=True)
    misses, violations = judge(log_lines, result_lines)
    elapsed = time.time() - started
    if misses or violations:
        print(f"check_handoff_route: FAIL {misses} of {len(PINS)} block pins not shown reached, "
              f"{violations} router violations, in {elapsed:.0f} s")
        return 1
    print(f"check_handoff_route: PASS the router reached all {len(PINS)} block pins with no open and no violation, "
          f"in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_handoff_route: FAIL cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_handoff_route: FAIL cannot run: the check crashed")
        sys.exit(2)
