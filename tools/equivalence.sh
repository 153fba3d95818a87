#!/usr/bin/env bash
# Equivalence of a synthesized netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
threads=${EQUIVALENCE_THREADS:-4}
budget=${EQUIVALENCE_BUDGET_S:-2400}
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib* 2>/dev/null | grep -v FAKE | tr '\n' ' ')
macros="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
rtl_files=${EQUIVALENCE_RTL:-$(ls rtl/*.sv)}

for input in "$netlist" "$stages"; do
  if [ ! -e "$input" ]; then
    echo "equivalence: FAIL $input does not exist"
    exit 2
  fi
done

# Copy the inputs one folder below the job, since eqcheck refuses paths
# through links and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Take the scan outputs off a copy of the netlist, since stitching rewires them
python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'STRIP'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(";", text.index("module ")) + 1
header = re.sub(r"\bscan_out\s*,\s*", "", text[:header_end])
body, count = re.subn(r"\boutput\s+(\[31:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
if count != 1 or "scan_out" in header:
    sys.exit("equivalence: the netlist's scan_out port was not found")
open(sys.argv[2], "w").write(header + body)
STRIP

echo "equivalence: writing the reference from the RTL"
lib_flags=$(for lib in $libs $macros; do printf -- "--lib %s " "$lib"; done)
gatesyn ref --top canastero_dsm $lib_flags --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" $rtl_files > "$work/ref.log" 2>&1

# Let an open value of the RTL take any value, as the reference's notes ask.
# A read past the end of an array is x in the RTL and any value in the netlist.
open_values=$(grep -c -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true)
golden_x=free
if [ "$open_values" -gt 0 ]; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves $open_values values open, so any value of them passes:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/  /'
fi

# Write the job
lib_list=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'canastero_dsm'
verilog_design2_top: 'canastero_dsm'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_a', 'clk_b', 'clk_fab', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
JOB

echo "equivalence: proving $netlist against the RTL, $threads threads, at most $budget s"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' eqcheck.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /equivalence: /'
case $status in
  0) echo "equivalence: PASS the netlist equals the RTL" ;;
  1) echo "equivalence: FAIL the netlist differs from the RTL" ;;
  2) echo "equivalence: FAIL the proof ended without an answer" ;;
  *) echo "equivalence: FAIL the check could not run (status $status)" ;;
esac
exit $status
