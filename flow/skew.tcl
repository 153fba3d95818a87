# Useful skew on the routed database

# After the routed repair, the paths that still miss setup end on registers
# whose own outgoing paths and incoming hold checks have room to spare: on run
# N4 the band's output rows missed by up to 11.1 ps with 38 to 477 ps of setup
# slack after them and 50 to 130 ps of hold slack at their D pins. This stage
# clocks such registers a little later: it gives each group of them that shares
# a clock net one buffer of its own, so that the rest of the tree stays as it
# is. A register qualifies only if its outgoing setup slack and the hold slack
# of its functional data pins both exceed SKEW_ROOM. A buffer whose registers'
# clock then arrives after SKEW_LATEST_ARRIVAL is made larger
# (SKEW_LARGER_BUFFERS) or else taken out again, so that the
# insertion stays within its 380 ps limit (specification, Clock trees): on run
# N5's first try, without that bound, the buffers took clk_core's insertion
# from 358.7 to 380.4 ps. A bound on the arrival before the buffers, 345 or
# 350 ps, either left the sequencer's sum 3.3 ps short or still let rate_b's
# insertion reach 380.2 ps. Hold at the scan inputs is
# repaired afterwards, in the flow constraints and in shift, as in the ECO.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/netlist_procs.tcl
read_db $::env(SKEW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file dirname [info script]]/route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slacks {} {
  return [format "setup %.1f ps, TNS %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Return the worst slack of the first of a list of path ends, or a large value
proc first_slack {ends} {
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Return the late arrival of clk_core's rising edge at a pin at the slow
# corner, or a large value if none is reported
proc late_arrival {pin} {
  set scene [lindex $::env(CORNERS) 0]
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return 1e9
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set before [slacks]
puts "Skew: before, $before"

# Collect the registers that miss, and keep those with room on both sides
set below $::env(SKEW_SETUP_BELOW)
set room $::env(SKEW_ROOM)
set latest $::env(SKEW_LATEST_ARRIVAL)
set groups [dict create]
set seen [dict create]
set refused 0
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $below -sort_by_slack] {
  set pin_name [get_full_name [get_property $end endpoint]]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[dict exists $seen $inst_name]} {
    continue
  }
  dict set seen $inst_name 1
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst == "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    incr refused
    continue
  }
  set clock_pin [get_pins $inst_name/CLK]
  set outgoing [first_slack [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]]
  set hold [first_slack [find_timing_paths -path_delay min -to [get_pins $inst_name/D] -group_path_count 1]]
  if {$outgoing < $room || $hold < $room} {
    puts [format "Skew: %s left as it is: setup %.1f ps, outgoing %.1f ps, hold at D %.1f ps" \
      $inst_name [get_property $end slack] $outgoing $hold]
    incr refused
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict lappend groups [$net getName] [list $inst $clock_pin]
}
puts "Skew: [dict size $seen] registers under $below ps, [dict size $groups] clock nets to split, $refused registers left"

# Give each group a buffer beside its registers. The cells that stand now are
# held in place when the new ones are legalized.
set originals [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    dict set originals [$inst getName] $inst
  }
}
global_route -start_incremental
set master $::env(SKEW_BUFFER)
set inserted {}
set index 0
dict for {net_name iterms} $groups {
  set x 0
  set y 0
  set pins {}
  foreach item $iterms {
    lassign $item inst clock_pin
    lassign [centre_of $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    lappend pins $clock_pin
  }
  set x [expr {double($x) / [llength $iterms] / $dbu}]
  set y [expr {double($y) / [llength $iterms] / $dbu}]
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
    -buffer_name skew_${index}_buffer -net_name skew_${index}_clock]
  lappend inserted $buffer
  puts [format "Skew: %d registers of %s behind skew_%d_buffer at %.1f %.1f um" [llength $iterms] $net_name $index $x $y]
  incr index
}
puts "Skew: [llength $inserted] buffers inserted"
estimate_parasitics -global_routing

# Return the latest clock arrival at a group's registers
proc group_arrival {items} {
  set latest_here 0
  foreach item $items {
    set arrival [late_arrival [lindex $item 1]]
    if {$arrival > $latest_here} {
      set latest_here $arrival
    }
  }
  return $latest_here
}

# Give a buffer whose registers' clock now arrives after the bound a larger
# size, and take it out if that is still too late, returning its registers to
# their clock net. The routed wires of run N5's skew nets arrived about
# 5 ps after these estimates.
set undone 0
set resized 0
dict for {net_name items} $groups {
  set latest_here [group_arrival $items]
  set first [[lindex $items 0 0] findITerm CLK]
  set new_net [$first getNet]
  set buffer [[driver_of $new_net] getInst]
  if {$latest_here > $latest - 10} {
    puts [format "Skew: %s, %d registers of %s, estimated at %.1f ps" [$buffer getName] [llength $items] $net_name $latest_here]
  }
  if {$latest_here <= $latest} {
    continue
  }
  foreach larger $::env(SKEW_LARGER_BUFFERS) {
    replace_cell [get_cells [$buffer getName]] $larger
    estimate_parasitics -global_routing
    set was $latest_here
    set latest_here [group_arrival $items]
    puts [format "Skew: %s made %s, its registers at %.1f ps, before %.1f ps" [$buffer getName] $larger $latest_here $was]
    if {$latest_here <= $latest} {
      break
    }
  }
  if {$latest_here <= $latest} {
    incr resized
    continue
  }
  set old_net [$block findNet $net_name]
  foreach item $items {
    set iterm [[lindex $item 0] findITerm CLK]
    $iterm disconnect
    $iterm connect $old_net
  }
  puts [format "Skew: %s taken out, its %d registers of %s would be clocked at %.1f ps" \
    [$buffer getName] [llength $items] $net_name $latest_here]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  incr undone
}
puts "Skew: $resized buffers made larger, $undone taken out again"
set inserted [expr {[llength $inserted] - $undone}]

# Repair hold on the functional constraints and then in shift, as in the ECO,
# on estimated wires for the nets that changed
estimate_parasitics -global_routing
set skewed [slacks]
puts "Skew: after the buffers, estimated, $skewed"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
read_sdc -mode shift $::env(SKEW_SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

# Legalize the new cells around the cells that stand, and route them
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_skew.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/skew_drc.rpt -droute_end_iter 30 -verbose 1
set violations "unknown, no report written"
if {[file exists $::env(REPORTS_DIR)/skew_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/skew_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
}
check_antennas -report_file $::env(REPORTS_DIR)/skew_antennas.log

# Time the result in the flow constraints, and repair what still misses on the
# extracted metal (tools/routed_repair.tcl), for the paths whose registers had
# no room for skew
read_sdc $::env(SKEW_SDC)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set routed [slacks]
puts "Skew: routed, $routed"
if {[worst_slack -max] < 0} {
  source $::env(ROUTED_REPAIR_TCL)
}
write_db $::env(SKEW_OUTPUT)

# Time the result in the flow constraints only. Read after the routed repair in
# the same run, shift read -3,534 ps of setup, where the final stage's report,
# which reads shift alone, read 4,477 ps. The final report times every mode.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set after [slacks]
puts "Skew: after, $after"
set report [open $::env(SKEW_REPORT) w]
puts $report "useful skew on the routed database, extracted parasitics"
puts $report "registers under $below ps: [dict size $seen], split onto $inserted buffers ($master), $refused left, $resized made larger and $undone taken out for the clock's insertion"
puts $report "before, flow constraints         $before"
puts $report "after routing, flow constraints  $routed"
puts $report "after routed repair, flow const. $after"
puts $report "router violations after the stage: $violations"
close $report
