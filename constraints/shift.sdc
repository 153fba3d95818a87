# Scan shift constraints (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/common.tcl]} {
  set constraints_dir [file normalize constraints]
}
source /opt/signoff/sdc.tcl

set scan_period 10000

# Select scan shift
# test_mode high puts scan_clk ahead of every tree and bypasses the clk_ctl divider.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan inputs of the flops and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# scan_clk, the only clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forwarded clocks, which carry scan_clk in shift
set core_source_pin [get_pins {u_clock_reset.u_clock_mux.u_output_select.u_cell/Y}]
set ctl_source_pin [get_pins {u_clock_reset.u_ctl_select.u_cell/Y}]
create_generated_clock -name clk_ctl_out -source $ctl_source_pin -master_clock scan_clk -divide_by 1 [get_ports clk_ctl_out]
create_generated_clock -name clk_smp_out -source $core_source_pin -master_clock scan_clk -divide_by 1 [get_ports clk_smp_out]
create_generated_clock -name clk_ser_out -source $core_source_pin -master_clock scan_clk -divide_by 1 [get_ports clk_ser_out]
set_clock_uncertainty -setup 30 [get_clocks {clk_ctl_out clk_smp_out clk_ser_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_ctl_out clk_smp_out clk_ser_out}]

# Propagate every clock once the tree is built
# A clock that is created again is ideal, so the reading after the tree needs this line.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $constraints_dir/common.tcl

# Every data port on scan_clk, 30% outside
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs [concat $sample_inputs $axi_inputs $observation_inputs $scan_inputs \
  [get_ports {core_rst_n axi_aresetn fab_rst_n}]]
set shift_outputs [concat $sample_outputs $serializer_outputs $axi_outputs $observation_outputs $scan_outputs]
set_input_delay {*}$scan_reference -max [expr {0.30 * $scan_period}] $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max [expr {0.30 * $scan_period}] $shift_outputs
set_output_delay {*}$scan_reference -min 0 $shift_outputs

# Clock mux handshake into its synchronizers
# It carries no data in shift, since scan_en, held high, makes each first stage take its scan input. Its hold is
# dropped as in the functional modes. Timed here, it put a chain of 14 hold buffers on the handshake from
# clk_b's synchronizer to clk_a's, which then missed its one-period bound in rate_b by 29 ps (run N8).
set shift_mux_select [get_cells {u_clock_reset.u_clock_mux.select*}]
set shift_enable_a [get_cells {u_clock_reset.u_clock_mux.u_sync_a.stage2*}]
set shift_enable_b [get_cells {u_clock_reset.u_clock_mux.u_sync_b.stage2*}]
set_false_path -hold -from [concat $shift_mux_select $shift_enable_b] \
  -to [get_pins {u_clock_reset.u_clock_mux.u_sync_a.stage1*/D}]
set_false_path -hold -from [concat $shift_mux_select $shift_enable_a] \
  -to [get_pins {u_clock_reset.u_clock_mux.u_sync_b.stage1*/D}]
set_false_path -hold -from [concat $shift_enable_a $shift_enable_b] \
  -to [get_pins {u_clock_reset.u_clock_mux.u_sync_core.stage1*/D}]

# Reset inputs into their synchronizers
# They carry no data in shift either, since each first stage takes its scan input, as above. The functional modes
# drop the same hold. Timed here, the AXI reset's hold put four hold buffers on its input, which then missed
# its one-period bound in rate_a by 30.0 ps at sign-off (run N12). As in the functional modes, each is bounded
# to one period of its synchronizer's clock, here scan_clk.
set_max_delay $scan_period -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_pins {u_clock_reset.u_sync_core_rst.stage1*/D}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_clock_reset.u_sync_core_rst.stage1*/D}]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports axi_aresetn] \
  -to [get_pins {u_clock_reset.u_sync_axi_rst.stage1*/D}]
set_false_path -hold -from [get_ports axi_aresetn] -to [get_pins {u_clock_reset.u_sync_axi_rst.stage1*/D}]
set_max_delay $scan_period -ignore_clock_latency -from [get_ports fab_rst_n] \
  -to [get_pins {u_clock_reset.u_sync_fab_rst.stage1*/D}]
set_false_path -hold -from [get_ports fab_rst_n] -to [get_pins {u_clock_reset.u_sync_fab_rst.stage1*/D}]
