# Rate A constraints (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/common.tcl]} {
  set constraints_dir [file normalize constraints]
}
source /opt/signoff/sdc.tcl

set core_period 678.17
set ctl_period 1356.34
set fab_period 1017.25
set handshake_bound 678.17
set core_source_pin [get_pins {u_clock_reset.u_clock_mux.u_output_select.u_cell/Y}]
set ctl_source_pin [get_pins {u_clock_reset.u_ctl_select.u_cell/Y}]

# Select functional mode
# test_mode low passes clk_a, clk_b and clk_fab to their trees and the divider to clk_ctl.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional inputs of the scan flops and lets the clock gates work.
set_case_analysis 0 [get_ports scan_en]

# clk_a, the selected source
create_clock -name clk_a -period 678.17 [get_ports clk_a]
set_clock_uncertainty -setup 20 [get_clocks clk_a]
set_clock_uncertainty -hold 8 [get_clocks clk_a]

# clk_b, running but not selected
create_clock -name clk_b -period 813.80 [get_ports clk_b]
set_clock_uncertainty -setup 24 [get_clocks clk_b]
set_clock_uncertainty -hold 8 [get_clocks clk_b]
# The settled mux holds the clk_b gate closed, so its gated clock stays low. The case analysis goes on the
# gate's output. On its enable it also held u_sync_core's input wherever one net fed both, and hid that crossing.
# The open clk_a gate stays free, because a gate held open by case analysis passes no clock edge in the timer.
set_case_analysis 0 [get_pins {u_clock_reset.u_clock_mux.u_gate_b.u_icg/GCLK}]

# clk_core, the clock mux output
# clk_core follows clk_a alone here, so the two sources need no exclusive clock group behind the mux.
# Ahead of it they meet only in the handshake, whose crossings are bounded in functional.tcl.
create_generated_clock -name clk_core -source [get_ports clk_a] -master_clock clk_a -divide_by 1 $core_source_pin
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctl, after the divider's bypass gate
create_generated_clock -name clk_ctl -source $core_source_pin -master_clock clk_core -divide_by 2 $ctl_source_pin
set_clock_uncertainty -setup 20 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# Forwarded clocks
create_generated_clock -name clk_ctl_out -source $ctl_source_pin -master_clock clk_ctl -divide_by 1 [get_ports clk_ctl_out]
create_generated_clock -name clk_smp_out -source $core_source_pin -master_clock clk_core -divide_by 1 [get_ports clk_smp_out]
create_generated_clock -name clk_ser_out -source $core_source_pin -master_clock clk_core -divide_by 1 [get_ports clk_ser_out]
set_clock_uncertainty -setup 20 [get_clocks clk_ctl_out]
set_clock_uncertainty -setup 30 [get_clocks {clk_smp_out clk_ser_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_ctl_out clk_smp_out clk_ser_out}]

# clk_fab
create_clock -name clk_fab -period 1017.25 [get_ports clk_fab]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Propagate every clock once the tree is built
# A clock that is created again is ideal, so the reading after the tree needs this line.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $constraints_dir/common.tcl
source $constraints_dir/functional.tcl
