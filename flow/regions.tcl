# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_left + $core_right) / 2}]

# Find the edges of the SRAM columns and of the capture SRAMs
set west_edge $core_left
set east_edge $core_right
set west_top $core_left
set east_top $core_right
set capture_top $core_bottom
set capture_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {double([$box xMin]) / $dbu}]
  set x_max [expr {double([$box xMax]) / $dbu}]
  set y_min [expr {double([$box yMin]) / $dbu}]
  set y_max [expr {double([$box yMax]) / $dbu}]
  lappend sram_boxes [list $x_min $y_min $x_max $y_max]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match u_capture.* $name]} {
    set capture_top [expr {max($capture_top, $y_max)}]
    lappend capture_boxes [list $x_min $x_max]
  } elseif {[string match u_snapshot.* $name]} {
    if {$x_min <= $core_left} {
      set west_top $x_max
    } else {
      set east_top $x_min
    }
  } elseif {$x_min <= $core_left} {
    set west_edge [expr {max($west_edge, $x_max)}]
  } else {
    set east_edge [expr {min($east_edge, $x_min)}]
  }
}

# Sort the standard cells by unit, and add up their area
set units [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] != "CORE"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core\.g_band\[([0-9]+)\]\.u_band\.} $name -> band]} {
    set unit band_$band
  } elseif {[string match u_core.u_decision.* $name]} {
    set unit decision
  } elseif {[string match u_core.u_input.* $name]} {
    set unit input
  } elseif {[string match u_axi.* $name]} {
    set unit axi
  } elseif {[string match u_core.u_packer.* $name] || [string match u_capture.* $name]} {
    set unit packer
  } elseif {[string match u_clock_reset.u_clock_mux.* $name]} {
    set unit clock_mux
  } else {
    continue
  }
  dict lappend units $unit $inst
  dict set areas $unit [expr {[dict get [dict merge [list $unit 0.0] $areas] $unit] \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the observation registers by their ports: the first column loads from the
# input pins, the second drives the output pins, through buffers or inverters
proc registers_at_ports {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] == "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {$direction == "in" && ![$iterm isInputSignal]} {
            continue
          }
          if {$direction == "out" && ![$iterm isOutputSignal]} {
            continue
          }
          if {[$master isSequential]} {
            lappend found $inst
          } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach other [$inst getITerms] {
              if {$direction == "in" && [$other isOutputSignal] && [$other getNet] != "NULL"} {
                lappend next [$other getNet]
              }
              if {$direction == "out" && [$other isInputSignal] && [$other getNet] != "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}
dict set units obs_in [registers_at_ports obs_in_* in]
dict set units obs_out [registers_at_ports obs_out_* out]
foreach unit {obs_in obs_out} {
  set area 0.0
  foreach inst [dict get $units $unit] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict set areas $unit $area
}

# Make one region of boxes in um, and put a unit's cells in it
proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set text {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    lappend text [format "(%.1f %.1f %.1f %.1f)" $x1 $y1 $x2 $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "Regions: $name holds [llength $insts] cells in [join $text { }] um"
}

# Size a box for a unit's cells at this density
set density 0.5
proc box_side {area density} {
  return [expr {sqrt($area / $density)}]
}

# Put the observation registers in columns just inside the SRAM columns, level
# with their pins
set obs_bottom $core_top
set obs_top $core_bottom
foreach bterm [$block getBTerms] {
  if {[string match obs_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set obs_bottom [expr {min($obs_bottom, double([$box yMin]) / $dbu)}]
    set obs_top [expr {max($obs_top, double([$box yMax]) / $dbu)}]
  }
}
set keep_out 3.0
set obs_width [expr {[dict get $areas obs_in] / $density / ($obs_top - $obs_bottom)}]
set obs_west [expr {$west_edge + $keep_out}]
set obs_east [expr {$east_edge - $keep_out}]
make_region obs_in [list [list $obs_west $obs_bottom [expr {$obs_west + $obs_width}] $obs_top]] \
  [dict get $units obs_in]
make_region obs_out [list [list [expr {$obs_east - $obs_width}] $obs_bottom $obs_east $obs_top]] \
  [dict get $units obs_out]

# Put the clock mux at the south edge's centre, and the output packer with the
# capture logic between the capture SRAM pairs above it
set mux_side [expr {max(4.0, [box_side [dict get $areas clock_mux] $density])}]
set mux_box [list [expr {$centre_x - $mux_side}] $core_bottom [expr {$centre_x + $mux_side}] [expr {$core_bottom + $mux_side}]]
make_region clock_mux [list $mux_box] [dict get $units clock_mux]
set capture_boxes [lsort -real -index 0 $capture_boxes]
set packer_left [expr {[lindex $capture_boxes 1 1] + 2.0}]
set packer_right [expr {[lindex $capture_boxes 2 0] - 2.0}]

# Size the packer's region by its cells, not by the whole room between the pairs.
# The placer keeps other cells out of a region, so room left empty in one is lost.
set packer_top [expr {min($capture_top, [lindex $mux_box 3] + max(4.0, \
  [dict get $areas packer] / $density / ($packer_right - $packer_left)))}]
make_region packer [list [list $packer_left [lindex $mux_box 3] $packer_right $packer_top]] \
  [dict get $units packer]

# Put the input stage and the AXI slave along the north edge between the snapshot SRAMs
set north_depth [expr {max([dict get $areas input] / ($centre_x - $west_top - $keep_out), \
  [dict get $areas axi] / ($east_top - $keep_out - $centre_x)) / $density}]
set north_bottom [expr {$core_top - $north_depth}]
make_region input [list [list [expr {$west_top + $keep_out}] $north_bottom $centre_x $core_top]] \
  [dict get $units input]
make_region axi [list [list $centre_x $north_bottom [expr {$east_top - $keep_out}] $core_top]] \
  [dict get $units axi]

# Put the decision unit at the centre of the room that the bands share, and each
# band in its quadrant around it. That centre lies above the die's centre, because
# the capture SRAMs take the south of the die; at the die's centre the southern
# bands would get about half the room of the northern ones.
set centre_y [expr {($capture_top + $north_bottom) / 2}]

# Size the decision unit's region at 65%, which is denser than the others: at 50%
# it stood half empty after placement, and with one band, which has no region of
# its own, the band's cells packed the corner east of the capture SRAMs instead,
# where the global router overflowed by 3,696 tracks
set decision_density 0.65
set half [expr {[box_side [dict get $areas decision] $decision_density] / 2}]
set decision_box [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
make_region decision [list $decision_box] [dict get $units decision]

# Take a box out of a list of boxes, leaving the pieces of each box around it
proc subtract_box {boxes cut} {
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  set pieces {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
      lappend pieces $box
      continue
    }
    if {$cut_x1 > $x1} {
      lappend pieces [list $x1 $y1 $cut_x1 $y2]
    }
    if {$cut_x2 < $x2} {
      lappend pieces [list $cut_x2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $cut_x1)}]
    set middle_x2 [expr {min($x2, $cut_x2)}]
    if {$cut_y1 > $y1} {
      lappend pieces [list $middle_x1 $y1 $middle_x2 $cut_y1]
    }
    if {$cut_y2 < $y2} {
      lappend pieces [list $middle_x1 $cut_y2 $middle_x2 $y2]
    }
  }
  return $pieces
}

# Give each band the room on the side of its coefficient tables, below the
# north strip: with two bands the west and east halves, with four a quadrant
# each, split at the decision unit's height
lassign $decision_box decision_x1 decision_y1 decision_x2 decision_y2
if {[dict exists $units band_2]} {
  set band_rooms [dict create \
    0 [list $core_left $centre_y $centre_x $north_bottom] \
    1 [list $centre_x $centre_y $core_right $north_bottom] \
    2 [list $core_left $core_bottom $centre_x $centre_y] \
    3 [list $centre_x $core_bottom $core_right $centre_y]]
} else {
  set band_rooms [dict create \
    0 [list $core_left $core_bottom $centre_x $north_bottom] \
    1 [list $centre_x $core_bottom $core_right $north_bottom]]
}

# Add up the cells of no region: the sequencer, the snapshot unit, the monitor
# and the glue logic
set free_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] == "CORE"} {
    set free_area [expr {$free_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
dict for {unit area} $areas {
  set free_area [expr {$free_area - $area}]
}

# Keep room for them above the decision unit, between the bands, at 40%
set free_top [expr {$decision_y2 + $free_area / 0.4 / ($decision_x2 - $decision_x1)}]
set free_box [list $decision_x1 $decision_y2 $decision_x2 $free_top]
puts "Regions: [format %.0f $free_area] um2 of cells in no region, with room kept in [format "(%.1f %.1f %.1f %.1f)" {*}$free_box] um"

# Leave out the SRAMs with their pin keep-out, and the other units' regions
set taken [list $decision_box $free_box $mux_box \
  [list $packer_left [lindex $mux_box 3] $packer_right $packer_top] \
  [list $obs_west $obs_bottom [expr {$obs_west + $obs_width}] $obs_top] \
  [list [expr {$obs_east - $obs_width}] $obs_bottom $obs_east $obs_top]]
foreach box $sram_boxes {
  lassign $box x1 y1 x2 y2
  lappend taken [list [expr {$x1 - $keep_out}] [expr {$y1 - $keep_out}] [expr {$x2 + $keep_out}] [expr {$y2 + $keep_out}]]
}

# Make each band's region of what is left, without slivers narrower than 3 um
dict for {band room} $band_rooms {
  if {![dict exists $units band_$band]} {
    continue
  }
  set boxes [list $room]
  foreach box $taken {
    set boxes [subtract_box $boxes $box]
  }
  set kept {}
  set room_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 >= 3.0 && $y2 - $y1 >= 3.0} {
      lappend kept $box
      set room_area [expr {$room_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
  }
  make_region band_$band $kept [dict get $units band_$band]
  puts "Regions: band_$band takes [format %.0f $room_area] um2 for [format %.0f [dict get $areas band_$band]] um2 of cells"
}
