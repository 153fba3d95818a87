# Utilization and threshold-voltage mix

import os
import re
import sys
import traceback

import openroad

SLVT_LIMIT_PCT = 32.0
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
LEF_NAMES = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_64x256.lef",
    "fakeram_256x128.lef",
)
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


def read_layout(def_file):
    if not os.path.isfile(def_file):
        raise CheckError(f"the DEF {def_file} does not exist")
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tech = openroad.Tech()
    for name in LEF_NAMES:
        lef = os.path.join(lef_dir, name)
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

    # Check the component count
    declared = None
    ended = False
    with open(def_file) as lines:
        for line in lines:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
            ended = ended or line.startswith("END DESIGN")
    insts = list(block.getInsts())
    if not ended or declared != len(insts):
        raise CheckError(f"{def_file} declares {declared} components and ends {'well' if ended else 'early'}, "
                         f"but gave {len(insts)}")
    print(f"check_cell_mix: read {def_file}, {len(insts)} instances", flush=True)
    return tech, design, block, insts


def flavor(name):
    match = re.search(r"_ASAP7_75t_(SL|R|L)$", name)
    if not match:
        raise CheckError(f"the cell {name} names no threshold voltage")
    return FLAVORS[match.group(1)]


def main():
    if len(sys.argv) != 2:
        raise CheckError("usage: check_cell_mix.py LAYOUT.def")
    tech, design, block, insts = read_layout(sys.argv[1])
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        raise CheckError("the layout has no core area")

    # Count cells and area
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    taps = 0
    physical = 0
    macros = 0
    cell_area = 0
    macro_area = 0
    for inst in insts:
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += 1
            macro_area += area
            continue
        if name.startswith("TAPCELL"):
            taps += 1
            cell_area += area
            continue
        if name.startswith(PHYSICAL_PREFIXES):
            physical += 1
            continue
        counts[flavor(name)] += 1
        cell_area += area
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError("the layout holds no logic cell")
    print(f"check_cell_mix: {cells} logic cells, {taps} taps, {macros} SRAMs, {physical} fill and decap cells left out",
          flush=True)
    print("check_cell_mix: " + ", ".join(f"{kind} {count} ({100.0 * count / cells:.1f}%)"
                                        for kind, count in counts.items()), flush=True)

    # Judge the figures
    utilization = 100.0 * (cell_area + macro_area) / core_area
    dbu = block.getDbUnitsPerMicron()
    print(f"check_cell_mix: FIGURE utilization {utilization:.1f}% (standard cells with taps, "
          f"{cell_area / dbu / dbu:.0f} um2, and SRAMs, {macro_area / dbu / dbu:.0f} um2, "
          f"over the core, {core_area / dbu / dbu:.0f} um2)", flush=True)
    share = 100.0 * counts["SLVT"] / cells
    passed = share <= SLVT_LIMIT_PCT
    print(f"check_cell_mix: {'PASS' if passed else 'FAIL'} SLVT share {share:.1f}% of {cells} logic cells "
          f"(limit {SLVT_LIMIT_PCT:g}%)", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"check_cell_mix: FAIL cannot run: {error}", flush=True)
        status = 2
    except Exception:
        traceback.print_exc()
        print("check_cell_mix: FAIL cannot run: the check crashed", flush=True)
        status = 2
    sys.stdout.flush()
    # Leave through os._exit, because the status of sys.exit is lost in OpenROAD's Python.
    os._exit(status)
