# Stage report after the clock tree

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/netlist_procs.tcl
read_db $::env(REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)

# Time with the stage's wires: estimates on a placement, extracted metal once
# routed, kept in a SPEF for the other modes of the same stage
set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics == "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics == "extraction"} {
  if {![file exists $::env(REPORT_SPEF)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(REPORT_SPEF)
  }
  read_spef $::env(REPORT_SPEF)
} else {
  read_spef $parasitics
}

# Return what a command prints
proc printed {command} {
  with_output_to_variable text $command
  return $text
}

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/${stage}_$mode.txt w]
puts "Report: stage $stage, mode $mode, corners $::env(CORNERS), parasitics $parasitics"

# Report the worst slacks and the total negative slack
puts $report "stage $stage mode $mode"
puts $report [format "setup worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold worst slack %.1f ps, total negative slack %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts $report "parasitics $parasitics, corners $::env(CORNERS)"

# Report the tree of each clock
puts $report "\nclock latency (earliest early and latest late arrival at register clock pins)"
puts $report [printed {report_clock_latency -digits 1}]
puts $report "clock skew"
puts $report [printed {report_clock_skew -digits 1}]

# Measure the spread of the port registers around their own mean arrival
proc arrival_of {pin clock scene} {
  set text [printed [list report_arrival -scene $scene -digits 3 $pin]]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
set port_groups {
  clk_core {smp_valid smp_data* smp_ready ser_valid ser_data* core_rst_n}
  clk_fab {obs_in_valid obs_in_data* obs_out_valid obs_out_data* fab_rst_n}
}
if {$mode == "shift"} {
  set port_groups {}
}
puts $report "port registers: clock, corner, count, mean arrival, largest distance from the mean (ps)"
foreach {clock patterns} $port_groups {
  set registers [port_registers $patterns 12]
  foreach scene $::env(CORNERS) {
    set arrivals {}
    foreach inst $registers {
      set arrival [arrival_of "[$inst getName]/CLK" $clock $scene]
      if {$arrival != ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      puts $report "$clock $scene no port register found"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [tcl::mathfunc::max {*}[lmap arrival $arrivals {expr {abs($arrival - $mean)}}]]
    puts $report [format "%s %s %d %.1f %.1f" $clock $scene [llength $arrivals] $mean $spread]
  }
}

# Count cells, area and threshold voltages
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> voltage
  dict incr voltages $voltage
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "\ncells %d, area %.1f um2, SRAMs %.1f um2, utilization %.1f %%" $cell_count $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach voltage {L R SL} {
  set count [dict get [dict merge [list $voltage 0] $voltages] $voltage]
  puts $report [format "threshold %-2s %6d cells, %.1f %%" $voltage $count [expr {100.0 * $count / $cell_count}]]
}

# List the worst paths
puts $report "\nworst setup path"
puts $report [printed {report_checks -path_delay max -format end -group_path_count 10}]
puts $report "worst hold paths"
puts $report [printed {report_checks -path_delay min -format end -group_path_count 10}]
close $report
puts "Report: written to $::env(REPORT_DIR)/${stage}_$mode.txt"
