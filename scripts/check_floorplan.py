# Floorplan and scan check

import os
import re
import subprocess
import sys
import traceback

import openroad

UTILIZATION_PCT = 62.0
UTILIZATION_RANGE_PCT = (58.0, 75.0)
# Allow a routed design more, because the timing repair after the clock tree trades area for period
# (15% of area for 1% of the period, set in tools/repair_settings.tcl). The design of commit bf142b3
# went from 67.2% placed to 75.5% routed with 0 global-route overflow and 0 router violations.
ROUTED_UTILIZATION_RANGE_PCT = (58.0, 80.0)
ASPECT_RATIO = 1.4
DIE_ASPECT_TOLERANCE = 0.02
TOP_LAYER = "M7"
LOWEST_BOTTOM_LAYERS = ("M1", "M2")
SRAM_COUNTS = {"fakeram7_64x256": 2, "fakeram_256x128": 4}
TABLES_PER_BAND = 2
COLUMN_SRAMS = ("fakeram_256x64", "fakeram7_64x256")
CAPTURE_SRAM = "fakeram_256x128"
OBSERVATION_BAND_TOLERANCE = 0.01
CHAIN_COUNT = 32
CHAIN_BALANCE = 0.02
SYNCHRONIZER_FIRST_STAGE = r"\.u_sync_\w+\.stage1(\[\d+\])?\$"
STANDARD_CELL_LEFS = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)
SETTINGS = ("PLATFORM", "CORE_UTILIZATION", "CORE_ASPECT_RATIO", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "ADDITIONAL_LEFS")

# Interface port groups
PORT_GROUPS = (
    ("samples", "north", "M5", (r"smp_valid", r"smp_ready", r"smp_data\[\d+\]", r"clk_smp_out")),
    ("AXI4-Lite", "north", "M5", (r"axi_\w+(\[\d+\])?", r"irq", r"clk_ctl_out")),
    ("serializer", "south", "M5", (r"ser_valid", r"ser_data\[\d+\]", r"clk_ser_out")),
    ("clocks, resets and test", "south", "M5",
     (r"clk_a", r"clk_b", r"clk_fab", r"scan_clk", r"core_rst_n", r"fab_rst_n", r"test_mode",
      r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]")),
    ("observation in", "west", "M6", (r"obs_in_valid", r"obs_in_data\[\d+\]")),
    ("observation out", "east", "M6", (r"obs_out_valid", r"obs_out_data\[\d+\]")),
)


class CheckError(Exception):
    pass


failures = []


def report(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}", flush=True)
    if not passed:
        failures.append(name)


def note(name, text):
    print(f"{name}: NOTE {text}", flush=True)


def read_settings(config):
    if not os.path.isfile(config):
        raise CheckError(f"the flow settings {config} do not exist")
    platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    settings = {}
    for name in SETTINGS:
        command = ["make", "--no-print-directory", "-s", "-f", os.path.abspath(config),
                   "--eval", "print-%: ; @echo '$($*)'",
                   f"DESIGN_CONFIG={os.path.abspath(config)}", f"PLATFORM_DIR={platform_dir}",
                   f"print-{name}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"make cannot read {config}: {result.stderr.strip()}")
        value = result.stdout.strip()
        if value == "":
            raise CheckError(f"{config} sets no {name}")
        settings[name] = value
    print(f"settings: read {len(settings)} values from {config}", flush=True)
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except ValueError:
        raise CheckError(f"{name} = {settings[name]} is not a number")


def read_layout(def_file, settings):
    if not os.path.isfile(def_file):
        raise CheckError(f"the DEF {def_file} does not exist")
    platform_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform_lef, name) for name in STANDARD_CELL_LEFS] + settings["ADDITIONAL_LEFS"].split()
    tech = openroad.Tech()
    for lef in lefs:
        if not os.path.isfile(lef):
            raise CheckError(f"the LEF {lef} does not exist")
        tech.readLef(lef)
    design = openroad.Design(tech)
    try:
        design.readDef(def_file)
    except RuntimeError as error:
        raise CheckError(f"OpenROAD cannot read {def_file}: {error}")
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{def_file} gave no design")
    insts = list(block.getInsts())
    if not insts:
        raise CheckError(f"{def_file} holds no instance")

    # Check the component counts
    declared = {}
    ended = False
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"(COMPONENTS|PINS) (\d+) ;", line)
            if match:
                declared[match.group(1)] = int(match.group(2))
            ended = ended or line.startswith("END DESIGN")
    read = {"COMPONENTS": len(insts), "PINS": len(list(block.getBTerms()))}
    if not ended or declared != read:
        raise CheckError(f"{def_file} declares {declared} and ends {'well' if ended else 'early'}, but gave {read}")
    print(f"layout: read {def_file}, {len(insts)} instances, {len(list(block.getBTerms()))} ports", flush=True)
    return tech, design, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    utilization = number(settings, "CORE_UTILIZATION")
    report("settings:platform", settings["PLATFORM"] == "asap7", f"PLATFORM = {settings['PLATFORM']}")
    report("settings:utilization", utilization == UTILIZATION_PCT,
           f"CORE_UTILIZATION = {utilization:g}, target {UTILIZATION_PCT:g}")
    aspect = number(settings, "CORE_ASPECT_RATIO")
    report("settings:aspect", aspect == ASPECT_RATIO, f"CORE_ASPECT_RATIO = {aspect:g}, target {ASPECT_RATIO:g}")
    report("settings:top_layer", settings["MAX_ROUTING_LAYER"] == TOP_LAYER,
           f"MAX_ROUTING_LAYER = {settings['MAX_ROUTING_LAYER']}, target {TOP_LAYER}")
    report("settings:bottom_layer", settings["MIN_ROUTING_LAYER"] in LOWEST_BOTTOM_LAYERS,
           f"MIN_ROUTING_LAYER = {settings['MIN_ROUTING_LAYER']}, allowed {' or '.join(LOWEST_BOTTOM_LAYERS)}")


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_aspect = die.dy() / die.dx()
    core_aspect = core.dy() / core.dx()
    report("outline:die", abs(die_aspect / ASPECT_RATIO - 1) <= DIE_ASPECT_TOLERANCE,
           f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, height to width {die_aspect:.3f}, "
           f"target {ASPECT_RATIO:g} within {DIE_ASPECT_TOLERANCE:.0%}")
    report("outline:core", abs(core_aspect / ASPECT_RATIO - 1) <= 0.005,
           f"{microns(block, core.dx()):.2f} x {microns(block, core.dy()):.2f} um, height to width {core_aspect:.3f}")


def is_filler(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("DECAP", "FILLER", "TAPCELL"))


def is_routed(block):
    """Tell a routed design from a placed one by its signal wires."""
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")


def check_utilization(block, insts):
    core = block.getCoreArea()
    area = 0
    count = 0
    for inst in insts:
        master = inst.getMaster()
        if is_filler(master):
            continue
        area += master.getWidth() * master.getHeight()
        count += 1
    utilization = 100.0 * area / (core.dx() * core.dy())
    routed = is_routed(block)
    low, high = ROUTED_UTILIZATION_RANGE_PCT if routed else UTILIZATION_RANGE_PCT
    stage = "routed" if routed else "placed"
    report("utilization", low <= utilization <= high,
           f"{utilization:.1f}% ({count} standard cells and SRAMs over the core), allowed {low:g} to {high:g}% "
           f"when {stage} (the floorplan starts at {UTILIZATION_PCT:g}%, before the scan swap and repair)")


def pin_edge(master):
    """Return the edge of a macro's signal pins in its unrotated frame."""
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() != "SIGNAL":
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == master.getWidth():
                    edges.add("east")
                elif box.yMin() == 0:
                    edges.add("south")
                elif box.yMax() == master.getHeight():
                    edges.add("north")
                else:
                    edges.add("inside")
    if len(edges) != 1 or "inside" in edges:
        raise CheckError(f"{master.getName()} has signal pins on {sorted(edges)}, not on one edge")
    return edges.pop()


def turned_edge(edge, orientation):
    mirror_x = {"east": "west", "west": "east", "north": "north", "south": "south"}
    mirror_y = {"east": "east", "west": "west", "north": "south", "south": "north"}
    turns = {
        "R0": lambda e: e,
        "MY": lambda e: mirror_x[e],
        "MX": lambda e: mirror_y[e],
        "R180": lambda e: mirror_x[mirror_y[e]],
    }
    if orientation not in turns:
        raise CheckError(f"macro orientation {orientation} turns its pins off the east or west edge")
    return turns[orientation](edge)


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def check_macros(tech, block, macros):
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    # Count tables per band
    bands = set()
    for inst in block.getInsts():
        found = re.match(r"u_core\.g_band\\?\[(\d+)\\?\]\.", inst.getName())
        if found:
            bands.add(int(found.group(1)))
    planned = dict(SRAM_COUNTS, fakeram_256x64=TABLES_PER_BAND * len(bands))
    report("macros:count", bool(bands) and counts == planned, f"{counts}, planned {planned} for {len(bands)} bands")

    die = block.getDieArea()
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    outside = []
    off_grid = []
    unplaced = []
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(inst.getName())
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            outside.append(inst.getName() + " (beyond the die)")
        if any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            off_grid.append(inst.getName())
    report("macros:placed", not unplaced, f"{len(unplaced)} SRAMs unplaced {unplaced[:4]}")
    report("macros:inside", not outside, f"{len(outside)} SRAMs reach beyond the core {outside[:4]}")
    report("macros:grid", not off_grid, f"{len(off_grid)} SRAMs off the manufacturing grid of {grid} units {off_grid[:4]}")

    overlapping = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first.getBBox(), second.getBBox()):
                overlapping.append(f"{first.getName()} and {second.getName()}")
    report("macros:overlap", not overlapping, f"{len(overlapping)} overlapping pairs {overlapping[:4]}")

    # Check SRAM orientations
    centre = (die.xMin() + die.xMax()) / 2
    facing = {}
    for inst in macros:
        facing[inst.getName()] = turned_edge(pin_edge(inst.getMaster()), inst.getOrient())
    away = []
    for inst in macros:
        box = inst.getBBox()
        edge = facing[inst.getName()]
        if inst.getMaster().getName() in COLUMN_SRAMS:
            toward = "east" if (box.xMin() + box.xMax()) / 2 < centre else "west"
            if edge != toward:
                away.append(f"{inst.getName()} {inst.getOrient()} faces {edge}")
        elif inst.getMaster().getName() == CAPTURE_SRAM:
            partner = None
            for other in macros:
                other_box = other.getBBox()
                if other is inst or other.getMaster().getName() != CAPTURE_SRAM:
                    continue
                if other_box.yMin() >= box.yMax() or box.yMin() >= other_box.yMax():
                    continue
                gap = other_box.xMin() - box.xMax() if edge == "east" else box.xMin() - other_box.xMax()
                if gap >= 0 and (partner is None or gap < partner[0]):
                    partner = (gap, other)
            if partner is None or facing[partner[1].getName()] != {"east": "west", "west": "east"}[edge]:
                away.append(f"{inst.getName()} {inst.getOrient()} faces {edge} with no capture SRAM facing back")
    report("macros:orientation", not away, f"{len(away)} SRAMs with pins away from the core or their partner {away[:4]}")
    return facing


def check_keep_outs(block, macros, standard_cells, settings):
    halo_x = round(number(settings, "MACRO_ROWS_HALO_X") * block.getDbUnitsPerMicron())
    halo_y = round(number(settings, "MACRO_ROWS_HALO_Y") * block.getDbUnitsPerMicron())
    unplaced = [inst.getName() for inst in standard_cells if inst.getPlacementStatus() in ("NONE", "UNPLACED")]
    report("cells:placed", not unplaced, f"{len(unplaced)} of {len(standard_cells)} standard cells unplaced {unplaced[:3]}")
    if unplaced:
        return
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y, inst.getName()))
    intruders = []
    for inst in standard_cells:
        box = inst.getBBox()
        for left, bottom, right, top, name in zones:
            if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
                intruders.append(f"{inst.getName()} at {name}")
                break
    report("macros:keep_out", not intruders,
           f"{len(intruders)} standard cells within {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um "
           f"of an SRAM {intruders[:3]}")


def check_supplies(macros, standard_cells):
    for kind, insts in (("macros", macros), ("cells", standard_cells)):
        loose = []
        for inst in insts:
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
        report(f"{kind}:supply", not loose, f"{len(loose)} supply pins not on a supply net of their kind {loose[:4]}")


def port_box(block, bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        raise CheckError(f"port {bterm.getName()} has {len(boxes)} shapes")
    return boxes[0]


def check_ports(block):
    die = block.getDieArea()
    wrong = []
    unknown = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = next((group for group in PORT_GROUPS if any(re.fullmatch(p, name) for p in group[3])), None)
        if group is None:
            unknown.append(name)
            continue
        if not list(bterm.getBPins()):
            wrong.append(f"{name} has no pin")
            continue
        box = port_box(block, bterm)
        edges = []
        if box.yMax() == die.yMax():
            edges.append("north")
        if box.yMin() == die.yMin():
            edges.append("south")
        if box.xMin() == die.xMin():
            edges.append("west")
        if box.xMax() == die.xMax():
            edges.append("east")
        layer = box.getTechLayer().getName()
        if edges != [group[1]] or layer != group[2]:
            wrong.append(f"{name} on {'/'.join(edges) or 'no edge'} {layer}, wanted {group[1]} {group[2]}")
        places[name] = box
    report("ports:known", not unknown, f"{len(unknown)} ports outside every interface group {unknown[:4]}")
    report("ports:sides", not wrong, f"{len(places)} ports placed, {len(wrong)} on the wrong edge or layer {wrong[:4]}")

    # Check the observation bus pins
    height = die.dy()
    problems = []
    centres = {}
    for side in ("in", "out"):
        bits = []
        for index in range(512):
            name = f"obs_{side}_data[{index}]"
            if name not in places:
                raise CheckError(f"port {name} is missing")
            box = places[name]
            bits.append((box.yMin() + box.yMax()) / 2)
        steps = [second - first for first, second in zip(bits, bits[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            problems.append(f"obs_{side}_data is not in bit order")
        centres[side] = bits
    if centres["in"] != centres["out"]:
        problems.append("obs_in_data and obs_out_data bits are not level")
    middle = (min(centres["in"]) + max(centres["in"])) / 2 - die.yMin()
    if abs(middle / height - 1 / 3) > OBSERVATION_BAND_TOLERANCE:
        problems.append(f"band centred at {middle / height:.3f} of the height")
    report("ports:observation", not problems,
           f"band centred at {microns(block, middle):.2f} um, {middle / height:.3f} of the height {problems}")


def check_layers(block, tech, def_file):
    order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top = order.index(TOP_LAYER)
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getType() == "ROUTING" and order.index(layer.getName()) > top:
                    above.add(f"{net.getName()} {layer.getName()}")
    report("layers:supply", not above, f"{len(above)} supply wires above {TOP_LAYER} {sorted(above)[:4]}")

    # Read signal routing layers
    via_tops = {}
    for via in list(block.getTech().getVias()) + list(block.getVias()):
        layers = [layer.getName() for layer in (via.getTopLayer(), via.getBottomLayer()) if layer is not None]
        via_tops[via.getName()] = max((order.index(name) for name in layers if name in order), default=-1)
    used = {}
    routed = 0
    in_nets = False
    net_name = None
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("- "):
                net_name = line.split()[1]
            tokens = line.replace("(", " ").replace(")", " ").split()
            for index, token in enumerate(tokens):
                if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(tokens):
                    layer = tokens[index + 1]
                    if layer not in order:
                        raise CheckError(f"net {net_name} is routed on {layer}, which is no routing layer of the LEF")
                    used.setdefault(layer, net_name)
                    if token == "ROUTED":
                        routed += 1
                elif token in via_tops:
                    used.setdefault(order[via_tops[token]] if via_tops[token] >= 0 else token, net_name)
    if routed == 0:
        note("layers:signal", "no signal net is routed yet")
        return
    beyond = sorted((layer, net) for layer, net in used.items() if layer not in order or order.index(layer) > top)
    report("layers:signal", not beyond,
           f"{routed} routed signal nets on {', '.join(sorted(used, key=lambda name: order.index(name) if name in order else 99))}, "
           f"{len(beyond)} layers above {TOP_LAYER} {beyond[:4]}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(net):
    """Return the instance and pin that drive a net through buffers and inverter pairs, or None."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"(BUF|HB|INV|CKINV)", master) is None:
            return (inst.getName(), driver.getMTerm().getName()) if inversions % 2 == 0 else None
        if master.startswith(("INV", "CKINV")):
            inversions += 1
        net = inst.findITerm("A").getNet()
    return None


def check_scan(block, standard_cells):
    flops = [inst for inst in standard_cells if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() + " " + inst.getMaster().getName() for inst in flops if inst.getMaster().getName().startswith("DFF")]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    report("scan:flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops {plain[:3]}")

    # Trace scan enables to scan_en
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        raise CheckError("the port scan_en is missing or drives nothing")
    enable_net = port.getNet()
    reaches = {}
    stray = []
    for inst in scan:
        net = inst.findITerm("SE").getNet()
        start = net
        inversions = 0
        while net is not None and net != enable_net:
            if net.getId() in reaches:
                break
            driver = driver_of(net)
            if driver is None:
                net = None
                break
            master = driver.getInst().getMaster().getName()
            if re.match(r"(BUF|HB|INV|CKINV)", master) is None:
                net = None
                break
            if master.startswith(("INV", "CKINV")):
                inversions += 1
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        good = net is not None and (net == enable_net or reaches.get(net.getId(), False)) and inversions % 2 == 0
        reaches[start.getId()] = good
        if not good:
            stray.append(inst.getName())
    report("scan:enable", not stray, f"{len(scan) - len(stray)} scan enables reach scan_en through buffers, {len(stray)} do not {stray[:3]}")

    # Trace each chain backwards
    # Start from scan_out, because every flop output also drives its logic.
    on_chain = set()
    problems = []
    lengths = {}
    lockups = 0
    for index in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_out[{index}]")
        if bterm is None or bterm.getNet() is None:
            problems.append(f"scan_out[{index}] is not connected")
            continue
        net = bterm.getNet()
        flops = []
        last = None
        reached = False
        stop = "an undriven net"
        inversions = 0
        for _ in range(len(standard_cells)):
            if any(bt.getName() == f"scan_in[{index}]" for bt in net.getBTerms()):
                reached = True
                break
            driver = driver_of(net)
            if driver is None:
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if inst.getName() in on_chain:
                problems.append(f"chain {index} meets {inst.getName()} twice")
                break
            on_chain.add(inst.getName())
            if master.startswith(("SDF", "DLL", "DHL")) and inversions % 2:
                problems.append(f"chain {index} inverts once more between {inst.getName()} and the next stage")
            if master.startswith("SDF") and driver.getMTerm().getName() == "QN":
                flops.append(inst)
                last = last or inst
                inversions = 0
                net = inst.findITerm("SI").getNet()
            elif master.startswith(("DLL", "DHL")):
                lockups += 1
                inversions = 0
                net = inst.findITerm("D").getNet()
            elif re.match(r"(BUF|HB|INV|CKINV)", master):
                inversions += master.startswith(("INV", "CKINV"))
                net = inst.findITerm("A").getNet()
            else:
                stop = f"{inst.getName()} {master}/{driver.getMTerm().getName()}"
                break
            if net is None:
                break
        if not reached:
            problems.append(f"chain {index} does not reach scan_in[{index}] (stops after {len(flops)} flops at {stop})")
            continue
        lengths[index] = len(flops)
        if last is not None and re.search(SYNCHRONIZER_FIRST_STAGE, last.getName().replace("\\", "")):
            problems.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    missing = len([inst for inst in scan if inst.getName() not in on_chain])
    report("scan:chains", not problems and missing == 0 and len(lengths) == CHAIN_COUNT,
           f"{len(lengths)} of {CHAIN_COUNT} chains run from scan_in to scan_out with {lockups} lockup latches, "
           f"{missing} scan flops on no chain {problems[:4]}")
    if lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        mean = sum(lengths.values()) / len(lengths)
        report("scan:balance", (longest - shortest) <= CHAIN_BALANCE * mean,
               f"chains of {shortest} to {longest} flops, mean {mean:.1f}, allowed spread {CHAIN_BALANCE:.0%} of the mean")


def main():
    if len(sys.argv) not in (2, 3):
        raise CheckError("usage: openroad -python scripts/check_floorplan.py DEF [CONFIG]")
    def_file = sys.argv[1]
    config = sys.argv[2] if len(sys.argv) == 3 else "flow/config.mk"
    settings = read_settings(config)
    check_settings(settings)
    # Keep the tech and design objects alive, since the block is freed with them.
    tech, design, block = read_layout(def_file, settings)
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    standard_cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    check_outline(block)
    check_utilization(block, insts)
    check_macros(tech, block, macros)
    check_keep_outs(block, macros, standard_cells, settings)
    check_supplies(macros, standard_cells)
    check_ports(block)
    check_layers(block, tech, def_file)
    check_scan(block, standard_cells)


if __name__ == "__main__":
    status = 0
    try:
        main()
        if failures:
            print(f"check_floorplan: FAIL {len(failures)} checks failed: {' '.join(failures)}", flush=True)
            status = 1
        else:
            print("check_floorplan: PASS", flush=True)
    except CheckError as error:
        print(f"check_floorplan: FAIL {error}", flush=True)
        status = 2
    except Exception:
        traceback.print_exc()
        print("check_floorplan: FAIL the check crashed", flush=True)
        status = 2
    sys.stdout.flush()
    # Leave through os._exit, since OpenROAD's Python ignores the status of sys.exit.
    os._exit(status)
