# Clock tree check

# Fail the check with a reason
proc stop {text} {
  puts "check_clock_tree: FAIL cannot run: $text"
  exit 2
}

# Take a setting from the environment, with a default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

set mode [setting CHECK_MODE]
set def_file [setting CHECK_DEF]
set sdc_file [setting CHECK_SDC constraints/$mode.sdc]
set spef_file [setting CHECK_SPEF none]
set out_dir [setting CHECK_OUT build/scripts/clock_tree]
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set ::env(PLATFORM_DIR) $platform_dir

# Limits in ps, from the specification's targets
set skew_limit 60.0
set insertion_limit 380.0
set ctl_insertion_limit 450.0
set port_offset_limit 30.0

foreach file [list $def_file $sdc_file] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}
if {$spef_file ne "none" && ![file isfile $spef_file]} {
  stop "$spef_file does not exist"
}
file mkdir $out_dir
set started [clock seconds]
puts "check_clock_tree: mode $mode, layout $def_file, constraints $sdc_file"

# Read the kit's views at the slow corner
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram_256x64 fakeram7_64x256 fakeram_256x128}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

if {[catch {read_def $def_file} message]} {
  stop "the layout cannot be read: $message"
}
puts "check_clock_tree: read [llength [get_cells *]] instances, [expr {[clock seconds] - $started}] s"

# Tell whether a clock net comes from a tree cell: a clock buffer, or a clock
# gate at the leaf level that a clock buffer drives
proc from_tree {net} {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set master [get_property [$driver instance] ref_name]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return 1
    }
    if {[string match ICG* $master]} {
      set gate_input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input && name == CLK"]
      if {$gate_input ne "" && [from_tree [get_nets -of_objects $gate_input]]} {
        return 1
      }
    }
  }
  return 0
}

# See that a clock tree was built before timing it
set buffered 0
set clock_pins {}
set net_buffered {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  lappend clock_pins $pin
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $net_buffered $net]} {
    dict set net_buffered $net [from_tree [get_nets $net]]
  }
  incr buffered [dict get $net_buffered $net]
}
if {[llength $clock_pins] == 0} {
  stop "the layout holds no register"
}
if {$buffered < [llength $clock_pins] / 2} {
  stop "the layout has no clock tree: $buffered of [llength $clock_pins] register and SRAM clock pins take their clock from a tree cell"
}
puts "check_clock_tree: $buffered of [llength $clock_pins] register and SRAM clock pins behind tree cells"

# Annotate the wires
source flow/parasitics.tcl
if {$spef_file eq "none"} {
  estimate_parasitics -placement
  puts "check_clock_tree: wires estimated from placement"
} else {
  read_spef $spef_file
  puts "check_clock_tree: wires read from $spef_file"
}

# Read the mode's constraints as after the clock tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "the constraints cannot be read: $message"
}
set_propagated_clock [all_clocks]
with_output_to_variable ignored { report_worst_slack -max }
puts "check_clock_tree: timed with propagated clocks, [expr {[clock seconds] - $started}] s"

# Return a dict of clock name to {early late}, in ps from each clock's rising edge, at a pin
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set words [split [$path tag]]
      set at [lsearch -exact $words "(clock"]
      if {$at < 2} {
        continue
      }
      set clock [lindex $words [expr {$at - 2}]]
      set time [expr {([$path arrival] - [dict get $::clock_edges $clock]) * 1e12}]
      if {![dict exists $found $clock]} {
        dict set found $clock [list $time $time]
      }
      lassign [dict get $found $clock] early late
      if {$side eq "min"} {
        set early [expr {min($early, $time)}]
      } else {
        set late [expr {max($late, $time)}]
      }
      dict set found $clock [list $early $late]
    }
    $paths finish
  }
  return $found
}

# Find the registers that divide a clock
# Leave the clk_ctl divider out of clk_core's sinks, because it takes its clock from the trunk ahead of
# the leaves by design. The timer does not mark its output as a clock, since clk_ctl starts at the
# select after it, so it is found in that select's fan-in.
proc divider_clock_pins {} {
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
  }
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach source [get_property $clock sources] {
      foreach pin [get_fanin -to $source -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_pins $name]} {
          dict lappend found $name [get_name $clock]
        }
      }
    }
  }
  return $found
}

# Gather the arrivals at every register and SRAM clock pin, leaving out clock gates and dividers
proc sink_arrivals {} {
  set ::clock_edges {}
  foreach clock [all_clocks] {
    dict set ::clock_edges [get_name $clock] [$clock time rise]
  }
  set dividers [divider_clock_pins]
  set ctl_dividers 0
  dict for {pin clocks} $dividers {
    puts "check_clock_tree: $pin divides the clock of [join $clocks {, }] and is left out"
    if {[lsearch -exact $clocks clk_ctl] >= 0} {
      incr ctl_dividers
    }
  }
  if {!$ctl_dividers} {
    stop "no register divides clk_core into clk_ctl"
  }
  set found {}
  set skipped 0
  set ::sram_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [dict exists $dividers [get_full_name $pin]]} {
      incr skipped
      continue
    }
    set arrivals [clock_arrivals $pin]
    if {[string match fakeram* $master]} {
      dict set ::sram_pins [get_full_name $pin] [get_full_name $cell]
      if {![dict size $arrivals]} {
        stop "the clock pin of SRAM [get_full_name $cell] takes no clock"
      }
    }
    dict for {clock times} $arrivals {
      dict set found $clock [get_full_name $pin] $times
    }
  }

  # Stop where an SRAM has no clock pin among the sinks, rather than judge the tree without it
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    if {[lsearch -exact [dict values $::sram_pins] [get_full_name $cell]] < 0} {
      stop "SRAM [get_full_name $cell] has no clock pin among the sinks"
    }
  }
  puts "check_clock_tree: arrivals gathered at [dict size $found] clocks' sinks, with [dict size $::sram_pins] SRAM clock\
    pins, $skipped clock gates and dividers left out"
  return $found
}

proc middle {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the skew of a set of arrivals, with its earliest and latest pin
proc spread {arrivals} {
  set earliest ""
  set latest ""
  dict for {name times} $arrivals {
    set time [middle $times]
    if {$earliest eq "" || $time < [middle [dict get $arrivals $earliest]]} {
      set earliest $name
    }
    if {$latest eq "" || $time > [middle [dict get $arrivals $latest]]} {
      set latest $name
    }
  }
  list [expr {[middle [dict get $arrivals $latest]] - [middle [dict get $arrivals $earliest]]}] $earliest $latest
}

# Return the register clock pins next to a set of ports
proc port_registers {inputs outputs arrivals} {
  set cells {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $arrivals] {
    if {[dict exists $cells [file dirname $name]]} {
      lappend pins $name
    }
  }
  return $pins
}

set failures 0
set figures {}

# Print a result line and count the misses
proc result {name value limit unit text} {
  set passed [expr {$value <= $limit}]
  if {!$passed} {
    incr ::failures
  }
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "check_clock_tree %s: %s %s %.1f %s (limit %.0f) %s" $::mode $verdict $name $value $unit $limit $text]
  lappend ::figures [list $name $value $limit]
}

# See that each clock has a tree before judging it
proc check_tree {clock arrivals} {
  set buffered 0
  dict for {name times} $arrivals {
    incr buffered [from_tree [get_nets -of_objects [get_pins $name]]]
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    stop "$clock reaches no register"
  }
  if {$buffered < $count / 2} {
    stop "$clock has no clock tree: $buffered of $count sinks are driven by a tree cell"
  }
  puts "check_clock_tree: $clock has $count sinks, $buffered behind tree cells"
}

# Judge skew and insertion of the tree clocks
set all_arrivals [sink_arrivals]
puts "check_clock_tree: arrivals read, [expr {[clock seconds] - $started}] s"
foreach clock {clk_core clk_ctl clk_fab} {
  if {![dict exists $all_arrivals $clock]} {
    stop "$clock reaches no register"
  }
}
set core_arrivals [dict get $all_arrivals clk_core]
set ctl_arrivals [dict get $all_arrivals clk_ctl]
set fab_arrivals [dict get $all_arrivals clk_fab]
set means {}
foreach {clock arrivals limit} [list clk_core $core_arrivals $insertion_limit \
                                   clk_ctl $ctl_arrivals $ctl_insertion_limit \
                                   clk_fab $fab_arrivals $insertion_limit] {
  check_tree $clock $arrivals
  set middles [lmap times [dict values $arrivals] {middle $times}]
  set lates [lmap times [dict values $arrivals] {lindex $times 1}]
  set insertion [tcl::mathfunc::max {*}$lates]
  dict set means $clock [mean $middles]
  set registers [dict filter $arrivals script {name times} {expr {![dict exists $sram_pins $name]}}]
  set srams [expr {[dict size $arrivals] - [dict size $registers]}]
  if {$clock ne "clk_ctl"} {
    lassign [spread $arrivals] skew earliest latest
    set text [format "over %d register and %d SRAM clock pins, midway between early and late, from %s at %.1f ps to %s at %.1f ps" \
      [dict size $registers] $srams $earliest [middle [dict get $arrivals $earliest]] \
      $latest [middle [dict get $arrivals $latest]]]
    if {$srams} {
      append text [format "; %.1f ps over the registers alone" [lindex [spread $registers] 0]]
    }
    result "skew $clock" $skew $skew_limit ps $text
  }
  set latest_pin [lindex [lsort -real -decreasing -stride 2 -index 1 \
    [concat {*}[lmap {name times} $arrivals {list $name [lindex $times 1]}]]] 0]
  set text [format "latest arrival from the clock port over %d sinks with %d SRAM clock pins, at %s, mean %.1f ps" \
    [dict size $arrivals] $srams $latest_pin [dict get $means $clock]]
  if {$srams} {
    append text [format "; %.1f ps over the registers alone" \
      [tcl::mathfunc::max {*}[lmap times [dict values $registers] {lindex $times 1}]]]
  }
  result "insertion $clock" $insertion $limit ps $text

  # List the SRAM clock arrivals
  dict for {name times} $arrivals {
    if {[dict exists $sram_pins $name]} {
      puts [format "check_clock_tree %s: %s SRAM clock pin %s at %.1f ps, early %.1f ps, late %.1f ps" \
        $mode $clock $name [middle $times] {*}$times]
    }
  }
}

# Write the latency of every clk_ctl sink
set sink_file [open $out_dir/clk_ctl_sinks_$mode.txt w]
puts $sink_file "# pin early_ps late_ps"
dict for {name times} $ctl_arrivals {
  puts $sink_file [format "%s %.1f %.1f" $name {*}$times]
}
close $sink_file
puts [format "check_clock_tree %s: clk_ctl leaves arrive %.1f ps after clk_core's on average; every sink in %s" \
  $mode [expr {[dict get $means clk_ctl] - [dict get $means clk_core]}] $out_dir/clk_ctl_sinks_$mode.txt]

# Judge the port registers against their clock's mean arrival
set sample_registers [port_registers [get_ports {smp_valid smp_data[*]}] [get_ports smp_ready] $core_arrivals]
set serializer_registers [port_registers {} [get_ports {ser_valid ser_data[*]}] $core_arrivals]
set observation_registers [port_registers [get_ports {obs_in_valid obs_in_data[*]}] \
  [get_ports {obs_out_valid obs_out_data[*]}] $fab_arrivals]
foreach {group clock pins arrivals} [list samples clk_core $sample_registers $core_arrivals \
                                       serializer clk_core $serializer_registers $core_arrivals \
                                       observation clk_fab $observation_registers $fab_arrivals] {
  if {![llength $pins]} {
    stop "no $clock register is next to the $group ports"
  }
  set clock_mean [dict get $means $clock]
  set middles [lmap pin $pins {middle [dict get $arrivals $pin]}]
  set offset [tcl::mathfunc::max {*}[lmap time $middles {expr {abs($time - $clock_mean)}}]]
  set own_mean [mean $middles]
  result "port registers $group" $offset $port_offset_limit ps \
    [format "largest distance of %d registers from the %s mean; their own mean is %+.1f ps from it" \
      [llength $pins] $clock [expr {$own_mean - $clock_mean}]]
}

# Judge the forwarded clocks against the port registers they serve
foreach {port pins} [list clk_smp_out $sample_registers clk_ser_out $serializer_registers] {
  set port_arrivals [clock_arrivals [sta::find_pin $port]]
  set port_clock [lindex [lsearch -inline -all -exact [dict keys $port_arrivals] clk_core] 0]
  if {$port_clock eq ""} {
    set port_clock [lindex [lsearch -inline -all -exact [dict keys $port_arrivals] $port] 0]
  }
  if {$port_clock eq ""} {
    stop "$port carries neither clk_core nor its own clock, only [dict keys $port_arrivals]"
  }
  set port_times [dict get $port_arrivals $port_clock]
  set own_mean [mean [lmap pin $pins {middle [dict get $core_arrivals $pin]}]]
  set offset [expr {[middle $port_times] - $own_mean}]
  result "forwarded $port" [expr {abs($offset)}] $port_offset_limit ps \
    [format "arrives %+.1f ps from the mean of the %d registers it serves" $offset [llength $pins]]
}

# Write the figures
set figure_file [open $out_dir/figures_$mode.txt w]
foreach figure $figures {
  puts $figure_file [join $figure "\t"]
}
close $figure_file
if {$failures} {
  puts "check_clock_tree $mode: FAIL $failures of [llength $figures] figures miss their limits"
  exit 1
}
puts "check_clock_tree $mode: PASS all [llength $figures] figures within their limits"
exit 0
