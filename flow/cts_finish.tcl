# Clock tree completion and timing repair

source [file dirname [info script]]/netlist_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the mean of a clock's rising arrival at pins at the slow corner,
# midway between early and late
proc mean_arrival {pins clock} {
  set scene [lindex $::env(CORNERS) 0]
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find each register's source net, up its tree through buffers and inverters
set registers_by_source [dict create]
set core_sample {}
set ctl_sample {}
set index 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set leaf $net
  for {set level 0} {$level < 64} {incr level} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend registers_by_source [$net getId] [list $inst $leaf]
  if {[incr index] % 40 == 0} {
    switch [tree_of $inst] {
      clk_core {lappend core_sample [pin_name [$inst findITerm CLK]]}
      clk_ctl {lappend ctl_sample [pin_name [$inst findITerm CLK]]}
    }
  }
}

# Tell whether a clock net hangs below a kept buffer, such as a port branch's,
# on its way up through buffers and inverters. The tree builder puts leaf
# buffers below a port branch too, and on the first layout of commit 65b5cd0
# the snapshot SRAM that hung on such a leaf came 15 ps after the latest
# register.
proc on_kept_branch {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    if {[[$driver getInst] isDoNotTouch]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Connect each SRAM clock pin to the tree after it is built, behind a buffer of its
# own beside the pin. The buffer takes the net above the leaf of the nearest
# register of the SRAM's tree, so that it stands in for a leaf buffer. Hung on a
# leaf net itself, the SRAM's wire slowed the leaf to 180 ps of slew at its
# registers. Port branches are passed by, and an SRAM whose net fed no register
# goes back on that net. The buffer is SLVT: as LVT it put the SRAM clock pins
# about 2 ps after the latest register and set clk_core's insertion in run N19.
set hung 0
foreach item $::sram_clock_pins {
  lassign $item pin net
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  if {[dict exists $registers_by_source [$net getId]]} {
    foreach register [dict get $registers_by_source [$net getId]] {
      lassign $register inst leaf
      set leaf_driver [driver_of $leaf]
      if {$leaf_driver == "NULL" || [on_kept_branch $leaf]} {
        continue
      }
      lassign [centre_of $inst] rx ry
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best == "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best == "NULL"} {
    $pin connect $net
    continue
  }
  set feed $best
  set leaf_buffer [[driver_of $best] getInst]
  if {[regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
    set feed [[$leaf_buffer findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] sram_clock_${hung}_buffer]
  set sram_net [odb::dbNet_create $block sram_clock_$hung]
  $sram_net setSigType CLOCK
  $pin connect $sram_net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr hung
}
global_connect
puts "Clock finish: $hung of [llength $::sram_clock_pins] SRAM clock pins connected to the register tree, each behind a buffer"
estimate_parasitics -placement

# Put each clock mux source gate straight on its test select's output. The
# builder put the clk_b gate behind two buffers of clk_b's own tree, which also
# clocks the clk_b synchronizer, so in rate_b clk_core came about 38 ps after
# rate_a in run N12.
foreach {gate select} {
  u_clock_reset.u_clock_mux.u_gate_a.u_icg u_clock_reset.u_test_select_a.u_cell
  u_clock_reset.u_clock_mux.u_gate_b.u_icg u_clock_reset.u_test_select_b.u_cell
} {
  set gate_clock [[$block findInst $gate] findITerm CLK]
  set source_net [[[$block findInst $select] findITerm Y] getNet]
  set net [$gate_clock getNet]
  set buffers 0
  while {$net != $source_net} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 52 "the clock of $gate comes from [$net getName], not through buffers from $select"
    }
    incr buffers
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$buffers > 0} {
    set old_net [$gate_clock getNet]
    $gate_clock disconnect
    $gate_clock connect $source_net
    # A tree buffer left with no load goes
    set loads [llength [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm isInputSignal}] 0]]
    if {$loads == 0} {
      set buffer [[driver_of $old_net] getInst]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old_net
    }
  }
  puts "Clock finish: [plain_name [$block findInst $gate]] taken from behind $buffers buffers onto its test select's output"
}
estimate_parasitics -placement

# Feed the clk_ctl divider by a trunk of its own: strong buffers at most 80 um
# apart on the way from the clk_core root cell to the divider by the AXI block.
# Fed from the clk_core tree, the divider's clock came 226 ps after the port and
# clk_ctl missed its insertion limit by 43 ps after routing.
set core_root [tree_root_net clk_core]
set root_cell [[driver_of $core_root] getInst]
lassign [centre_of $root_cell] root_x root_y
lassign [centre_of $::ctl_divider] divider_x divider_y
set trunk_length [expr {abs($divider_x - $root_x) + abs($divider_y - $root_y)}]
set trunk_stages [expr {max(1, int(ceil(double($trunk_length) / (80 * $dbu))))}]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set feed $core_root
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
  # Load the root net with a small input only, since every clk_core register waits on it
  set master [expr {$stage == 0 ? [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] : $trunk_master}]
  set share [expr {double($stage) / $trunk_stages}]
  set x [expr {round($root_x + $share * ($divider_x - $root_x))}]
  set y [expr {round($root_y + $share * ($divider_y - $root_y))}]
  set buffer [odb::dbInst_create $block $master ctl_trunk_${stage}_buffer]
  set net [odb::dbNet_create $block ctl_trunk_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set feed $net
}
set divider_clock [$::ctl_divider findITerm CLK]
$divider_clock disconnect
$divider_clock connect $feed
global_connect
estimate_parasitics -placement
set core_latency [mean_arrival $core_sample clk_core]
set divider_arrival [mean_arrival [list [pin_name $divider_clock]] clk_core]
set ctl_latency [mean_arrival $ctl_sample clk_ctl]
if {$core_latency == "" || $divider_arrival == "" || $ctl_latency == ""} {
  utl::error FLW 50 "no clock arrival for clk_core, the divider or clk_ctl"
}
puts [format "Clock finish: divider fed by a trunk of %d buffers over %.1f um, at %.1f ps" \
  $trunk_stages [expr {double($trunk_length) / $dbu}] $divider_arrival]
puts [format "Clock finish: clk_core registers at %.1f ps, clk_ctl registers at %.1f ps" $core_latency $ctl_latency]

# Feed each forwarded clock's port buffer from the tree net that brings the port
# to the mean arrival of the port registers it serves. On a leaf beside its
# registers, the buffer and the wire to the pin left the port 23 to 31 ps late.
set tree_nets {}
set nets [list [tree_root_net clk_core]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    lappend tree_nets [list $net [driver_of $net]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
foreach {port patterns} {
  clk_smp_out {smp_valid smp_data* smp_ready}
  clk_ser_out {ser_valid ser_data*}
} {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set buffer_input [$buffer findITerm A]
  set register_pins [lmap inst [port_registers $patterns 12] {pin_name [$inst findITerm CLK]}]
  set register_mean [mean_arrival $register_pins clk_core]
  lassign [centre_of $buffer] buffer_x buffer_y

  # Measure again after each move, since the new feed brings its own wire
  for {set pass 0} {$pass < 2} {incr pass} {
    set input_arrival [mean_arrival [list [pin_name $buffer_input]] clk_core]
    set port_arrival [mean_arrival [list $port] $port]
    if {$register_mean == "" || $input_arrival == "" || $port_arrival == ""} {
      utl::error FLW 51 "no clock arrival at $port or its registers"
    }
    set target [expr {$input_arrival - ($port_arrival - $register_mean)}]
    set best [list [$buffer_input getNet] [expr {abs($input_arrival - $target)}] $input_arrival]
    foreach candidate $tree_nets {
      lassign $candidate net driver
      lassign [centre_of [$driver getInst]] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > 60 * $dbu} {
        continue
      }
      set arrival [mean_arrival [list [pin_name $driver]] clk_core]
      if {$arrival == ""} {
        continue
      }
      set gap [expr {abs($arrival - $target)}]
      if {$gap < [lindex $best 1]} {
        set best [list $net $gap $arrival]
      }
    }
    lassign $best feed gap feed_arrival
    puts [format "Clock finish: $port %+.1f ps from the mean of its %d registers; its buffer fed from [$feed getName] at %.1f ps, aim %.1f ps" \
      [expr {$port_arrival - $register_mean}] [llength $register_pins] $feed_arrival $target]
    if {$feed == [$buffer_input getNet]} {
      break
    }
    $buffer_input disconnect
    $buffer_input connect $feed
    estimate_parasitics -placement
  }
}
estimate_parasitics -placement

# Read the constraints again with the tree built, so that port delays count
# from the registers' mean arrival at both corners
set ::clock_tree_built 1
source $::env(FLOW_SDC_SOURCE)
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair setup, then hold
set_dont_use $::env(DONT_USE_CELLS)
source $::env(REPAIR_SETTINGS_TCL)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CTS_SETUP_PASSES) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize what the repair moved and added
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# Take the SLVT cells that the repair did not need back to LVT
source [file dirname [info script]]/vt_recover.tcl
report_worst_slack -max
report_worst_slack -min
