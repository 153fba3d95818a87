#!/usr/bin/env bash
# Own checks on bad inputs
set -euo pipefail

work=${CHECK_FAIL_OUT:-build/scripts/failing}
placed_def=${MIX_DEF:-build/flow/canastero_dsm.place.def}
tree_def=${TREE_DEF:-build/flow/canastero_dsm.cts.def}
scan_netlist=${SCAN_NETLIST:-build/flow/handoff/canastero_dsm.v}
scan_chains=${SCAN_CHAINS:-build/flow/scan_chains.txt}
handoff_dir=${HANDOFF_DIR:-build/flow/handoff}
passed=0
failed=0
skipped=0
mkdir -p "$work"

# Run a check and expect a status and a line of its output
expect() {
  local name=$1 status=$2 line=$3 log="$work/$1.log" actual=0
  shift 3
  echo "case $name: running"
  "$@" > "$log" 2>&1 || actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$line" "$log"; then
    echo "case $name: passed (status $actual, '$line')"
    passed=$((passed + 1))
  else
    echo "case $name: failed (status $actual, wanted $status and '$line'; see $log)"
    failed=$((failed + 1))
  fi
}

# Say which cases lack their input
skip() {
  echo "case $1: not run, $2"
  skipped=$((skipped + 1))
}

# Cell mix: a cut layout, one with every LVT cell turned to SLVT, and one with no SLVT cell
cell_mix="openroad -no_splash -threads 1 -exit -python scripts/check_cell_mix.py"
if [ -f "$placed_def" ]; then
  head -c $(( $(stat -c %s "$placed_def") / 2 )) "$placed_def" > "$work/cut.def"
  expect cell_mix_cut 2 "check_cell_mix: FAIL cannot run" $cell_mix "$work/cut.def"
  sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^(    - \S+ [A-Za-z0-9]+_ASAP7_75t)_L /\1_SL /' "$placed_def" > "$work/slvt.def"
  expect cell_mix_slvt 1 "check_cell_mix: FAIL SLVT share" $cell_mix "$work/slvt.def"
  sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/^(    - \S+ [A-Za-z0-9]+_ASAP7_75t)_SL /\1_L /' "$placed_def" > "$work/lvt.def"
  expect cell_mix_lvt 0 "check_cell_mix: PASS SLVT share 0.0%" $cell_mix "$work/lvt.def"
else
  skip cell_mix "no placed layout at $placed_def"
fi

# Clock tree: a missing layout, and a placed layout without a tree
tree="openroad -no_init -no_splash -threads 1 -exit scripts/check_clock_tree.tcl"
expect clock_tree_missing 2 "check_clock_tree: FAIL cannot run" \
  env CHECK_MODE=rate_a CHECK_DEF="$work/none.def" CHECK_OUT="$work/clock_tree" $tree
if [ -f "$placed_def" ]; then
  expect clock_tree_none 2 "has no clock tree" \
    env CHECK_MODE=rate_a CHECK_DEF="$placed_def" CHECK_OUT="$work/clock_tree" $tree
else
  skip clock_tree_none "no placed layout at $placed_def"
fi

# Clock tree: a layout whose serializer registers take the clock ahead of the tree, and one whose
# first SRAM does
if [ -f "$tree_def" ]; then
  python3 tests/scripts/early_clock.py "$tree_def" "$work/early_clock.def"
  expect clock_tree_early 1 "FAIL port registers serializer" \
    env CHECK_MODE=rate_a CHECK_DEF="$work/early_clock.def" CHECK_OUT="$work/clock_tree" $tree
  python3 tests/scripts/early_clock.py "$tree_def" "$work/early_sram.def" sram
  expect clock_tree_early_sram 1 "FAIL skew clk_core .* SRAM clock pins" \
    env CHECK_MODE=rate_a CHECK_DEF="$work/early_sram.def" CHECK_OUT="$work/clock_tree" $tree
else
  skip clock_tree_early "no layout with a clock tree at $tree_def"
fi

# Latency: six more output registers, and a loop net that does not exist
rm -rf "$work/rtl"
cp -r rtl "$work/rtl"
python3 - "$work/rtl/output_packer.sv" <<'PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
text = text.replace("  // Register each block's decisions", "  logic [5:0][3:0] delayed;\n\n"
                    "  always_ff @(posedge clk) begin\n    delayed <= {delayed[4:0], decision};\n  end\n\n"
                    "  // Register each block's decisions")
text = text.replace("ser_data <= decision;", "ser_data <= delayed[5];")
open(path, "w").write(text)
PATCH
expect latency_long 1 "check_latency: FAIL sample to output 16" \
  python3 scripts/check_latency.py --out "$work/latency_long" "$work"/rtl/*.sv
expect latency_no_loop 2 "check_latency: FAIL cannot run" \
  python3 scripts/check_latency.py --out "$work/latency_no_loop" --decision 'u_core\.no_such_net' rtl/*.sv

# Scan shift: a chain list that leaves out the last flop of chain 0
if [ -f "$scan_netlist" ] && [ -f "$scan_chains" ]; then
  python3 - "$scan_chains" "$work/short_chains.txt" <<'PATCH'
import sys
lines = open(sys.argv[1]).read().splitlines()
flops = [number for number, line in enumerate(lines) if line.split()[:1] == ["0"] and " SDF" in line]
last = flops[-1]
out = []
for number, line in enumerate(lines):
    words = line.split()
    if number == last:
        continue
    if words[:2] == ["chain", "0"]:
        words[4] = str(int(words[4]) - 1)
        line = " ".join(words)
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out) + "\n")
PATCH
  expect scan_short 1 "check_scan_shift: FAIL" \
    python3 scripts/check_scan_shift.py --netlist "$scan_netlist" --chains "$work/short_chains.txt" \
    --out "$work/scan_short"
else
  skip scan_short "no stitched netlist at $scan_netlist with its chain list"
fi
# Scan shift: a lockup latch whose output also reaches a gate of the logic
if [ -f "$scan_netlist" ] && [ -f "$scan_chains" ] && grep -q " DLL" "$scan_chains"; then
  python3 - "$scan_netlist" "$scan_chains" "$work/lockup_load.v" <<'PATCH'
import re
import sys
netlist, chains, out = sys.argv[1:]
latch = next(line.split()[2] for line in open(chains) if len(line.split()) == 5 and line.split()[3].startswith("DLL"))
text = open(netlist).read()
match = re.search(r"\b" + re.escape(latch) + r"\s*\((.*?)\)\s*;", text, flags=re.S)
net = re.search(r"\.Q\s*\(\s*([^()]*?)\s*\)", match.group(1)).group(1)
end = text.index("endmodule", match.end())
extra = f" AND2x2_ASAP7_75t_R lockup_extra_load (.A({net} ), .B({net} ), .Y(lockup_extra_net));\n"
open(out, "w").write(text[:end] + " wire lockup_extra_net;\n" + extra + text[end:])
PATCH
  expect scan_lockup_load 1 "lockup latches drive more than the next scan input" \
    python3 scripts/check_scan_shift.py --netlist "$work/lockup_load.v" --chains "$scan_chains" \
    --out "$work/scan_lockup_load"
else
  skip scan_lockup_load "no stitched netlist at $scan_netlist with lockup latches in its chain list"
fi
expect scan_missing 2 "check_scan_shift: FAIL cannot run" \
  python3 scripts/check_scan_shift.py --netlist "$work/none.v" --chains "$work/none.txt" --out "$work/scan_missing"

# Shift exceptions: the AXI reset synchronizer's first stage with its SE pin on its own output, and shift
# constraints that no longer hold scan_en at 1
shift_exceptions="python3 scripts/check_shift_exceptions.py"
if [ -f "$placed_def" ]; then
  python3 - "$placed_def" "$work/shift_se.def" <<'PATCH'
import re
import sys
source, out = sys.argv[1:]
flop = "u_clock_reset.u_sync_axi_rst.stage1$_DFF_P_"
se_pin = f"( {flop} SE )"
lines = open(source).read().split("\n")
moved = 0
# A net's pins can go on over several lines, so look at every line of the nets
for number, line in enumerate(lines):
    if se_pin in line:
        lines[number] = line.replace(se_pin + " ", "").replace(se_pin, "")
        moved += 1
for number, line in enumerate(lines):
    if f"( {flop} QN )" in line:
        lines[number] = line.replace(f"( {flop} QN )", f"( {flop} QN ) {se_pin}")
        moved += 1
if moved != 2:
    sys.exit(f"the placed layout has no SE and QN nets of {flop}")
open(out, "w").write("\n".join(lines))
PATCH
  expect shift_exceptions_se 1 "u_sync_axi_rst.stage1\$_DFF_P_: net" $shift_exceptions "$work/shift_se.def"
  grep -v "set_case_analysis 1 \[get_ports scan_en\]" constraints/shift.sdc > "$work/shift_free.sdc"
  expect shift_exceptions_free 1 "does not hold scan_en at 1" \
    $shift_exceptions --sdc "$work/shift_free.sdc" "$placed_def"
else
  skip shift_exceptions_se "no placed layout at $placed_def"
fi
expect shift_exceptions_missing 2 "check_shift_exceptions: FAIL cannot run" $shift_exceptions "$work/none.def"

# Stage slack: a summary with negative slack, one with a line it cannot read, one without shift
slack="python3 scripts/check_stage_slack.py"
cat > "$work/slack_negative.txt" <<'SUMMARY'
stage route mode rate_a
setup worst slack -12.5 ps, total negative slack -40.0 ps
hold worst slack 3.0 ps, total negative slack 0.0 ps
stage route mode rate_b
setup worst slack 1.0 ps, total negative slack 0.0 ps
hold worst slack 2.0 ps, total negative slack 0.0 ps
stage route mode shift
setup worst slack 400.0 ps, total negative slack 0.0 ps
hold worst slack 1.0 ps, total negative slack 0.0 ps
SUMMARY
expect slack_negative 1 "stage slack: rate_a setup worst slack -12.5 ps FAIL" $slack "$work/slack_negative.txt"
sed 's/^hold worst slack 2.0 ps.*/hold slack unknown/' "$work/slack_negative.txt" > "$work/slack_garbled.txt"
expect slack_garbled 2 "not understood" $slack "$work/slack_garbled.txt"
head -6 "$work/slack_negative.txt" > "$work/slack_no_shift.txt"
expect slack_no_shift 2 "no figure for shift setup, shift hold" $slack "$work/slack_no_shift.txt"

# Stage slack against the listed routed miss: rate_a setup 1 ps within and 1 ps beyond the figure of the
# committed row, rate_a setup met under the row, a rate_b setup miss, a rate_a hold miss, and a row that
# does not open with its figure. The cases read a copy of the row that lists rate_a setup alone, and one
# more case holds a hold miss 1 ps beyond the committed row's rate_a hold figure.
listed_figure=$(sed -nE 's/^routed_slack[[:space:]]+rate_a setup (-[0-9.]+) ps[,.].*/\1/p' signoff/pending)
sed -E 's/^(routed_slack[[:space:]]+rate_a setup -?[0-9.]+ ps)(, [a-z_]+ [a-z]+ -?[0-9.]+ ps)*\./\1./' signoff/pending \
  > "$work/pending_setup"
slack_setup="$slack --pending $work/pending_setup"
if [ -n "$listed_figure" ]; then
  within=$(python3 -c "print(f'{$listed_figure + 1:.1f}')")
  beyond=$(python3 -c "print(f'{$listed_figure - 1:.1f}')")
  sed "s/^setup worst slack -12.5 ps/setup worst slack $within ps/" "$work/slack_negative.txt" > "$work/slack_within.txt"
  expect slack_listed_within 0 "rate_a setup worst slack $within ps PASS listed miss" \
    $slack_setup --listed routed_slack "$work/slack_within.txt"
  sed "s/^setup worst slack -12.5 ps/setup worst slack $beyond ps/" "$work/slack_negative.txt" > "$work/slack_beyond.txt"
  expect slack_listed_beyond 1 "rate_a setup worst slack $beyond ps FAIL worse than the listed" \
    $slack_setup --listed routed_slack "$work/slack_beyond.txt"
  sed "s/^setup worst slack -12.5 ps/setup worst slack 1.0 ps/" "$work/slack_negative.txt" > "$work/slack_met.txt"
  expect slack_listed_met 1 "rate_a setup worst slack 1.0 ps FAIL met, yet routed_slack lists a miss" \
    $slack_setup --listed routed_slack "$work/slack_met.txt"
  sed "s/^setup worst slack 1.0 ps/setup worst slack -3.0 ps/" "$work/slack_within.txt" > "$work/slack_rate_b.txt"
  expect slack_listed_rate_b 1 "rate_b setup worst slack -3.0 ps FAIL$" \
    $slack_setup --listed routed_slack "$work/slack_rate_b.txt"
  sed "s/^hold worst slack 3.0 ps/hold worst slack -0.5 ps/" "$work/slack_within.txt" > "$work/slack_hold.txt"
  expect slack_listed_hold 1 "rate_a hold worst slack -0.5 ps FAIL$" \
    $slack_setup --listed routed_slack "$work/slack_hold.txt"
  hold_figure=$(sed -nE 's/^routed_slack[[:space:]].*rate_a hold (-[0-9.]+) ps[,.].*/\1/p' signoff/pending)
  if [ -n "$hold_figure" ]; then
    hold_beyond=$(python3 -c "print(f'{$hold_figure - 1:.1f}')")
    sed "s/^hold worst slack 3.0 ps/hold worst slack $hold_beyond ps/" "$work/slack_within.txt" > "$work/slack_hold_beyond.txt"
    expect slack_listed_hold_beyond 1 "rate_a hold worst slack $hold_beyond ps FAIL worse than the listed" \
      $slack --listed routed_slack "$work/slack_hold_beyond.txt"
  fi
else
  echo "case slack_listed: failed, signoff/pending has no row routed_slack that opens with 'rate_a setup FIGURE ps'"
  failed=$((failed + 1))
fi
sed -E 's/^(routed_slack[[:space:]]+)rate_a setup -?[0-9.]+ ps[,.]/\1Routed setup misses./' signoff/pending > "$work/pending_no_figure"
expect slack_listed_no_figure 2 "does not open with its figure" \
  $slack --listed routed_slack --pending "$work/pending_no_figure" "$work/slack_within.txt"

# Power sources: a list without one VDD point, and one without its generator line
power_def=${POWER_DEF:-build/flow/canastero_dsm.final.def}
power_sources="python3 scripts/check_power_sources.py"
if [ -f "$power_def" ]; then
  sed -E 's/^(sources\.VDD = \[)\["M7", [0-9.]+, [0-9.]+\], /\1/' signoff/canastero_dsm.toml > "$work/power_short.toml"
  expect power_sources_short 1 "check_power_sources: FAIL VDD lists" $power_sources --config "$work/power_short.toml" "$power_def"
  grep -v "^# Generated by scripts/power_sources.py" signoff/canastero_dsm.toml > "$work/power_no_header.toml"
  expect power_sources_header 2 "no generator line" $power_sources --config "$work/power_no_header.toml" "$power_def"
else
  skip power_sources_short "no final layout at $power_def"
fi
expect power_sources_missing 2 "check_power_sources: FAIL cannot run" $power_sources --config signoff/canastero_dsm.toml "$work/none.def"

# Listed clock figures: a listed figure worse than the row, a figure that the row does not list, and a log
# with no failed figure, against a copy of the pending rows with a clock_tree row of its own, and a miss
# with no clock_tree row at all
grep -v '^clock_tree ' signoff/pending > "$work/pending_tree"
echo "clock_tree  rate_b insertion clk_core 388.6 ps. A row for these cases only." >> "$work/pending_tree"
listed_figures="python3 scripts/check_listed_figures.py --pending $work/pending_tree clock_tree"
cat > "$work/tree_worse.log" <<'LOG'
check_clock_tree rate_b: PASS skew clk_core 41.0 ps (limit 60) over 27191 register and 10 SRAM clock pins
check_clock_tree rate_b: FAIL insertion clk_core 395.0 ps (limit 380) latest arrival from the clock port
check_clock_tree rate_b: FAIL 1 of 10 figures miss their limits
LOG
expect listed_figures_worse 1 "worse than the listed" $listed_figures "$work/tree_worse.log"
sed -e 's/PASS skew clk_core 41.0/FAIL skew clk_core 61.0/' -e 's/395.0 ps/388.0 ps/' "$work/tree_worse.log" > "$work/tree_other.log"
expect listed_figures_other 1 "is not listed in the row clock_tree" $listed_figures "$work/tree_other.log"
head -1 "$work/tree_worse.log" > "$work/tree_none.log"
expect listed_figures_none 2 "no failed figure found" $listed_figures "$work/tree_none.log"
grep -v '^clock_tree ' signoff/pending > "$work/pending_no_tree"
expect listed_figures_no_row 2 "has 0 rows clock_tree" \
  python3 scripts/check_listed_figures.py --pending "$work/pending_no_tree" clock_tree "$work/tree_worse.log"

# Listed consumer misses: a hold miss worse than the row, a pin that the row does not list, and a pin fault
listed_consumer="python3 scripts/check_listed_figures.py handoff_consumer"
cat > "$work/consumer_worse.log" <<'LOG'
check_handoff_consumer: rate_a FF: pin obs_in_valid misses its register path, setup 986.9 ps, hold -70.0 ps
check_handoff_consumer: FAIL 1 pins miss, in 20 s
LOG
expect listed_consumer_worse 1 "worse than the listed" $listed_consumer "$work/consumer_worse.log"
sed 's/pin obs_in_valid/pin smp_valid/' "$work/consumer_worse.log" > "$work/consumer_other.log"
expect listed_consumer_other 1 "is not listed in the row handoff_consumer" $listed_consumer "$work/consumer_other.log"
cat > "$work/consumer_fault.log" <<'LOG'
check_handoff_consumer: canastero_dsm.lef has no pin smp_valid
check_handoff_consumer: FAIL 1 pin faults in the views
LOG
expect listed_consumer_fault 1 "a miss that no row can list" $listed_consumer "$work/consumer_fault.log"

# Hand-off consumer: views with a pin taken out of the LEF, a pin moved to the other edge, a pin taken out of
# a Liberty view, an output arc 1.3 times as slow, and a missing view
consumer="python3 scripts/check_handoff_consumer.py"
rm -rf "$work/views_pin" "$work/views_moved" "$work/views_lib_pin" "$work/views_slow" "$work/views_none"
for case in pin moved lib_pin slow none; do
  cp -r views "$work/views_$case"
done
python3 - "$work" <<'PATCH'
import re
import sys
work = sys.argv[1]
lef = "canastero_dsm.lef"
text = open(f"views/{lef}").read()
pin = re.search(r"^  PIN smp_data\[5\]\n.*?^  END smp_data\[5\]\n", text, flags=re.S | re.M)
open(f"{work}/views_pin/{lef}", "w").write(text.replace(pin.group(0), ""))
pin = re.search(r"^  PIN obs_in_data\[3\]\n.*?^  END obs_in_data\[3\]\n", text, flags=re.S | re.M)
width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
x1, y1, x2, y2 = map(float, rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {width - (x2 - x1):.3f} {y1:.3f} {width:.3f} {y2:.3f} ;")
open(f"{work}/views_moved/{lef}", "w").write(text.replace(pin.group(0), moved))
lib = "canastero_dsm_rate_b_ff.lib"
text = open(f"views/{lib}").read()
start = text.index('\n    pin("ser_data[2]") {')
end = text.index('\n    pin("', start + 1)
open(f"{work}/views_lib_pin/{lib}", "w").write(text[:start] + text[end:])
lib = "canastero_dsm_rate_a_ss.lib"
text = open(f"views/{lib}").read()
start = text.index('\n    pin("smp_ready") {')
end = text.index('\n    pin("', start + 1)
def scale(match):
    return ",".join(f"{1.3 * float(value):.2f}" for value in match.group(0).split(","))
body = re.sub(r"(cell_(rise|fall)\(\w+\) \{\s*values\()([^;]*)\);",
              lambda match: match.group(1) + re.sub(r"-?[\d.]+(,-?[\d.]+)*", scale, match.group(3)) + ");",
              text[start:end])
open(f"{work}/views_slow/{lib}", "w").write(text[:start] + body + text[end:])
PATCH
rm "$work/views_none/canastero_dsm_rate_b_ss.lib"
expect consumer_lef_pin 1 "canastero_dsm.lef has no pin smp_data\[5\]" \
  $consumer --views "$work/views_pin" --out "$work/consumer_pin"
expect consumer_lef_moved 1 "pin obs_in_data\[3\] is on M6 east, the pin plan puts it on M6 west" \
  $consumer --views "$work/views_moved" --out "$work/consumer_moved"
expect consumer_lib_pin 1 "canastero_dsm_rate_b_ff.lib has no pin ser_data\[2\], which the LEF has" \
  $consumer --views "$work/views_lib_pin" --out "$work/consumer_lib_pin"
expect consumer_slow_arc 1 "rate_a SS: pin smp_ready misses its budget" \
  $consumer --views "$work/views_slow" --out "$work/consumer_slow"
expect consumer_missing 2 "check_handoff_consumer: FAIL cannot run" \
  $consumer --views "$work/views_none" --out "$work/consumer_none"

# Hand-off routing: an abstract with the shape of smp_valid moved 5 um into the die, under the obstruction,
# one without clk_ser_out, and a missing abstract
route="python3 scripts/check_handoff_route.py"
python3 - "$work" <<'PATCH'
import re
import sys
work = sys.argv[1]
text = open("views/canastero_dsm.lef").read()
pin = re.search(r"^  PIN smp_valid\n.*?^  END smp_valid\n", text, flags=re.S | re.M)
rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin.group(0))
x1, y1, x2, y2 = map(float, rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {x1:.3f} {y1 - 5:.3f} {x2:.3f} {y2 - 5:.3f} ;")
open(f"{work}/route_inside.lef", "w").write(text.replace(pin.group(0), moved))
pin = re.search(r"^  PIN clk_ser_out\n.*?^  END clk_ser_out\n", text, flags=re.S | re.M)
open(f"{work}/route_pin.lef", "w").write(text.replace(pin.group(0), ""))
PATCH
expect route_inside 1 "smp_valid .*FAIL .*the router found no access point" \
  $route --lef "$work/route_inside.lef" --out "$work/route_inside"
expect route_pin 1 "clk_ser_out .*FAIL not wired, the abstract has no such pin" \
  $route --lef "$work/route_pin.lef" --out "$work/route_pin"
expect route_missing 2 "check_handoff_route: FAIL cannot run" \
  $route --lef "$work/none.lef" --out "$work/route_missing"

# Hand-off arcs: a built view whose serializer output arc is 1.3 times as slow, and a missing SPEF
arcs="python3 scripts/check_handoff_arcs.py"
if [ -f "$handoff_dir/canastero_dsm.v" ] && [ -f "$handoff_dir/canastero_dsm_ss.spef" ]; then
  rm -rf "$work/handoff_slow" "$work/handoff_none"
  mkdir -p "$work/handoff_slow" "$work/handoff_none"
  for file in canastero_dsm.v canastero_dsm_ss.spef canastero_dsm_ff.spef canastero_dsm.rate_a.sdc canastero_dsm.rate_b.sdc \
    canastero_dsm_rate_a_ss.lib canastero_dsm_rate_a_ff.lib canastero_dsm_rate_b_ss.lib canastero_dsm_rate_b_ff.lib; do
    ln -s "$(realpath "$handoff_dir/$file")" "$work/handoff_slow/$file"
    ln -s "$(realpath "$handoff_dir/$file")" "$work/handoff_none/$file"
  done
  rm "$work/handoff_slow/canastero_dsm_rate_a_ss.lib" "$work/handoff_none/canastero_dsm_ss.spef"
  python3 - "$handoff_dir/canastero_dsm_rate_a_ss.lib" "$work/handoff_slow/canastero_dsm_rate_a_ss.lib" <<'PATCH'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('\n    pin("ser_data[0]") {')
end = text.index('\n    pin("', start + 1)
def scale(match):
    return ",".join(f"{1.3 * float(value):.2f}" for value in match.group(0).split(","))
body = re.sub(r"(cell_(rise|fall)\(\w+\) \{\s*values\()([^;]*)\);",
              lambda match: match.group(1) + re.sub(r"-?[\d.]+(,-?[\d.]+)*", scale, match.group(3)) + ");",
              text[start:end])
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PATCH
  expect arcs_slow 1 "ser_data\[0\] .* MISS" \
    $arcs --handoff "$work/handoff_slow" --modes rate_a --corners ss --out "$work/arcs_slow"
  expect arcs_missing 2 "check_handoff_arcs: FAIL cannot run" \
    $arcs --handoff "$work/handoff_none" --modes rate_a --corners ss --out "$work/arcs_none"
else
  skip arcs_slow "no final netlist and SPEF in $handoff_dir"
fi

echo "$passed passed, $failed failed, $skipped not run"
[ "$failed" -eq 0 ]
