# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 32
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]

source [file dirname [info script]]/netlist_procs.tcl

# Sort the scan flops by tree, and pair each synchronizer's first stage with its second
set trees [dict create]
set second_stage [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set by_name [plain_name $inst] $inst
  }
}
dict for {name inst} $by_name {
  if {[regexp {^(.*\.u_sync_[A-Za-z0-9_]+\.)stage1(.*)$} $name -> path bit]} {
    set follower ${path}stage2$bit
    if {![dict exists $by_name $follower]} {
      utl::error FLW 21 "synchronizer stage $name has no second stage $follower"
    }
    dict set second_stage $name [dict get $by_name $follower]
  }
}
set followers [lmap inst [dict values $second_stage] {plain_name $inst}]
dict for {name inst} $by_name {
  if {[lsearch -exact $followers $name] >= 0} {
    continue
  }
  set tree [tree_of $inst]
  if {$tree == ""} {
    utl::error FLW 20 "the clock of $name comes from no known clock tree"
  }
  dict lappend trees $tree $inst
}
set flop_count [dict size $by_name]
dict for {tree insts} $trees {
  puts "Scan: $tree has [llength $insts] chain positions"
}

# Order each tree's flops in a serpentine over horizontal stripes, one stripe
# for about every square root of the chains that the tree fills
set length [expr {double($flop_count) / $chain_count}]
set order {}
foreach tree {clk_core clk_ctl clk_fab clk_a clk_b} {
  if {![dict exists $trees $tree]} {
    continue
  }
  set placed {}
  foreach inst [dict get $trees $tree] {
    lassign [centre_of $inst] x y
    lappend placed [list $x $y $inst]
  }
  set count [llength $placed]
  set stripes [expr {max(1, round(sqrt($count / $length)))}]
  set placed [lsort -integer -index 1 $placed]
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set row [lsort -integer -index 0 [lrange $placed $first $last]]
    if {$stripe % 2} {
      set row [lreverse $row]
    }
    foreach item $row {
      set inst [lindex $item 2]
      lappend order [list $tree $inst]
      set name [plain_name $inst]
      if {[dict exists $second_stage $name]} {
        lappend order [list $tree [dict get $second_stage $name]]
      }
    }
  }
}

# Cut the order into chains of equal length, never after a synchronizer's first stage
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(($chain + 1) * $length) - 1}]
  if {$chain == $chain_count - 1} {
    set end [expr {[llength $order] - 1}]
  }
  while {[dict exists $second_stage [plain_name [lindex $order $end 1]]]} {
    incr end
  }
  lappend chains [lrange $order $start $end]
  set start [expr {$end + 1}]
}

# Connect a scan input pin, taking its own net off first
proc connect_scan_input {inst net} {
  set pin [$inst findITerm SI]
  if {[$pin getNet] != "NULL"} {
    $pin disconnect
  }
  $pin connect $net
}

# Return the net that a scan input port drives, through its port buffer
proc scan_input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_chain]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Drive a scan output port from a net, through its port buffer where there is one
set ::dropped_nets {}
proc drive_scan_output {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    set driver [driver_of $old]
    if {$driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      lappend ::dropped_nets [$input getNet]
      $input disconnect
      $input connect $net
      return
    }
    lappend ::dropped_nets $old
    $bterm disconnect
  }
  $bterm connect $net
}

# Stitch each chain, with a lockup latch where it passes to another tree
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance cell tree"
puts $chain_file "# Each scan flop shifts on its SI pin and drives the next from QN, so it inverts the bit; a lockup latch (DLLx1, open while its clock is low) passes it unchanged."
set lockups 0
set index 0
foreach chain $chains {
  set net [scan_input_net scan_in\[$index\]]
  set previous_tree ""
  set previous_inst NULL
  set position 0
  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain] flops"
  foreach item $chain {
    lassign $item tree inst
    if {$previous_tree != "" && $tree != $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$lockups]
      set latch_output [odb::dbNet_create $block scan_lockup_${index}_${lockups}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_output
      lassign [centre_of $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $chain_file "$index $position [$latch getName] [[$latch getMaster] getName] $previous_tree"
      incr position
      incr lockups
      set net $latch_output
    }
    connect_scan_input $inst $net
    puts $chain_file "$index $position [plain_name $inst] [[$inst getMaster] getName] $tree"
    incr position
    set net [[$inst findITerm QN] getNet]
    set previous_tree $tree
    set previous_inst $inst
  }
  drive_scan_output scan_out\[$index\] $net
  puts "Scan: chain $index has [llength $chain] flops, from [lindex $chain 0 0] to [lindex $chain end 0]"
  incr index
}
close $chain_file

# Take out the tie cells that held the scan outputs low
set removed 0
foreach net [lsort -unique $::dropped_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set driver [driver_of $net]
  if {$driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "Scan: $index chains of $flop_count flops stitched with $lockups lockup latches, $removed tie cells removed"
puts "Scan: chain list written to $::env(RESULTS_DIR)/scan_chains.txt"

# Build the scan enable's own buffer tree. Split the loads in halves along the
# longer side until a group fits one buffer, then group those buffers alike.
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $items $half end] $fanout]]
}

set enable_net [scan_input_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [centre_of [$iterm getInst]] x y
    lappend loads [list $x $y $iterm]
  }
}
set load_count [llength $loads]
set fanout 24
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set next {}
  foreach group [split_groups $loads $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_tree_${level}_$buffers]
    set output [odb::dbNet_create $block scan_en_tree_${level}_${buffers}_y]
    [$buffer findITerm Y] connect $output
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  puts "Scan: scan_en tree level $level, [llength $next] buffers"
  set loads $next
  incr level
}
puts "Scan: scan_en drives $load_count pins through $buffers buffers in $level levels"

# Join the new cells to the supplies
global_connect
