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

# scan_en changes only in test, while test_mode has scan_clk (100 MHz) on every tree, and sign-off holds it
# constant by case analysis in rate_a, rate_b and shift. No sign-off check times its setup. Timed here against
# clk_core, its setup to the 17,871 scan enables read a miss of about 440 ps that no mode has, and the timing
# repair took the clock as out of reach for it. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
