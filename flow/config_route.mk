# Clock tree and routing settings

# Clock trees
# The hooks connect the SRAMs, the clk_ctl divider and the port registers
# around the builder, and repair timing once the constraints are read again.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_finish.tcl
# The builder copies no gate, since cts_prepare.tcl has already split the clock gates
# by their registers, and copies of the test clock selects carried scan_clk and
# test_mode across the die and gave the clk_b port a second load.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -max_slew 60 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_PASSES = 4
export HOLD_SLACK_MARGIN = 5
# Threshold recovery after the repair (flow/vt_recover.tcl): SLVT cells with
# setup slack above each margin in turn (ps) go back to LVT, down to 26% of
# the cells against the specification's 32%; a swap that leaves its cell under
# 10 ps of slack is put back
export VT_RECOVER_SHARE = 0.26
export VT_RECOVER_MARGINS = 120 80 50 30 22
export VT_RECOVER_FLOOR = 10

# Routing: clocks on M4 to M7, whose resistance is 12 to 20 ohm/um against 36
# to 46 on M2 and M3, and the observation band on M6 reserved again
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_finish.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

