# Hand-off consumer routing

# Fail the run with a reason
proc stop {text} {
  puts "check_handoff_route: FAIL cannot run: $text"
  exit 2
}

# Take a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set block_lef [setting ROUTE_LEF]
set out [setting ROUTE_OUT]
set threads [setting ROUTE_THREADS]
set platform_dir [setting FLOW_HOME]/platforms/asap7
set kit_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach file [concat $kit_lefs $block_lef tests/handoff/route_consumer.v] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}
file mkdir $out
set_thread_count $threads
puts "check_handoff_route: abstract $block_lef, results in $out"

# Read the kit, the abstract and the consumer top
foreach lef [concat $kit_lefs $block_lef] {
  read_lef $lef
}
read_verilog tests/handoff/route_consumer.v
link_design route_consumer

# Floorplan a die of the block and a margin for the consumer's cells
# The block's origin sits on a multiple of 0.432 um in x and 8.64 um in y, so
# that its pins stay on the top's M5 and M6 tracks and the rows stay whole.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster canastero_dsm]
set block_x 10.8
set block_y 8.64
set width [expr {[$master getWidth] / double($dbu) + 2 * $block_x}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $block_y}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($height / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "check_handoff_route: die %.3f x %.3f um" $width $height]

# Place the block as a fixed macro away from the die edge
set macro [$block findInst u_block]
$macro setOrient R0
$macro setLocation [expr {round($block_x * $dbu)}] [expr {round($block_y * $dbu)}]
$macro setPlacementStatus LOCKED
set box [$macro getBBox]
puts [format "check_handoff_route: block at (%.3f, %.3f) um, %.3f x %.3f um" $block_x $block_y \
  [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]

# Place each consumer cell 3 um outside the block, in line with the pin it serves
# A pin's edge is the side of the outline that its shape touches, else inside.
set gap [expr {round(3.0 * $dbu)}]
set pins {}
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set sides [list \
    north [expr {[$box yMax] - [$pin yMax]}] south [expr {[$pin yMin] - [$box yMin]}] \
    west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
  set edge [expr {[dict get $sides $side] == 0 ? $side : "inside"}]
  switch $side {
    north {set y [expr {[$box yMax] + $gap}]}
    south {set y [expr {[$box yMin] - $gap}]}
    west {set x [expr {[$box xMin] - $gap}]}
    east {set x [expr {[$box xMax] + $gap}]}
  }
  foreach neighbor [$net getITerms] {
    set cell [$neighbor getInst]
    if {$cell ne $macro} {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  lappend pins [list [[$iterm getMTerm] getName] $edge $net]
}
if {[llength $pins] == 0} {
  stop "no signal pin of the block is connected"
}

# Place any cell that no block pin serves in the die's corner, so that the
# other pins are still routed where the abstract lacks a pin
foreach cell [$block getInsts] {
  if {![$cell isPlaced]} {
    $cell setLocation [expr {$dbu}] [expr {$dbu}]
    $cell setPlacementStatus PLACED
    puts "check_handoff_route: cell [$cell getName] serves no block pin, placed in the die's corner"
  }
}

# Record each wired pin with its edge and layer
set results [open $out/results.txt w]
foreach entry $pins {
  lassign $entry name edge net
  set layer [[lindex [lindex [[$macro findITerm $name] getGeometries] 0] 0] getName]
  puts $results "wired $name $edge $layer"
}

detailed_placement
check_placement

# Place the top ports on the die edges nearest their cells
place_pins -hor_layers M4 -ver_layers M5

puts "check_handoff_route: [llength $pins] block pins wired to [expr {[llength [$block getInsts]] - 1}] cells\
  and [llength [$block getBTerms]] ports"

# Find the access points of every pin
set_routing_layers -signal M2-M7
if {[catch {pin_access -verbose 1} message]} {
  puts $results "step pin_access failed [string map {\n { }} $message]"
  close $results
  puts "check_handoff_route: pin access stopped: $message"
  exit 0
}

# Route
if {[catch {
  global_route -guide_file $out/route.guide -verbose
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
} message]} {
  puts $results "step route failed [string map {\n { }} $message]"
  close $results
  puts "check_handoff_route: routing stopped: $message"
  exit 0
}
write_db $out/route.odb
puts "check_handoff_route: routed, database in $out/route.odb"

# Collect the shapes of a net's wire, one group for each segment or via
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set group 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr group
      if {![$shape isVia]} {
        lappend shapes [list $group [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list $group [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $shapes
}

# Collect the shapes of a terminal, instance pin or top port
proc term_shapes {term} {
  set shapes {}
  if {[$term getObjectType] == $::odb::dbBTermObj} {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return $shapes
  }
  foreach geometry [$term getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $shapes
}

# Compare two boxes, 1 where they share area, 0 where they only touch and -1 where they are apart
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$ax1 > $bx2 || $bx1 > $ax2 || $ay1 > $by2 || $by1 > $ay2} {
    return -1
  }
  if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
    return 1
  }
  return 0
}

# Find the group that stands for a group's connected set
proc root {group} {
  while {$::parent($group) != $group} {
    set group $::parent($group)
  }
  return $group
}

# Tell whether every terminal of a net joins the wire that covers the block pin
# Shapes join where they touch on one layer, and a terminal joins a shape that
# shares area with it on its layer.
proc connected {net iterm} {
  array unset ::parent
  set shapes [wire_shapes $net]
  if {[llength $shapes] == 0} {
    return 0
  }
  foreach shape $shapes {
    set ::parent([lindex $shape 0]) [lindex $shape 0]
  }
  foreach first $shapes {
    foreach second $shapes {
      if {[lindex $first 1] eq [lindex $second 1] && [overlap [lrange $first 2 5] [lrange $second 2 5]] >= 0} {
        set ::parent([root [lindex $first 0]]) [root [lindex $second 0]]
      }
    }
  }
  set terms [concat [list $iterm] [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend terms $other
    }
  }
  set reach {}
  foreach term $terms {
    set roots {}
    foreach pin [term_shapes $term] {
      foreach shape $shapes {
        if {[lindex $shape 1] eq [lindex $pin 0] && [overlap [lrange $shape 2 5] [lrange $pin 1 4]] > 0} {
          lappend roots [root [lindex $shape 0]]
        }
      }
    }
    lappend reach [lsort -unique $roots]
  }
  foreach root [lindex $reach 0] {
    set joined 1
    foreach roots [lrange $reach 1 end] {
      if {$root ni $roots} {
        set joined 0
      }
    }
    if {$joined} {
      return 1
    }
  }
  return 0
}

# Count the net's shapes inside the block's outline but outside the block pin
# on its own layer, which the abstract's obstruction covers.
proc inside {net iterm} {
  set outline [list [$::box xMin] [$::box yMin] [$::box xMax] [$::box yMax]]
  set count 0
  foreach shape [wire_shapes $net] {
    set rect [lrange $shape 2 5]
    if {[overlap $rect $outline] <= 0 || [string match V* [lindex $shape 1]]} {
      continue
    }
    lassign $rect x1 y1 x2 y2
    set x1 [expr {max($x1, [lindex $outline 0])}]
    set y1 [expr {max($y1, [lindex $outline 1])}]
    set x2 [expr {min($x2, [lindex $outline 2])}]
    set y2 [expr {min($y2, [lindex $outline 3])}]
    set covered 0
    foreach pin [term_shapes $iterm] {
      lassign $pin layer px1 py1 px2 py2
      if {$layer eq [lindex $shape 1] && $x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
        set covered 1
      }
    }
    if {!$covered} {
      incr count
    }
  }
  return $count
}

# Count the router's violations within 1 um of a box
proc markers_near {rect} {
  lassign $rect x1 y1 x2 y2
  set margin [expr {round(1.0 * $::dbu)}]
  set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  set count 0
  foreach marker $::markers {
    if {[overlap $marker $window] >= 0} {
      incr count
    }
  }
  return $count
}

# Read the router's violations from the database
set markers {}
foreach category [$block getMarkerCategories] {
  foreach sub [$category getMarkerCategories] {
    foreach marker [$sub getMarkers] {
      set bbox [$marker getBBox]
      lappend markers [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
}
set violations [drt::detailed_route_num_drvs]

# Judge each block pin
puts $results "step route passed"
puts $results "violations $violations [llength $markers]"
foreach entry $pins {
  lassign $entry name edge net
  set iterm [$macro findITerm $name]
  set pin [lindex [term_shapes $iterm] 0]
  set line "pin $name $edge [lindex $pin 0] connected [connected $net $iterm] inside [inside $net $iterm]\
    violations [markers_near [lrange $pin 1 4]]"
  puts $results $line
}
close $results
