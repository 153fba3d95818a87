# Static net buffering

source [file dirname [info script]]/netlist_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Keep each wire of a static net within 60 um, and each group of its loads
# within 30 um and 16 pins. Repair passes these nets, because case analysis
# holds them, yet sign-off limits their slew: test_mode ran 220 um from its pin
# to the clk_ctl select and reached 0.76 ns once routed, while the placement
# estimate gave 0.07 ns, so the rule goes by distance and not by the estimate.
# Repeaters stand 50 um apart, so that legalizing them leaves every wire within
# reach and a second pass, such as the routed ECO's, adds none.
set reach [expr {60 * $dbu}]
set spacing [expr {50 * $dbu}]
set group_span [expr {30 * $dbu}]
set group_size 16

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split located pins in halves along the longer side until each group is small
proc split_pins {items span size} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && $width + $height <= $span} {
    return [list $items]
  }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_pins [lrange $items 0 [expr {$half - 1}]] $span $size] \
    [split_pins [lrange $items $half end] $span $size]]
}

# Return the group of the placement region that holds a point, or NULL
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return NULL
}

# Leave a routed layout alone, such as the routed ECO's, which sources the
# routing layers again
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] == "SIGNAL" && [$net getWire] != "NULL"} {
    set routed 1
    break
  }
}

# Find the nets that case analysis holds constant, other than tie and clock nets
set candidates [$block getNets]
if {$routed} {
  set candidates {}
}
set static_nets {}
foreach net $candidates {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver != "NULL" && [regexp {^(TIE|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads {}
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
        set clocked 1
      }
    }
  }
  if {[llength $loads] == 0 || $clocked} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::db_to_sta_pin [lindex $loads 0]]] ni {0 1}} {
    continue
  }
  lappend static_nets [list $net $driver $loads]
}
if {$routed} {
  puts "Static nets: the layout is routed already and stays as it is"
} else {
  puts "Static nets: [llength $static_nets] nets held constant by case analysis"
}

# Drive each far group of loads through a line of repeaters from the net's driver
set repeaters 0
set buffered 0
foreach item $static_nets {
  lassign $item net driver loads
  if {$driver != "NULL"} {
    set source [centre_of [$driver getInst]]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set located [lmap iterm $loads {list {*}[centre_of [$iterm getInst]] $iterm}]
  set far_groups 0
  foreach group [split_pins $located $group_span $group_size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set length [distance $source [list $x $y]]
    if {$length <= $reach} {
      continue
    }
    set steps [expr {int(ceil(double($length) / $spacing))}]
    set feed $net
    for {set step 1} {$step <= $steps} {incr step} {
      set index $repeaters
      while {[$block findInst static_repeater_$index] != "NULL"} {
        incr index
      }
      set name static_repeater_$index
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set output [odb::dbNet_create $block ${name}_y]
      [$repeater findITerm A] connect $feed
      [$repeater findITerm Y] connect $output
      $repeater setLocation \
        [expr {round([lindex $source 0] + ($x - [lindex $source 0]) * double($step) / $steps)}] \
        [expr {round([lindex $source 1] + ($y - [lindex $source 1]) * double($step) / $steps)}]
      $repeater setPlacementStatus PLACED
      set region_group [region_group_at {*}[$repeater getLocation]]
      if {$region_group != "NULL"} {
        $region_group addInst $repeater
      }
      set feed $output
      incr repeaters
    }
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $feed
    }
    incr far_groups
  }
  if {$far_groups > 0} {
    puts [format "Static nets: %s drives %d loads, %d groups beyond %.0f um now behind repeaters" \
      [$net getName] [llength $loads] $far_groups [expr {double($reach) / $dbu}]]
    incr buffered
  }
}
puts "Static nets: $repeaters repeaters on $buffered nets"

# Legalize the repeaters
if {$repeaters > 0} {
  global_connect
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement
}
