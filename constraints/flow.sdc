# Implementation constraints (ps, fF)

set flow_constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $flow_constraints_dir/rate_a.sdc]} {
  set flow_constraints_dir [file normalize constraints]
}
source $flow_constraints_dir/rate_a.sdc

# Free scan_en, so that the shift paths are timed in the functional clocks and get hold repair. test_mode
# stays low, because with it free the timer takes clk_ctl's latency through the divider for hold and
# through the bypass for setup.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
