# Hold repair in scan shift

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Repair hold with the shift constraints alone. Their port delays count from the
# mean arrival of scan_clk over every tree, so the clk_fab registers at the
# observation outputs, which the functional repair never sees against clk_core,
# clock their outputs about 70 ps early there.
puts [format "Shift hold: before, hold %.1f ps, total %.1f ps" [worst_slack -min] [total_negative_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize the hold cells
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
puts [format "Shift hold: after, hold %.1f ps, total %.1f ps, setup %.1f ps" \
  [worst_slack -min] [total_negative_slack -min] [worst_slack -max]]
write_db $::env(SHIFT_HOLD_ODB)
