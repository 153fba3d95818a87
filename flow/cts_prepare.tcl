# Clock tree preparation

source [file dirname [info script]]/netlist_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree, so that the tree builder balances
# registers alone. cts_finish.tcl connects them to the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    utl::error FLW 40 "SRAM [plain_name $inst] has no clock net"
  }
  lappend ::sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "Clock prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Take the placement regions away from here on, because the legalizer keeps
# every cell that is not a member out of a region. The decision unit's clock
# buffers all stood outside its region, up to 45 um from their registers, and
# regions set again after the repair pulled cells back by up to 188 um.
set region_count [llength [$block getRegions]]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "Clock prepare: $region_count placement regions taken away"

# Find the clk_ctl divider behind the divider's bypass select
set ctl_select [$block findInst u_clock_reset.u_ctl_select.u_cell]
set net [[$ctl_select findITerm A1] getNet]
set ::ctl_divider NULL
set between {}
for {set level 0} {$level < 8} {incr level} {
  set driver [[driver_of $net] getInst]
  if {[[$driver getMaster] isSequential]} {
    set ::ctl_divider $driver
    break
  }
  lappend between $driver
  set net [[$driver findITerm A] getNet]
}
if {$::ctl_divider == "NULL"} {
  utl::error FLW 41 "no divider register drives the clk_ctl select"
}

# Size the divider and the inverters between it and the select up to strong SLVT
# cells. Synthesis gave a small RVT flop and a weak inverter, which took 137 ps of
# the clk_ctl insertion between them.
set database [ord::get_db]
$::ctl_divider swapMaster [$database findMaster SDFHx4_ASAP7_75t_SL]
foreach inst $between {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [$database findMaster INVx4_ASAP7_75t_SL]
  } else {
    $inst swapMaster [$database findMaster BUFx4f_ASAP7_75t_SL]
  }
}

# Speed up the cells between the clock ports and the clk_core root, which took
# 142 ps of the insertion: stronger port buffers, and the test selects, source
# gates, join and output select in SLVT. In LVT the selects and the join took
# 95 of the 156 ps from the clock edge to the root in run N12.
foreach {name master} {
  port_buffer_clk_a BUFx6f_ASAP7_75t_SL
  port_buffer_clk_b BUFx6f_ASAP7_75t_SL
  u_clock_reset.u_test_select_a.u_cell AO22x2_ASAP7_75t_SL
  u_clock_reset.u_test_select_b.u_cell AO22x2_ASAP7_75t_SL
  u_clock_reset.u_clock_mux.u_gate_a.u_icg ICGx2_ASAP7_75t_SL
  u_clock_reset.u_clock_mux.u_gate_b.u_icg ICGx2_ASAP7_75t_SL
  u_clock_reset.u_clock_mux.u_join.u_cell OR2x2_ASAP7_75t_SL
  u_clock_reset.u_clock_mux.u_output_select.u_cell AO22x2_ASAP7_75t_SL
} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 43 "the clock source cell $name is missing"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$database findMaster $master]
  $inst setDoNotTouch $kept
}

# Gather the clock mux's cells beside the clock ports at the south edge and hold
# them there. The tree builder took the clk_a gate and the join to the die's
# middle and left the clk_b gate at the edge, so in rate_b the clk_b gate drove
# 114 um of wire and clk_core arrived 105 ps later than in rate_a. Placement
# alone put the port buffers and test selects 36 um west of the ports, so that
# the clock ran there and back to the gates.
set mux_cells {}
foreach name {
  port_buffer_clk_a port_buffer_clk_b
  u_clock_reset.u_test_select_a.u_cell u_clock_reset.u_test_select_b.u_cell
  u_clock_reset.u_clock_mux.u_gate_a.u_icg u_clock_reset.u_clock_mux.u_gate_b.u_icg
  u_clock_reset.u_clock_mux.u_join.u_cell u_clock_reset.u_clock_mux.u_output_select.u_cell
} {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 45 "the clock mux cell $name is missing"
  }
  lappend mux_cells $inst
}
set pin_x 0
foreach port {clk_a clk_b} {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
}
set pin_x [expr {$pin_x / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_y [expr {[[$block getCoreArea] yMin] + $row_height}]
foreach inst $mux_cells {
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $mux_y
}
puts [format "Clock prepare: %d clock mux cells gathered at %.1f %.1f um, beside the clock ports" \
  [llength $mux_cells] [expr {double($pin_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
# Legalize, since the cells were moved and swapped to larger ones above
detailed_placement
foreach inst $mux_cells {
  $inst setPlacementStatus FIRM
}

# Move the divider, the gates of its toggle loop and its select beside the
# clk_ctl registers by the AXI block, so that clk_ctl's own tree stays short.
# cts_finish.tcl feeds the divider by a trunk of its own from the clk_core root.
set ctl_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] != "NULL" && [tree_of $inst] == "clk_ctl"} {
    lappend ctl_registers $inst
  }
}
if {[llength $ctl_registers] == 0} {
  utl::error FLW 44 "no register is clocked by clk_ctl"
}
set x_sum 0.0
set y_sum 0.0
foreach inst $ctl_registers {
  lassign [centre_of $inst] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set ctl_x [expr {round($x_sum / [llength $ctl_registers])}]
set ctl_y [expr {round($y_sum / [llength $ctl_registers])}]
set moved [list $::ctl_divider $ctl_select [$block findInst u_clock_reset.u_ctl_select.u_inv]]
foreach name {QN D} {
  foreach iterm [[[$::ctl_divider findITerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential] && [lsearch $moved $inst] < 0} {
      lappend moved $inst
    }
  }
}
foreach inst $moved {
  $inst setLocation $ctl_x $ctl_y
}

# Put the divider's far loads, such as its scan neighbour, behind a buffer, so
# that their wire does not slow the divider's output
set divider_net [[$::ctl_divider findITerm QN] getNet]
set far_loads {}
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch $moved [$iterm getInst]] < 0} {
    lappend far_loads $iterm
  }
}
if {[llength $far_loads] > 0} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ctl_divider_far_buffer]
  set far_net [odb::dbNet_create $block ctl_divider_far_loads]
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $divider_net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation $ctl_x $ctl_y
  $buffer setPlacementStatus PLACED
}
puts [format "Clock prepare: divider [plain_name $::ctl_divider] and %d cells of its loop moved to %.1f %.1f um, the middle of %d clk_ctl registers" \
  [expr {[llength $moved] - 1}] [expr {double($ctl_x) / $dbu}] [expr {double($ctl_y) / $dbu}] [llength $ctl_registers]]

# Keep repair off the nets from the divider to the select. The divider's output is
# also data for the AXI block's clk_ctl registers, and a hold buffer that the repair
# put on that net added 32 ps to clk_ctl. On the other branches it costs nothing.
set ctl_clock_nets [list [[$::ctl_divider findITerm QN] getNet]]
foreach inst $between {
  lappend ctl_clock_nets [[$inst findITerm Y] getNet]
}
foreach net $ctl_clock_nets {
  $net setDoNotTouch 1
}

# Return the centre of a list of pins
proc centre_of_pins {pins} {
  set x_sum 0.0
  set y_sum 0.0
  foreach pin $pins {
    lassign [centre_of [$pin getInst]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {round($x_sum / [llength $pins])}] [expr {round($y_sum / [llength $pins])}]]
}

# Split a list of {pin x y} into a number of groups of neighbours, cutting
# across the longer side of their box in proportion to the groups on each side
proc split_by_place {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set left_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $left_groups / $groups)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $left_groups] \
    [split_by_place [lrange $sorted $cut end] [expr {$groups - $left_groups}]]]
}

# Copy each clock gate of the register trees for every group of at most 24
# neighbouring registers, at the group's centre, so that the gates stand at the
# leaf level. One gate for a unit drove up to 2,600 registers through a subtree
# of its own, and the latest gated registers arrived 40 ps after the others.
set gate_group_size 24
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch {clk_core clk_ctl clk_fab} [tree_of $inst]] >= 0} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[centre_of [$iterm getInst]]]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set groups [split_by_place $loads [expr {int(ceil(double([llength $loads]) / $gate_group_size))}]]
  set base_name [string map {. _ [ _ ] _} [plain_name $gate]]
  if {[llength $groups] > 1} {
    $gate swapMaster $gate_master
  }
  set index 0
  foreach group $groups {
    set pins [lmap item $group {lindex $item 0}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] ${base_name}_copy_$index]
      foreach term {CLK ENA SE} {
        set input_net [[$gate findITerm $term] getNet]
        if {$input_net != "NULL"} {
          [$copy findITerm $term] connect $input_net
        }
      }
      set net [odb::dbNet_create $block ${base_name}_copy_${index}_clock]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $pins {
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    lassign [centre_of_pins $pins] x y
    $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock prepare: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}] at most $gate_group_size registers each"

# Buffer the enables and test enables that now reach several gates
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design

# Drive pins from a new clock buffer at their centre, on a net of its own
proc add_clock_buffer {name master input pins} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[centre_of_pins $pins]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $net
}

# Give the port registers of clk_core and each forwarded clock a branch of their
# own at each edge, so that the tree balances them among themselves and against
# the rest. One branch for both edges left the serializer registers 55 ps after
# the clk_core mean, at the end of a wire from the north.
set core_root [tree_root_net clk_core]
set branch_size 24
foreach {edge patterns port} {
  north {smp_valid smp_data* smp_ready} clk_smp_out
  south {ser_valid ser_data* core_rst_n} clk_ser_out
} {
  set pins {}
  foreach inst [port_registers $patterns 12] {
    set clock_pin [$inst findITerm CLK]
    # Leave a register behind a clock gate on its gate, which the branch would bypass
    if {[tree_of $inst] == "clk_core" && [$clock_pin getNet] == $core_root} {
      lappend pins $clock_pin
    }
  }
  set register_count [llength $pins]
  set driver [driver_of [[$block findBTerm $port] getNet]]
  set input [expr {$driver == "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$input != "NULL" && [$input getNet] == $core_root} {
    lappend pins $input
  } else {
    utl::warn FLW 42 "$port is not driven by a port buffer on the clk_core root; it stays on the main tree"
  }
  if {[llength $pins] == 0} {
    utl::error FLW 43 "no clk_core port register at the $edge edge"
  }

  # Split a long row into groups of neighbours along the edge, each behind a
  # buffer of its own, so that no branch net drives more than a leaf would
  set branch_net [add_clock_buffer clk_core_${edge}_ports BUFx12f_ASAP7_75t_L $core_root $pins]
  if {[llength $pins] > $branch_size} {
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [centre_of [$a getInst]] 0] - [lindex [centre_of [$b getInst]] 0]}
    }}} $pins]
    set groups [expr {int(ceil(double([llength $sorted]) / $branch_size))}]
    set size [expr {int(ceil(double([llength $sorted]) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      add_clock_buffer clk_core_${edge}_ports_$group BUFx6f_ASAP7_75t_L $branch_net $members
    }
  } else {
    set groups 1
  }
  lassign [centre_of_pins $pins] x y
  puts [format "Clock prepare: %d clk_core port registers and %d forwarded clock at the %s edge on a branch of %d groups at %.1f %.1f um" \
    $register_count [expr {[llength $pins] - $register_count}] $edge $groups [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect
