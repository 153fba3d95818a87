# Placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set mode $::env(REPORT_MODE)
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/place_$mode.txt w]
puts "Report: mode $mode, corners $::env(CORNERS)"

# Report the worst slack and the total negative slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
puts $report "mode $mode"
puts $report [format "setup worst slack %.1f ps, total negative slack %.1f ps" $setup $tns]
puts $report [format "hold worst slack %.1f ps (ideal clocks, before hold repair)" $hold]

# Name the unit of a pin or port by its instance path
proc unit_of {name} {
  set parts [split [string map {\\ ""} $name] .]
  if {[llength $parts] == 1} {
    return "(top level, ports and flow buffers)"
  }
  if {[lindex $parts 0] == "u_core" && [llength $parts] > 2} {
    if {[string match g_band* [lindex $parts 1]]} {
      return [join [lrange $parts 0 2] .]
    }
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

# List the worst paths with their logic depth, one for each endpoint
set path_ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
set paths {}
set seen [dict create]
foreach path_end $path_ends {
  set end_name [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $seen $end_name]} {
    continue
  }
  dict set seen $end_name 1
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] == "output"} {
      incr depth
    }
  }
  lappend paths [list [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] $end_name]
}
set paths [lsort -real -index 0 $paths]
puts $report "\nworst setup paths: slack ps, logic depth, start, end"
foreach path [lrange $paths 0 39] {
  lassign $path slack depth start end
  puts $report [format "%8.1f %3d %s -> %s" $slack $depth $start $end]
}

# Sum the failing endpoints by the units that they run between
set pairs [dict create]
foreach path $paths {
  lassign $path slack depth start end
  if {$slack >= 0} {
    continue
  }
  set pair "[unit_of $start] -> [unit_of $end]"
  if {![dict exists $pairs $pair]} {
    dict set pairs $pair [list $slack $depth 0]
  }
  lassign [dict get $pairs $pair] worst deepest count
  dict set pairs $pair [list [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}] [incr count]]
}
puts $report "\nfailing endpoints by units (of the [llength $paths] worst endpoints): worst slack ps, largest depth, count"
set rows {}
dict for {pair figures} $pairs {
  lappend rows [concat $figures [list $pair]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row worst deepest count pair
  puts $report [format "%8.1f %3d %6d %s" $worst $deepest $count $pair]
}

# Count the cells of each unit and of each threshold voltage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units [dict create]
set voltages [dict create]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  if {[string match TAPCELL* $master_name]} {
    dict incr units "(taps and end caps)"
    continue
  }
  incr cell_count
  set unit [unit_of [$inst getName]]
  dict incr units $unit
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> voltage
  dict incr voltages $voltage
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "\ncells and area"
puts $report [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $report [format "standard cells %.1f um2, SRAMs %.1f um2, utilization %.1f %%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report "logic cells (no taps) $cell_count"
foreach voltage {L R SL} {
  set count [dict get [dict merge [list $voltage 0] $voltages] $voltage]
  puts $report [format "threshold %-2s %6d cells, %.1f %%" $voltage $count [expr {100.0 * $count / $cell_count}]]
}
puts $report "\ncells by unit"
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%7d %s" [dict get $units $unit] $unit]
}
close $report
puts "Report: written to $::env(REPORT_DIR)/place_$mode.txt"
