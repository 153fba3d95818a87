# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file dirname [info script]]/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Return the worst slacks and the total negative slack
proc slacks {} {
  return [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Time the routed metal. Without -for_timing the extraction only feeds a later
# write_spef, and run N4's line "before" read the layout without wires.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before [slacks]
puts "ECO: before, $before"

# Repair setup and hold on the extracted metal, in rounds that are each routed
# and timed again (tools/routed_repair.tcl). An earlier setup repair here, timed
# on estimates in one pass, resized 70,675 cells on a run whose worst path could
# not be met and left rate_a 97 ps worse than routing (-217.6 to -314.5 ps).
source $::env(ROUTED_REPAIR_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set repaired [slacks]
puts "ECO: after the routed repair, $repaired"

# Repair what hold still misses, with same-footprint sizes and buffers
set originals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    dict set originals [$inst getName] $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Repair hold in scan shift too, whose port delays count from the mean arrival of
# scan_clk over every tree. Reading a named mode drops the flow constraints, so
# the figures after the ECO are those of shift. Estimate the wires from the
# global routes here: extraction refuses a layout whose new cells are not yet
# legalized and routed (49,030 faults).
set functional [slacks]
read_sdc -mode shift $::env(ECO_SHIFT_SDC)
estimate_parasitics -global_routing
set shift_before [slacks]
puts "ECO: shift, $shift_before"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Legalize the new hold cells around the cells that stand
dict for {name inst} $originals {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
dict for {name inst} $originals {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 30 -verbose 1
set violations "unknown, no report written"
if {[file exists $::env(REPORTS_DIR)/eco_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Write the database before extraction, then time the result
write_db $::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set after [slacks]
puts "ECO: after, shift, $after"
set report [open $::env(ECO_REPORT) w]
puts $report "flow constraints (rate_a with scan_en free), then shift, extracted parasitics"
puts $report "before, flow constraints         $before"
puts $report "after routed repair, flow const. $repaired"
puts $report "after hold repair, flow constr.  $functional"
puts $report "before shift repair, shift       $shift_before"
puts $report "after routing, shift             $after"
puts $report "router violations after the ECO: $violations"
close $report
