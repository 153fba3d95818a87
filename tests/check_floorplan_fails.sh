#!/usr/bin/env bash
# Floorplan check on bad inputs
set -euo pipefail

def=${1:-build/flow/canastero_dsm.place.def}
chains=${2:-build/flow/scan_chains.txt}
work=${3:-build/check_floorplan_fails}
checker="openroad -no_splash -python scripts/check_floorplan.py"
failed=0
passed=0

if [ ! -f "$def" ] || [ ! -f "$chains" ]; then
  echo "check_floorplan_fails: no DEF at $def or no chain list at $chains"
  exit 2
fi
mkdir -p "$work"

# Expect a status and line
expect() {
  local name=$1 status=$2 line=$3 log="$work/$1.log" actual=0
  shift 3
  echo "case $name: running"
  $checker "$@" > "$log" 2>&1 || actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$line" "$log"; then
    echo "case $name: passed (status $actual, '$line')"
    passed=$((passed + 1))
  else
    echo "case $name: failed (status $actual, wanted $status and '$line'; see $log)"
    failed=$((failed + 1))
  fi
}

# Turn a west SRAM outward
sed -E '/u_table_a\.u_macro fakeram_256x64/ { /\( 2160 / s/\) FN ;/) N ;/ }' "$def" > "$work/turned.def"
expect turned 1 "macros:orientation: FAIL" "$work/turned.def"

# Stack two capture SRAMs
origin=$(grep -E -o 'u_capture\.u_ram_0\.u_macro fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)' "$def" | grep -E -o '\( [0-9]+ [0-9]+ \)')
sed -E "s/(u_capture\.u_ram_1\.u_macro fakeram_256x128 \+ [A-Z]+ )\( [0-9]+ [0-9]+ \)/\1$origin/" "$def" > "$work/stacked.def"
expect stacked 1 "macros:overlap: FAIL" "$work/stacked.def"

# Cut the DEF short
head -c $(( $(stat -c %s "$def") / 2 )) "$def" > "$work/cut.def"
expect cut 2 "check_floorplan: FAIL OpenROAD cannot read" "$work/cut.def"

# Name missing flow settings
expect no_settings 2 "check_floorplan: FAIL the flow settings" "$def" "$work/missing.mk"

# Edit scan pins on nets
edit_nets() {
  python3 - "$def" "$chains" "$1" > "$2" <<'PYTHON'
import re
import sys

def_file, chain_file, edit = sys.argv[1:4]
text = open(def_file).read()
head, rest = text.split("\nNETS ", 1)
nets, tail = rest.split("\nEND NETS", 1)

# Pick two chain 0 flops
first = moved = None
for line in open(chain_file):
    fields = line.split()
    if len(fields) == 5 and fields[0] == "0" and fields[3].startswith("SDF"):
        if fields[1] == "0":
            first = fields[2]
        elif fields[1] == "100":
            moved = fields[2]
if first is None or moved is None:
    sys.exit("no chain 0 flops to edit in " + chain_file)
first_pin = "( " + re.sub(r"([\[\]])", r"\\\1", first) + " SI )"
moved_pin = "( " + re.sub(r"([\[\]])", r"\\\1", moved) + " SI )"
if moved_pin not in nets or first_pin not in nets:
    sys.exit("the chain 0 flops are not on nets of " + def_file)
if edit == "cut":
    nets = nets.replace(moved_pin, "", 1)
elif edit == "short":
    nets = nets.replace(moved_pin, "", 1).replace(first_pin, first_pin + " " + moved_pin, 1)
elif edit in ("M3", "M8"):
    nets = re.sub(r"\n(\s*- \S+ [^\n]*?) ;\n", lambda m: f"\n{m.group(1)}\n      + ROUTED {edit} ( 10000 10000 ) ( 10000 12000 ) ;\n", nets, count=1)
sys.stdout.write(head + "\nNETS " + nets + "\nEND NETS" + tail)
PYTHON
}

# Break chain 0 in the middle
edit_nets cut "$work/cut_chain.def"
expect cut_chain 1 "scan:chains: FAIL" "$work/cut_chain.def"

# Shorten chain 0
edit_nets short "$work/short_chain.def"
expect short_chain 1 "scan:balance: FAIL" "$work/short_chain.def"

# Route on M8 and M3
edit_nets M8 "$work/routed_m8.def"
expect routed_m8 1 "layers:signal: FAIL" "$work/routed_m8.def"
edit_nets M3 "$work/routed_m3.def"
expect routed_m3 0 "layers:signal: PASS" "$work/routed_m3.def"

# Remove the top rows of a routed core
python3 - "$work/routed_m3.def" > "$work/routed_full.def" <<'PYTHON'
import sys

lines = open(sys.argv[1]).read().split("\n")
heights = [int(line.split()[4]) for line in lines if line.startswith("ROW ")]
top = min(heights) + 0.7 * (max(heights) - min(heights))
sys.stdout.write("\n".join(line for line in lines if not line.startswith("ROW ") or int(line.split()[4]) <= top))
PYTHON
expect routed_full 1 "utilization: FAIL .* when routed" "$work/routed_full.def"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
