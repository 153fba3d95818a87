# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs by their place in the hierarchy
set tables [dict create]
set snapshot [dict create]
set capture [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {g_band\[([0-9]+)\]\.u_band\.u_table_([ab])\.} $name -> band bank]} {
    dict set tables $band $bank $inst
  } elseif {[regexp {u_snapshot\.u_ram_([ab])\.} $name -> rate]} {
    dict set snapshot $rate $inst
  } elseif {[regexp {u_capture\.u_ram_([0-3])\.} $name -> index]} {
    dict set capture $index $inst
  } else {
    utl::error FLW 3 "SRAM $name has no place in the floorplan"
  }
}
puts "Macros: [dict size $tables] bands of coefficient tables, [dict size $snapshot] snapshot and [dict size $capture] capture SRAMs"

# Place one SRAM with its origin on the M4 and M5 track grid
proc place_sram {inst x y orientation} {
  set pitch 0.048
  set x [expr {floor($x / $pitch + 1e-6) * $pitch}]
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "Macros: [string map {\\ ""} [$inst getName]] at [format %.3f $x] [format %.3f $y] $orientation"
}

proc sram_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc sram_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Stack each side column from the north: the snapshot SRAM, then the tables of the
# northern band, then those of the southern band. Bands 0 and 2 take the west side,
# 1 and 3 the east. The west column is mirrored, so that every pin faces the core.
set gap 1.104
foreach {side rate bands orientation} {west a {0 2} MY east b {1 3} R0} {
  set column [list [dict get $snapshot $rate]]
  foreach band $bands {
    if {[dict exists $tables $band]} {
      lappend column [dict get $tables $band a] [dict get $tables $band b]
    }
  }
  set top $core_top
  foreach inst $column {
    set y [expr {floor(($top - [sram_height $inst]) / 0.048) * 0.048}]
    if {$side == "west"} {
      set x $core_left
    } else {
      set x [expr {$core_right - [sram_width $inst]}]
    }
    place_sram $inst $x $y $orientation
    set top [expr {$y - $gap}]
  }
  if {$top < $core_bottom} {
    utl::error FLW 4 "the $side SRAM column is taller than the core"
  }
}

# Set the capture SRAMs at the south in two facing pairs, each with a pin channel
# between its SRAMs, and the output packer's room between the pairs. The room beside
# the side columns takes the observation registers.
set table_width [sram_width [dict get $tables 0 a]]
set capture_width [sram_width [dict get $capture 0]]
set obs_room 10.0
set channel 8.0
set inner_left [expr {$core_left + $table_width + $obs_room}]
set inner_right [expr {$core_right - $table_width - $obs_room}]
place_sram [dict get $capture 0] $inner_left $core_bottom MY
place_sram [dict get $capture 1] [expr {$inner_left + $capture_width + $channel}] $core_bottom R0
place_sram [dict get $capture 2] [expr {$inner_right - 2 * $capture_width - $channel}] $core_bottom MY
place_sram [dict get $capture 3] [expr {$inner_right - $capture_width}] $core_bottom R0

# Keep the placer out of the pin channels, but let repair and hold buffers in
set capture_height [sram_height [dict get $capture 0]]
foreach {left_index right_index} {0 1 2 3} {
  set left_box [[dict get $capture $left_index] getBBox]
  set right_box [[dict get $capture $right_index] getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
}

# Keep a soft band of 3 um in front of the pins of every SRAM
set keep_out [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] == "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keep_out}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}
