# Hand-off consumer constraints (ps, fF)
# The reading script sets source_clock (clk_a or clk_b), core_period and
# fab_insertion, the block's clk_fab insertion that its view gives.

set ctl_period [expr {2 * $core_period}]
set fab_period 1017.25
set core_uncertainty [expr {$source_clock == "clk_a" ? 20 : 24}]

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Source clocks at the top's ports
create_clock -name clk_a -period 678.17 [get_ports clk_a]
create_clock -name clk_b -period 813.80 [get_ports clk_b]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup $core_uncertainty [get_clocks $source_clock]
set_clock_uncertainty -setup 30 [get_clocks clk_fab]

# Forwarded clocks at the block's pins
# Each takes its latency from the arc of its pin in the block's view.
create_generated_clock -name clk_smp_out -source [get_ports $source_clock] -divide_by 1 [get_pins u_block/clk_smp_out]
create_generated_clock -name clk_ser_out -source [get_ports $source_clock] -divide_by 1 [get_pins u_block/clk_ser_out]
create_generated_clock -name clk_ctl_out -source [get_ports $source_clock] -divide_by 2 [get_pins u_block/clk_ctl_out]
set_clock_uncertainty -setup $core_uncertainty [get_clocks {clk_smp_out clk_ser_out clk_ctl_out}]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Port groups of the block, through the top's ports of the same names
set sample_inputs [get_ports {smp_data[*]}]
set sample_outputs [get_ports smp_ready]
set serializer_outputs [get_ports {ser_data[*]}]
set axi_inputs [get_ports {axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set observation_inputs [get_ports {obs_in_data[*]}]
set observation_outputs [get_ports {obs_out_data[*]}]

# Samples, 45% of the period outside, from clk_smp_out at its pin
set smp_pin [get_pins u_block/clk_smp_out]
set_input_delay -clock clk_smp_out -reference_pin $smp_pin -max [expr {0.45 * $core_period}] $sample_inputs
set_input_delay -clock clk_smp_out -reference_pin $smp_pin -min 0 $sample_inputs
set_output_delay -clock clk_smp_out -reference_pin $smp_pin -max [expr {0.45 * $core_period}] $sample_outputs
set_output_delay -clock clk_smp_out -reference_pin $smp_pin -min 0 $sample_outputs

# Serializer word, 40% outside, and scan ports, 30%, from clk_ser_out at its pin
# The scan rows stand on the south edge with the serializer pins.
set ser_pin [get_pins u_block/clk_ser_out]
set_output_delay -clock clk_ser_out -reference_pin $ser_pin -max [expr {0.40 * $core_period}] $serializer_outputs
set_output_delay -clock clk_ser_out -reference_pin $ser_pin -min 0 $serializer_outputs
set_input_delay -clock clk_ser_out -reference_pin $ser_pin -max [expr {0.30 * $core_period}] [get_ports {scan_in[*]}]
set_input_delay -clock clk_ser_out -reference_pin $ser_pin -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_ser_out -reference_pin $ser_pin -max [expr {0.30 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay -clock clk_ser_out -reference_pin $ser_pin -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite, 50% of the clk_ctl period outside, from clk_ctl_out at its pin
set ctl_pin [get_pins u_block/clk_ctl_out]
set_input_delay -clock clk_ctl_out -reference_pin $ctl_pin -max [expr {0.50 * $ctl_period}] $axi_inputs
set_input_delay -clock clk_ctl_out -reference_pin $ctl_pin -min 0 $axi_inputs
set_output_delay -clock clk_ctl_out -reference_pin $ctl_pin -max [expr {0.50 * $ctl_period}] $axi_outputs
set_output_delay -clock clk_ctl_out -reference_pin $ctl_pin -min 0 $axi_outputs

# The view times each AXI check against the source clock, whose every second
# edge is a clk_ctl edge inside the block. A transfer therefore has two source
# periods, as the block's own constraints time it on clk_ctl.
set_multicycle_path -setup -end 2 -from [get_clocks clk_ctl_out] -to [get_clocks $source_clock]
set_multicycle_path -hold -end 1 -from [get_clocks clk_ctl_out] -to [get_clocks $source_clock]
set_multicycle_path -setup -start 2 -from [get_clocks $source_clock] -to [get_clocks clk_ctl_out]
set_multicycle_path -hold -start 1 -from [get_clocks $source_clock] -to [get_clocks clk_ctl_out]

# Observation bus, 560 ps outside, from the block's mean clk_fab arrival
set_input_delay -clock clk_fab -max [expr {560 + $fab_insertion}] $observation_inputs
set_input_delay -clock clk_fab -min $fab_insertion $observation_inputs
set_output_delay -clock clk_fab -max [expr {560 - $fab_insertion}] $observation_outputs
set_output_delay -clock clk_fab -min [expr {-$fab_insertion}] $observation_outputs

# Load every output like the block's own constraints
set_load 4 [all_outputs]

# Derate cell delays for on-chip variation, as the block's own constraints do
# The block's view holds its delay arcs without derates and its checks with
# them, so the derate applies to the block's arcs here and not to its checks.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
