# Latency from the RTL's register structure

import argparse
import collections
import glob
import json
import os
import re
import subprocess
import sys

SAMPLE_LIMIT = 14
LOOP_LIMIT = 4
KIT_LIBRARIES = (
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_AO_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_OA_LVT_SS_nldm_*.lib*",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib",
    "fakeram_256x64.lib",
    "fakeram7_64x256.lib",
    "fakeram_256x128.lib",
)
CLOCK_PINS = {"CLK", "C", "RD_CLK", "WR_CLK", "clk"}


class CheckError(Exception):
    pass


def say(text):
    print(f"check_latency: {text}", flush=True)


def elaborate(files, top, out_dir):
    """Read the RTL with the kit's cells as boxes and write it flat as JSON."""
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for pattern in KIT_LIBRARIES:
        found = sorted(glob.glob(os.path.join(lib_dir, pattern)))
        if not found:
            raise CheckError(f"no Liberty file {pattern} in {lib_dir}")
        libraries += found
    for name in files:
        if not os.path.isfile(name):
            raise CheckError(f"the RTL file {name} does not exist")
    os.makedirs(out_dir, exist_ok=True)
    json_file = os.path.join(out_dir, "design.json")
    commands = [f"read_liberty -lib {library}" for library in libraries]
    commands += [f"read_slang --top {top} {' '.join(files)}", f"hierarchy -top {top}", "proc", "flatten",
                 "opt_clean", f"write_json {json_file}"]
    log_file = os.path.join(out_dir, "yosys.log")
    say(f"elaborating {len(files)} RTL files with top {top}")
    with open(log_file, "w") as log:
        result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CheckError(f"Yosys failed on the RTL (status {result.returncode}), see {log_file}")
    with open(json_file) as stream:
        design = json.load(stream)
    if top not in design.get("modules", {}):
        raise CheckError(f"{json_file} holds no module {top}")
    return design["modules"][top]


class Graph:
    """Bits of the flat design, with each cell joining its input bits to its output bits, through a register or not."""

    def __init__(self, module, exclude):
        self.readers = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.cells = []
        self.names = []
        self.registers = 0
        self.excluded = 0
        self.net_names = {}
        for net, data in module["netnames"].items():
            for bit in data["bits"]:
                if isinstance(bit, int) and (bit not in self.net_names
                                             or net.count("$") < self.net_names[bit].count("$")):
                    self.net_names[bit] = net
        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"the cell {name} of type {kind} has no pin directions")
            if kind.startswith("ICG"):
                continue
            if exclude and re.search(exclude, name):
                self.excluded += 1
                continue
            inputs = []
            outputs = []
            for pin, bits in cell["connections"].items():
                wires = [bit for bit in bits if isinstance(bit, int)]
                if directions.get(pin) == "output":
                    outputs += wires
                elif pin not in CLOCK_PINS:
                    inputs += wires
            weight = 1 if self.clocked(kind, cell) else 0
            self.registers += weight
            index = len(self.cells)
            self.cells.append((inputs, outputs, weight))
            self.names.append(self.net_names.get(outputs[0], name) if weight and outputs else name)
            for bit in set(inputs):
                self.readers[bit].append(index)
            for bit in set(outputs):
                self.drivers[bit].append(index)

    @staticmethod
    def clocked(kind, cell):
        if kind.startswith("fakeram"):
            return True
        if re.match(r"\$(_)?(a|s|al)?(dff|dlatch|sr|ff)", kind, re.IGNORECASE):
            return True
        if kind.startswith("$mem"):
            return "1" in str(cell.get("parameters", {}).get("RD_CLK_ENABLE", "0"))
        return False

    def registers_on_path(self, bit):
        """Name the registers on the way back from a bit to the sources of the last search."""
        found = []
        while bit in self.came_from:
            bit, index = self.came_from[bit]
            if self.cells[index][2]:
                found.append(self.names[index])
        return list(reversed(found))

    def distances(self, sources, forward=True):
        """Return the fewest registers between the sources and every bit, by a breadth-first search."""
        fans = self.readers if forward else self.drivers
        distance = {bit: 0 for bit in sources}
        self.came_from = {}
        queue = collections.deque(sources)
        done = set()
        while queue:
            bit = queue.popleft()
            for index in fans.get(bit, ()):
                if index in done:
                    continue
                done.add(index)
                inputs, outputs, weight = self.cells[index]
                reached = distance[bit] + weight
                for other in (outputs if forward else inputs):
                    if other not in distance or reached < distance[other]:
                        distance[other] = reached
                        self.came_from[other] = (bit, index)
                        if weight:
                            queue.append(other)
                        else:
                            queue.appendleft(other)
        return distance


def bits_of(module, pattern):
    found = []
    for name, net in module["netnames"].items():
        if re.fullmatch(pattern, name):
            found += [bit for bit in net["bits"] if isinstance(bit, int)]
    if not found:
        raise CheckError(f"no net of the design matches {pattern}")
    return sorted(set(found))


def port_bits(module, name):
    if name not in module["ports"]:
        raise CheckError(f"the design has no port {name}")
    return [bit for bit in module["ports"][name]["bits"] if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="canastero_dsm")
    parser.add_argument("--out", default="build/scripts/latency")
    parser.add_argument("--decision", default=r"u_core\.g_band\[\d+\]\.u_band\.decision",
                        help="the nets that carry the decisions into the bands")
    parser.add_argument("--state", default=r"u_core\.g_band\[\d+\]\.u_band\.response",
                        help="the band outputs that the decisions return through")
    parser.add_argument("--exclude", default=r"u_snapshot\.",
                        help="cells left out of the paths, by default the snapshot unit, "
                             "which works only across a rate switch")
    parser.add_argument("files", nargs="*")
    options = parser.parse_args()
    files = options.files or sorted(glob.glob("rtl/*.sv"))
    if not files:
        raise CheckError("no RTL file given")

    module = elaborate(files, options.top, options.out)
    graph = Graph(module, options.exclude)
    say(f"{len(graph.cells)} cells, {graph.registers} of them registers or memories, "
        f"{graph.excluded} cells matching {options.exclude} left out")

    # Count sample to output
    sample_bits = port_bits(module, "smp_data")
    output_bits = port_bits(module, "ser_data")
    forward = graph.distances(sample_bits)
    reached = [forward[bit] for bit in output_bits if bit in forward]
    if len(reached) != len(output_bits):
        raise CheckError("some ser_data bits are not reached from smp_data")
    sample_latency = min(reached)
    nearest = min((forward[bit], bit) for bit in output_bits)[1]
    say(f"smp_data reaches ser_data bits after {sorted(set(reached))} registers")
    say("shortest path: " + " -> ".join(graph.registers_on_path(nearest)))

    # Count the decision loop
    decision_bits = bits_of(module, options.decision)
    state_bits = bits_of(module, options.state)
    out_of_decision = graph.distances(decision_bits)
    into_decision = graph.distances(decision_bits, forward=False)
    loops = [out_of_decision[bit] + into_decision[bit] for bit in state_bits
             if bit in out_of_decision and bit in into_decision]
    if not loops:
        raise CheckError("no band output lies on a path from the decisions back to them")
    loop_latency = min(loops)
    nearest = min((out_of_decision[bit] + into_decision[bit], bit) for bit in state_bits
                  if bit in out_of_decision and bit in into_decision)[1]
    graph.distances(decision_bits)
    first = graph.registers_on_path(nearest)
    graph.distances(decision_bits, forward=False)
    second = list(reversed(graph.registers_on_path(nearest)))
    say("shortest loop: " + " -> ".join(first + second))
    say(f"{len(decision_bits)} decision bits, {len(state_bits)} band output bits, {len(loops)} of them on the loop")

    failed = 0
    for name, value, limit, text in (
            ("sample to output", sample_latency, SAMPLE_LIMIT,
             "core clocks, registers from smp_data to ser_data counted with the accepting and output registers"),
            ("decision loop", loop_latency, LOOP_LIMIT,
             "core clocks, registers from a decision through the band outputs back to a decision")):
        passed = value <= limit
        failed += not passed
        say(f"{'PASS' if passed else 'FAIL'} {name} {value} {text} (limit {limit})")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(2)
