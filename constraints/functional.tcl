# Functional interfaces and crossings

set core_reference [at_mean_arrival clk_core]
set ctl_reference [at_mean_arrival clk_ctl_out]
set fab_reference [at_mean_arrival clk_fab]

# Samples on clk_core, 45% outside
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $sample_inputs
set_input_delay {*}$core_reference -min 0 $sample_inputs
set_output_delay {*}$core_reference -max [expr {0.45 * $core_period}] $sample_outputs
set_output_delay {*}$core_reference -min 0 $sample_outputs

# Serializer word on clk_core, 40% outside
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $serializer_outputs
set_output_delay {*}$core_reference -min 0 $serializer_outputs

# AXI4-Lite against clk_ctl_out at its pin, 50% outside
set_input_delay {*}$ctl_reference -max [expr {0.50 * $ctl_period}] $axi_inputs
set_input_delay {*}$ctl_reference -min 0 $axi_inputs
set_output_delay {*}$ctl_reference -max [expr {0.50 * $ctl_period}] $axi_outputs
set_output_delay {*}$ctl_reference -min 0 $axi_outputs

# Observation bus on clk_fab, 560 ps outside
set_input_delay {*}$fab_reference -max 560 $observation_inputs
set_input_delay {*}$fab_reference -min 0 $observation_inputs
set_output_delay {*}$fab_reference -max 560 $observation_outputs
set_output_delay {*}$fab_reference -min 0 $observation_outputs

# Scan ports on clk_core, 30% outside
set_input_delay {*}$core_reference -max [expr {0.30 * $core_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max [expr {0.30 * $core_period}] $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# Reset inputs, each on the clock of its synchronizer
# The resets are asynchronous, so their delays count from the clock's source edge and not from the registers'
# mean arrival, which the bound below would otherwise add to the path.
set_input_delay -clock clk_core -max [expr {0.30 * $core_period}] [get_ports core_rst_n]
set_input_delay -clock clk_core -min 0 [get_ports core_rst_n]
set_input_delay -clock clk_ctl_out -max [expr {0.50 * $ctl_period}] [get_ports axi_aresetn]
set_input_delay -clock clk_ctl_out -min 0 [get_ports axi_aresetn]
set_input_delay -clock clk_fab -max [expr {0.30 * $fab_period}] [get_ports fab_rst_n]
set_input_delay -clock clk_fab -min 0 [get_ports fab_rst_n]

# Bound each asynchronous reset to one period of its synchronizer's clock, whose first stage resolves
# metastability, and drop the hold check, which has no meaning there.
set core_reset_sync [get_pins {u_clock_reset.u_sync_core_rst.stage1*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set axi_reset_sync [get_pins {u_clock_reset.u_sync_axi_rst.stage1*/D}]
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports axi_aresetn] -to $axi_reset_sync
set_false_path -hold -from [get_ports axi_aresetn] -to $axi_reset_sync
set fab_reset_sync [get_pins {u_clock_reset.u_sync_fab_rst.stage1*/D}]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n] -to $fab_reset_sync
set_false_path -hold -from [get_ports fab_rst_n] -to $fab_reset_sync

# The clock mux handshake crosses between clk_core, clk_a and clk_b into two-flop synchronizers. Bound each
# crossing to one clk_a period, the shortest source period, and drop its hold check. The launching registers
# are named, so that the bounds reach no other path of their clocks.
set mux_select [get_cells {u_clock_reset.u_clock_mux.select*}]
set enable_a [get_cells {u_clock_reset.u_clock_mux.u_sync_a.stage2*}]
set enable_b [get_cells {u_clock_reset.u_clock_mux.u_sync_b.stage2*}]
set gate_a_sync [get_pins {u_clock_reset.u_clock_mux.u_sync_a.stage1*/D}]
set_max_delay $handshake_bound -ignore_clock_latency -from [concat $mux_select $enable_b] -to $gate_a_sync
set_false_path -hold -from [concat $mux_select $enable_b] -to $gate_a_sync
set gate_b_sync [get_pins {u_clock_reset.u_clock_mux.u_sync_b.stage1*/D}]
set_max_delay $handshake_bound -ignore_clock_latency -from [concat $mux_select $enable_a] -to $gate_b_sync
set_false_path -hold -from [concat $mux_select $enable_a] -to $gate_b_sync
set enable_return_sync [get_pins {u_clock_reset.u_clock_mux.u_sync_core.stage1*/D}]
set_max_delay $handshake_bound -ignore_clock_latency -from [concat $enable_a $enable_b] -to $enable_return_sync
set_false_path -hold -from [concat $enable_a $enable_b] -to $enable_return_sync

# Scan chain links between clock trees
# A lockup latch drives only the scan input of the next flop in its chain, and scan_en, held low in these
# modes, selects the flops' functional inputs. Its paths into the next tree carry no data here, so they are
# bounded like the other crossings and lose their hold check; shift mode times them on scan_clk. The latches
# exist once the chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay $handshake_bound -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}
