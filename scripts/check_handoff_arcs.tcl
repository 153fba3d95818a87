# Flat timing of hand-off port paths

# Fail the run with a reason
proc stop {text} {
  puts "check_handoff_arcs: FAIL cannot run: $text"
  exit 2
}

foreach name {ARCS_LIBS ARCS_NETLIST ARCS_SPEF ARCS_SDC ARCS_PORTS ARCS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(ARCS_LIBS) $::env(ARCS_NETLIST) $::env(ARCS_SPEF) $::env(ARCS_SDC)] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}

# Read the final netlist, its extraction and the mode's constraints
set started [clock seconds]
foreach lib $::env(ARCS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARCS_NETLIST)
link_design canastero_dsm
read_sdc $::env(ARCS_SDC)
read_spef $::env(ARCS_SPEF)
puts "check_handoff_arcs: read the design in [expr {[clock seconds] - $started}] s"

# Return the worst path end of one search
proc worst_end {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    stop "no path for find_timing_paths $arguments"
  }
  return [lindex $ends 0]
}

# Measure each port from its view's related clock, launched or captured at the port
# The constraints give each port a delay of 0 from that clock and no clock
# uncertainty, which the views leave to their consumer. An input's check is
# the latest (setup) or earliest (hold) arrival at the port that still meets
# its register, counted from the capturing edge at the clock port; an
# output's arc is the arrival at the port after the launching edge. Path ends
# give their times in seconds and path points in ps from the launching edge.
set out [open $::env(ARCS_OUT) w]
foreach {port kind clock} $::env(ARCS_PORTS) {
  set pin [get_ports $port]
  if {$pin eq ""} {
    stop "the netlist has no port $port"
  }
  foreach edge {rise fall} {
    if {$kind eq "input"} {
      foreach {check delay sign} {setup max 1 hold min -1} {
        set end [worst_end [list -${edge}_from $pin -path_delay $delay]]
        set last [get_property [lindex [get_property $end points] end] arrival]
        set launch [expr {[$end data_arrival_time] * 1e12 - $last}]
        set capture [expr {([$end data_required_time] - [$end target_clk_delay] + $sign * [$end margin]) * 1e12}]
        set latest [expr {$launch + [$end slack] * 1e12 * $sign}]
        puts $out [format "%s %s %s %.3f" $port $check $edge [expr {$sign * ($capture - $latest)}]]
      }
    } else {
      # A forwarded clock's fall counts from its source's falling edge
      set shift 0.0
      if {$kind eq "clock" && $edge eq "fall"} {
        set shift [expr {[get_property [get_clocks $clock] period] / 2.0}]
      }
      foreach {delay timing} {max late min early} {
        set end [worst_end [list -${edge}_to $pin -path_delay $delay]]
        set last [get_property [lindex [get_property $end points] end] arrival]
        puts $out [format "%s %s %s %.3f" $port $timing $edge [expr {$last - $shift}]]
      }
    }
  }
  puts "check_handoff_arcs: timed $port"
}
close $out
puts "check_handoff_arcs: flat timing done in [expr {[clock seconds] - $started}] s"
