# Hand-off Liberty arcs against flat timing

import argparse
import os
import re
import subprocess
import sys
import time
import traceback

DESIGN = "canastero_dsm"
MODES = ("rate_a", "rate_b")
CORNERS = {"ss": "SS", "ff": "FF"}
RUN_TIMEOUT_S = 900
EXTERNAL_LOAD_FF = 4.0

# Tolerance between a view's arc and flat timing of the same path, in ps
# On run N15's views every arc met flat timing within 0.8 ps but the checks of
# axi_awvalid, whose views are up to 5.7 ps more pessimistic than flat timing
# (setup and hold alike, at SS; 2.8 ps at FF). The bound is about twice that
# largest difference.
TOLERANCE_PS = 10.0

# Port paths of each kind, with the kind of arc that their view gives
PORTS = (
    ("smp_data[0]", "input", "smp in"),
    ("smp_data[63]", "input", "smp in"),
    ("smp_ready", "output", "smp out"),
    ("ser_data[0]", "output", "ser out"),
    ("ser_valid", "output", "ser out"),
    ("axi_awvalid", "input", "axi in"),
    ("axi_wdata[31]", "input", "axi in"),
    ("axi_rdata[0]", "output", "axi out"),
    ("axi_bvalid", "output", "axi out"),
    ("obs_in_data[0]", "input", "obs in"),
    ("obs_in_data[511]", "input", "obs in"),
    ("obs_out_data[0]", "output", "obs out"),
    ("obs_out_data[511]", "output", "obs out"),
    ("clk_smp_out", "clock", "forwarded"),
    ("clk_ctl_out", "clock", "forwarded"),
)
LIBRARY_ISSUES = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                  ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
FORWARDED_SOURCES = {"clk_smp_out": "clk_core", "clk_ser_out": "clk_core", "clk_ctl_out": "clk_ctl"}


class CheckError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path) as source:
        return source.read()


# Arcs of one pin in a timing view: {(type, early or late): {table: (first row, index_2)}}
def liberty_arcs(text, pin, path):
    start = text.find(f'\n    pin("{pin}") {{')
    if start < 0:
        raise CheckError(f"{path} has no pin {pin}")
    end = text.find('\n    pin("', start + 1)
    body = text[start:end if end > 0 else len(text)]
    templates = {}
    for name, block in re.findall(r"lu_table_template\((\w+)\) \{([^}]*)\}", text):
        index = re.search(r'index_2\("([^"]*)"\)', block) or re.search(r'index_1\("([^"]*)"\)', block)
        templates[name] = index.group(1) if index else ""
    arcs = {}
    related = set()
    for group in re.findall(r"\n      timing\(\) \{(.*?)\n      \}", body, flags=re.S):
        kind = re.search(r"timing_type : (\w+);", group)
        clock = re.search(r'related_pin : "(\w+)";', group)
        if not kind or not clock:
            continue
        related.add(clock.group(1))
        timing = "early" if "sdf_cond" in group else "late"
        tables = {}
        for table, template, values in re.findall(r"(\w+)\((\w+)\) \{\s*values\(([^;]*)\);", group):
            rows = [row.strip().strip('"\\ \n').split(",") for row in values.split('",')]
            first = [float(value) for value in rows[0] if value.strip()]
            index = [float(value) for value in templates.get(template, "").split(",") if value]
            tables[table] = (first, index)
        arcs[(kind.group(1), timing)] = tables
    if len(related) != 1:
        raise CheckError(f"{path} pin {pin} has arcs from {sorted(related) or 'no clock'}")
    return arcs, related.pop()


# Value of a table's first row at a load, linear between its points
def at_load(first, index, load):
    if len(first) == 1:
        return first[0]
    if len(index) != len(first):
        raise CheckError("a table's row and its index differ in length")
    for number in range(len(index) - 1):
        if load <= index[number + 1] or number == len(index) - 2:
            low, high = index[number], index[number + 1]
            return first[number] + (first[number + 1] - first[number]) * (load - low) / (high - low)
    return first[0]


# The mode's constraints for flat timing of the measured ports
# The driving cells go, as for the views; the uncertainty goes, since the views
# leave it to their consumer; each measured port gets a delay of 0 from its
# view's clock. The forwarded clocks are defined on their own pins, where flat
# timing sees no arrival, so they give way to an output delay from their source.
def flat_constraints(text, related, out):
    measured = {port for port, _, _ in PORTS}
    kept = []
    for line in text.splitlines():
        if line.startswith(("set_driving_cell", "set_clock_uncertainty")):
            continue
        if any(f"[get_clocks {{{clock}}}]" in line or f"-name {clock} " in line
               for clock in FORWARDED_SOURCES if clock in measured):
            continue
        match = re.search(r"\[get_ports \{([^}]*)\}\]$", line)
        if line.startswith(("set_input_delay", "set_output_delay")) and match and match.group(1) in measured:
            continue
        kept.append(line)
    derates = {}
    for timing in ("early", "late"):
        match = re.search(rf"^set_timing_derate -{timing} ([\d.]+)$", text, flags=re.M) or \
            re.search(rf"^set_timing_derate -cell_delay -{timing} ([\d.]+)$", text, flags=re.M) or \
            re.search(rf"^set_timing_derate -{timing} -cell_delay ([\d.]+)$", text, flags=re.M)
        if not match:
            raise CheckError(f"the constraints give no design-wide {timing} cell derate")
        derates[timing] = float(match.group(1))
    for port, kind, _ in PORTS:
        if kind == "input":
            kept.append(f"set_input_delay 0 -clock [get_clocks {{{related[port]}}}] [get_ports {{{port}}}]")
        elif kind == "output":
            kept.append(f"set_output_delay 0 -clock [get_clocks {{{related[port]}}}] [get_ports {{{port}}}]")
        else:
            kept.append(f"set_output_delay 0 -clock [get_clocks {{{FORWARDED_SOURCES[port]}}}] [get_ports {{{port}}}]")
    with open(out, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")
    return derates


# The kit's Liberty at a corner, as the platform lists it for the flow
def kit_libraries(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libs = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group, issue in LIBRARY_ISSUES:
            libs.append(os.path.join(platform, f"asap7sc7p5t_{group}_{flavor}_{CORNERS[corner]}_nldm_{issue}"))
    for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeram_256x128"):
        libs.append(os.path.join(platform, f"{macro}.lib"))
    for lib in libs:
        if not os.path.isfile(lib):
            raise CheckError(f"the kit has no {lib}")
    return libs


# Time the measured ports flat in one run for a mode and corner
def flat_timing(mode, corner, handoff, out, related):
    sdc = os.path.join(out, f"{mode}_{corner}.sdc")
    results = os.path.join(out, f"{mode}_{corner}.txt")
    log = os.path.join(out, f"{mode}_{corner}.log")
    derates = flat_constraints(read_text(os.path.join(handoff, f"{DESIGN}.{mode}.sdc")), related, sdc)
    if os.path.exists(results):
        os.remove(results)
    ports = " ".join(f"{port} {kind} {FORWARDED_SOURCES[port] if kind == 'clock' else related[port]}"
                     for port, kind, _ in PORTS)
    environment = dict(os.environ, ARCS_LIBS=" ".join(kit_libraries(corner)),
                       ARCS_NETLIST=os.path.join(handoff, f"{DESIGN}.v"),
                       ARCS_SPEF=os.path.join(handoff, f"{DESIGN}_{corner}.spef"), ARCS_SDC=sdc, ARCS_PORTS=ports,
                       ARCS_OUT=results)
    started = time.time()
    print(f"check_handoff_arcs: {mode} {CORNERS[corner]} flat timing started", flush=True)
    # One thread: the timer crashed with four on this netlist and its SPEF
    try:
        with open(log, "w") as output:
            status = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit", "scripts/check_handoff_arcs.tcl"],
                                    env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT_S).returncode
    except FileNotFoundError:
        raise CheckError("sta is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {mode} {corner} run ran past {RUN_TIMEOUT_S} s, see {log}")
    if status != 0 or not os.path.isfile(results):
        with open(log) as lines:
            tail = [line.rstrip() for line in lines if "FAIL" in line or "Error" in line]
        raise CheckError(f"the {mode} {corner} run ended with status {status}: "
                         f"{'; '.join(tail[-3:]) or 'no message'}, see {log}")
    measured = {}
    for line in read_text(results).splitlines():
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"{results} has a line it cannot read: {line}")
        measured[(words[0], words[1], words[2])] = float(words[3])
    print(f"check_handoff_arcs: {mode} {CORNERS[corner]} flat timing done in {time.time() - started:.0f} s", flush=True)
    return measured, derates


# Pair each measured figure with the view's
def compare(mode, corner, view_path, measured, derates, rows):
    text = read_text(view_path)
    for port, kind, label in PORTS:
        arcs, _ = liberty_arcs(text, port, view_path)
        if kind == "input":
            pairs = [("setup", "setup_rising"), ("hold", "hold_rising")]
            for check, timing_type in pairs:
                tables = arcs.get((timing_type, "late"))
                if not tables:
                    raise CheckError(f"{view_path} pin {port} has no {timing_type} arc")
                for edge in ("rise", "fall"):
                    view = tables[f"{edge}_constraint"][0][0]
                    rows.append((mode, corner, label, port, f"{check} {edge}", view, measured[(port, check, edge)]))
        else:
            load = None
            for timing in ("late", "early"):
                found = [tables for (timing_type, which), tables in arcs.items()
                         if which == timing and timing_type in ("rising_edge", "combinational")]
                if len(found) != 1:
                    raise CheckError(f"{view_path} pin {port} has {len(found)} {timing} delay arcs")
                for edge in ("rise", "fall"):
                    first, index = found[0][f"cell_{edge}"]
                    # Index 0 of the load is the pin's own net, so the constraints' load adds to it
                    load = index[0] + EXTERNAL_LOAD_FF if index else None
                    view = at_load(first, index, load) * derates[timing]
                    rows.append((mode, corner, label, port, f"{timing} {edge}", view,
                                 measured[(port, timing, edge)]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/flow/handoff")
    parser.add_argument("--out", default="build/scripts/handoff_arcs")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    print(f"check_handoff_arcs: views and final netlist in {args.handoff}, tolerance {TOLERANCE_PS:.1f} ps", flush=True)
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            view_path = os.path.join(args.handoff, f"{DESIGN}_{mode}_{corner}.lib")
            text = read_text(view_path)
            related = {port: liberty_arcs(text, port, view_path)[1] for port, _, _ in PORTS}
            measured, derates = flat_timing(mode, corner, args.handoff, args.out, related)
            compare(mode, corner, view_path, measured, derates, rows)

    # Report every pair and its difference
    misses = 0
    worst = 0.0
    print(f"{'mode':7} {'corner':6} {'kind':9} {'port':18} {'arc':11} {'view ps':>9} {'flat ps':>9} {'diff ps':>8}")
    for mode, corner, label, port, arc, view, flat in rows:
        difference = view - flat
        worst = max(worst, abs(difference))
        flag = ""
        if abs(difference) > TOLERANCE_PS:
            misses += 1
            flag = "  MISS"
        print(f"{mode:7} {CORNERS[corner]:6} {label:9} {port:18} {arc:11} {view:9.2f} {flat:9.2f} {difference:8.2f}{flag}")
    elapsed = time.time() - started
    if misses:
        print(f"check_handoff_arcs: FAIL {misses} of {len(rows)} arcs differ from flat timing by more than "
              f"{TOLERANCE_PS:.1f} ps (worst {worst:.2f} ps), in {elapsed:.0f} s")
        return 1
    print(f"check_handoff_arcs: PASS {len(rows)} arcs within {TOLERANCE_PS:.1f} ps of flat timing "
          f"(worst {worst:.2f} ps), in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_handoff_arcs: FAIL cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("check_handoff_arcs: FAIL cannot run: the check crashed")
        sys.exit(2)
