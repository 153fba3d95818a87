#!/usr/bin/env bash
# Equivalence of a synthesized netlist with the RTL
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib* 2>/dev/null | grep -v FAKE | tr '\n' ' ')
macros="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"

# Lay out the inputs one folder below the job
rm -rf "$work"
mkdir -p "$work/in"
cp "$(realpath "$netlist")" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"
echo "equivalence: writing the reference from the RTL"
lib_flags=$(for lib in $libs $macros; do printf -- "--lib %s " "$lib"; done)
gatesyn ref --top canastero_dsm $lib_flags -o "$work/in/ref.v" --findings "$work/in/findings.txt" rtl/*.sv > "$work/ref.log" 2>&1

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
golden_x: free
coarse_cells: true
clock: ['clk_a', 'clk_b', 'clk_fab', 'scan_clk']
control_rule: off
hints: ['in/stages']
budget_wall_s: 1200
JOB

echo "equivalence: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
tail -5 eqcheck.log
exit $status
