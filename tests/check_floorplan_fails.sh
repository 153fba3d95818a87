#!/usr/bin/env bash
# Floorplan check on bad inputs
set -euo pipefail

def=${1:-build/flow/canastero_dsm.place.def}
work=build/sdc/check_floorplan_fails
checker="openroad -no_splash -python scripts/check_floorplan.py"
failed=0
passed=0

if [ ! -f "$def" ]; then
  echo "check_floorplan_fails: no DEF at $def"
  exit 2
fi
mkdir -p "$work"

# Run the check and expect a status and a line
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

# Turn the west column's first SRAM to face the edge
sed -E '/u_table_a\.u_macro fakeram_256x64/ { /\( 2160 / s/\) FN ;/) N ;/ }' "$def" > "$work/turned.def"
expect turned 1 "macros:orientation: FAIL" "$work/turned.def"

# Move the second capture SRAM onto the first
origin=$(grep -E -o 'u_capture\.u_ram_0\.u_macro fakeram_256x128 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)' "$def" | grep -E -o '\( [0-9]+ [0-9]+ \)')
sed -E "s/(u_capture\.u_ram_1\.u_macro fakeram_256x128 \+ [A-Z]+ )\( [0-9]+ [0-9]+ \)/\1$origin/" "$def" > "$work/stacked.def"
expect stacked 1 "macros:overlap: FAIL" "$work/stacked.def"

# Cut the DEF short
head -c $(( $(stat -c %s "$def") / 2 )) "$def" > "$work/cut.def"
expect cut 2 "check_floorplan: FAIL OpenROAD cannot read" "$work/cut.def"

# Name flow settings that do not exist
expect no_settings 2 "check_floorplan: FAIL the flow settings" "$def" "$work/missing.mk"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
