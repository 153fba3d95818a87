# Scan shift simulation through every chain

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

CHAIN_COUNT = 32
REPEATER_CELLS = r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_"
EXTRA_CYCLES = 48
SIMULATION_TIMEOUT_S = 1800
FLAVORS = ("L", "SL")
PHYSICAL_CELLS = ("TAPCELL_ASAP7_75t", "FILLER_ASAP7_75t", "FILLERxp5_ASAP7_75t", "DECAPx1_ASAP7_75t",
                  "DECAPx2_ASAP7_75t", "DECAPx4_ASAP7_75t", "DECAPx6_ASAP7_75t", "DECAPx10_ASAP7_75t")


class CheckError(Exception):
    pass


def say(text):
    print(f"check_scan_shift: {text}", flush=True)


def read_chains(chain_file):
    """Return each chain as its scan input, scan output and list of (instance, cell)."""
    if not os.path.isfile(chain_file):
        raise CheckError(f"the chain list {chain_file} does not exist")
    chains = {}
    current = None
    with open(chain_file) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                current = int(words[1])
                chains[current] = {"input": words[2], "output": words[3], "count": int(words[4]), "cells": []}
            elif len(words) == 5 and current is not None and int(words[0]) == current:
                chains[current]["cells"].append((words[2], words[3]))
            else:
                raise CheckError(f"{chain_file}:{number} cannot be read: {line.strip()}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{chain_file} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        flops = [cell for name, cell in chain["cells"] if cell.startswith("SDF")]
        others = [cell for name, cell in chain["cells"] if not cell.startswith(("SDF", "DLL"))]
        if others:
            raise CheckError(f"chain {index} holds cells that are neither scan flops nor lockup latches: {others[:3]}")
        if len(flops) != chain["count"]:
            raise CheckError(f"chain {index} is declared with {chain['count']} flops but lists {len(flops)}")
        chain["length"] = len(flops)
    say(f"read {len(chains)} chains from {chain_file}, {sum(chain['length'] for chain in chains.values())} flops")
    return chains


def read_ports(netlist, top):
    """Return the top module's ports as name to (direction, width)."""
    if not os.path.isfile(netlist):
        raise CheckError(f"the netlist {netlist} does not exist")
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$\\]+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
            elif re.match(r"\s*(assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\\?[\w.$\[\]]+\s*\(", line):
                break
    if not ports:
        raise CheckError(f"the netlist {netlist} has no module {top} with port declarations")
    for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in ports:
            raise CheckError(f"the netlist's {top} has no port {name}")
    return ports


def cell_models(out_dir):
    """Write run-time copies of the kit's cell models, once for each threshold voltage.

    The kit gives the models for RVT alone. The copies delay the outputs of flops and latches by one
    nanosecond, because with ideal clock buffers a flop on a deeper branch of the tree would otherwise
    take its neighbour's new value in the same instant.
    """
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog",
                             "stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) != 5:
        raise CheckError(f"expected the kit's five RVT model files in {model_dir}, found {len(sources)}")
    models = []
    for flavor in ("R",) + FLAVORS:
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            text, delayed = re.subn(r"\bbuf \((QN?), ", r"buf #1 (\1, ", text)
            if "_SEQ_" in source and delayed == 0:
                raise CheckError(f"no flop output found in {source}")
            if flavor != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy = os.path.join(out_dir, os.path.basename(source).replace("_RVT_", f"_{flavor}VT_"))
            with open(copy, "w") as stream:
                stream.write(text)
            models.append(copy)
    physical = os.path.join(out_dir, "physical_cells.v")
    with open(physical, "w") as stream:
        for flavor in ("R",) + FLAVORS:
            for cell in PHYSICAL_CELLS:
                stream.write(f"module {cell}_{flavor};\nendmodule\n")
    return models + [physical]


def check_lockup_loads(netlist, chains):
    """Return the lockup latches whose output reaches more than the scan input of the next cell in the chain.

    The functional modes cut the paths that start at the lockup latches, which holds only while each latch
    drives one scan input and nothing else.
    """
    following = {}
    for chain in chains.values():
        names = [name for name, cell in chain["cells"]]
        for at, (name, cell) in enumerate(chain["cells"]):
            if cell.startswith("DLL"):
                if at + 1 >= len(names):
                    following[name] = None
                else:
                    following[name] = names[at + 1]
    if not following:
        return []
    with open(netlist) as stream:
        text = stream.read()
    loads = {}
    outputs = {}
    driven = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w.$\[\]]+)\s*\((.*?)\)\s*;", text, flags=re.S | re.M):
        cell, instance, body = match.groups()
        instance = instance.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if instance in following and pin == "Q":
                outputs[instance] = net
            elif re.match(REPEATER_CELLS, cell) and pin == "Y":
                driven[instance] = net
            else:
                loads.setdefault(net, []).append((instance, pin))

    # Follow latch outputs through repeaters
    wrong = []
    for latch, after in sorted(following.items()):
        if latch not in outputs:
            raise CheckError(f"the lockup latch {latch} of the chain list has no Q pin in {netlist}")
        reached = []
        waiting = [outputs[latch]]
        while waiting:
            net = waiting.pop()
            for instance, pin in loads.get(net, []):
                if instance in driven and pin == "A":
                    waiting.append(driven[instance])
                else:
                    reached.append((instance, pin))
        if after is None or reached != [(after.lstrip("\\"), "SI")]:
            wrong.append(f"{latch} drives {', '.join(f'{instance}/{pin}' for instance, pin in reached) or 'nothing'}")
    return wrong


def write_bench(ports, chains, top, bench, seed):
    cycles = max(chain["length"] for chain in chains.values()) + EXTRA_CYCLES
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    lengths = "\n".join(f"      {index}: chain_length = {chain['length']};" for index, chain in sorted(chains.items()))
    with open(bench, "w") as stream:
        stream.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg scan_clk = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [{CHAIN_COUNT - 1}:0] scan_in = '0;
  wire [{CHAIN_COUNT - 1}:0] scan_out;
  reg history [0:{CHAIN_COUNT - 1}][0:{cycles - 1}];
  integer cycle;
  integer chain;
  integer seed;
  integer checked [0:{CHAIN_COUNT - 1}];
  integer errors [0:{CHAIN_COUNT - 1}];
  reg expected;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  function integer chain_length(input integer index);
    case (index)
{lengths}
      default: chain_length = 0;
    endcase
  endfunction

  initial begin
    seed = {seed};
    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin
        history[chain][cycle] = $random(seed);
        scan_in[chain] = history[chain][cycle];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      #1;
      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin
        if (cycle >= chain_length(chain) - 1) begin
          expected = history[chain][cycle - chain_length(chain) + 1] ^ chain_length(chain) % 2;
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      if (cycle % 100 == 0)
        $display("PROGRESS cycle %0d of {cycles}", cycle);
    end
    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)
      $display("CHAIN %0d length %0d checked %0d errors %0d", chain, chain_length(chain), checked[chain], errors[chain]);
    $finish;
  end
endmodule
""")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the stitched netlist")
    parser.add_argument("--chains", required=True, help="the chain list of the stitching")
    parser.add_argument("--top", default="canastero_dsm")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("tb/models/fakeram*.v")),
                        help="simulation models of the SRAMs")
    parser.add_argument("--out", default="build/scripts/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    chains = read_chains(options.chains)
    ports = read_ports(options.netlist, options.top)
    if ports["scan_in"][1] != CHAIN_COUNT or ports["scan_out"][1] != CHAIN_COUNT:
        raise CheckError(f"scan_in and scan_out are {ports['scan_in'][1]} and {ports['scan_out'][1]} bits wide, "
                         f"not {CHAIN_COUNT}")
    lockup_count = sum(cell.startswith("DLL") for chain in chains.values() for name, cell in chain["cells"])
    say(f"reading the loads of {lockup_count} lockup latches")
    wrong = check_lockup_loads(options.netlist, chains)
    if wrong:
        for line in wrong:
            say(f"lockup latch {line}, not only the scan input of the next cell")
        say(f"FAIL {len(wrong)} lockup latches drive more than the next scan input")
        return 1
    say(f"every lockup latch drives only the scan input of the next cell in its chain")

    os.makedirs(options.out, exist_ok=True)
    models = cell_models(options.out)
    bench = os.path.join(options.out, "scan_shift_tb.v")
    cycles = write_bench(ports, chains, options.top, bench, options.seed)
    say(f"shifting {cycles} cycles of a random pattern into every chain, seed {options.seed}")

    # Compile and simulate
    program = os.path.join(options.out, "scan_shift.vvp")
    log_file = os.path.join(options.out, "simulation.log")
    with open(log_file, "w") as log:
        compile_command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", bench, options.netlist]
        compile_command += models + options.models
        say("compiling the netlist with the kit's cell models")
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError(f"the simulator cannot compile the netlist (status {result.returncode}), see {log_file}")
        say("simulating")
        started = time.monotonic()
        process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        output = []
        for line in process.stdout:
            log.write(line)
            output.append(line.rstrip("\n"))
            if line.startswith(("PROGRESS", "MISMATCH")):
                say(line.strip().lower())
            if time.monotonic() - started > SIMULATION_TIMEOUT_S:
                process.kill()
                raise CheckError(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
        status = process.wait()
    if status != 0:
        raise CheckError(f"the simulation stopped with status {status}, see {log_file}")

    # Judge each chain
    results = {}
    for line in output:
        match = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)$", line)
        if match:
            index, length, checked, errors = map(int, match.groups())
            results[index] = (length, checked, errors)
    if sorted(results) != list(range(CHAIN_COUNT)):
        raise CheckError(f"the simulation reported chains {sorted(results)}, see {log_file}")
    failed = [index for index, (length, checked, errors) in results.items() if errors or checked < EXTRA_CYCLES]
    for index, (length, checked, errors) in sorted(results.items()):
        say(f"chain {index}: {length} flops, {checked} bits checked, {errors} wrong")
    bits = sum(checked for length, checked, errors in results.values())
    if failed:
        say(f"FAIL {len(failed)} of {CHAIN_COUNT} chains shift wrongly: {failed}")
        return 1
    say(f"PASS {CHAIN_COUNT} of {CHAIN_COUNT} chains shift, {bits} bits checked")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say(f"FAIL cannot run: {error}")
        sys.exit(2)
