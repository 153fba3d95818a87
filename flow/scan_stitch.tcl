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
set ::second_stage [dict create]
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
    dict set ::second_stage $name [dict get $by_name $follower]
  }
}
set followers [lmap inst [dict values $::second_stage] {plain_name $inst}]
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

# Return the Manhattan distance between two points
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order placed items {x y instance} in a serpentine over stripes about as
# deep as the spacing of the items, in rows or in columns, whichever gives the
# shorter path. Stripes as tall as a chain left the order zigzagging across
# them, 243 mm of scan wire against 32 mm now, and the observation columns are
# tall and narrow.
proc serpentine {placed} {
  set xs [lmap item $placed {lindex $item 0}]
  set ys [lmap item $placed {lindex $item 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_low) * ([tcl::mathfunc::max {*}$ys] - $y_low))}]
  set pitch [expr {max(1, int(sqrt(3.0 * $area / [llength $placed])))}]
  set best {}
  foreach along {0 1} {
    set across [expr {1 - $along}]
    set low [expr {$across ? $y_low : $x_low}]
    set stripes [dict create]
    foreach item $placed {
      dict lappend stripes [expr {([lindex $item $across] - $low) / $pitch}] $item
    }
    set order {}
    set forward 1
    foreach stripe [lsort -integer [dict keys $stripes]] {
      set row [lsort -integer -index $along [dict get $stripes $stripe]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
    set path 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      incr path [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]
    }
    if {$best == "" || $path < [lindex $best 0]} {
      set best [list $path $order]
    }
  }
  return [lmap item [lindex $best 1] {lindex $item 2}]
}

# Order each tree's flops by location, each synchronizer's second stage right
# after its first
set orders [dict create]
foreach tree {clk_core clk_ctl clk_fab clk_a clk_b} {
  if {![dict exists $trees $tree]} {
    continue
  }
  set placed {}
  foreach inst [dict get $trees $tree] {
    lappend placed [list {*}[centre_of $inst] $inst]
  }
  set items {}
  foreach inst [serpentine $placed] {
    lappend items [list $tree $inst]
    set name [plain_name $inst]
    if {[dict exists $::second_stage $name]} {
      lappend items [list $tree [dict get $::second_stage $name]]
    }
  }
  dict set orders $tree $items
}
if {![dict exists $orders clk_core]} {
  utl::error FLW 22 "no scan flop is on the clk_core tree"
}
set core [dict get $orders clk_core]
set others {}
foreach tree {clk_ctl clk_fab clk_a clk_b} {
  if {[dict exists $orders $tree]} {
    lappend others {*}[dict get $orders $tree]
  }
}

# Tell whether an ordered item is a synchronizer's first stage
proc is_first_stage {item} {
  return [dict exists $::second_stage [plain_name [lindex $item 1]]]
}

# Cut the flops of the other trees into pieces of at most 80% of a chain, never
# after a synchronizer's first stage. Each piece goes inside one chain between
# clk_core flops, because the scan ports are timed on clk_core in the
# functional modes.
set length [expr {double($flop_count) / $chain_count}]
set piece_count [expr {int(ceil([llength $others] / (0.8 * $length)))}]
set pieces {}
set start 0
for {set piece 1} {$piece <= $piece_count} {incr piece} {
  set end [expr {round($piece * double([llength $others]) / $piece_count) - 1}]
  while {$end < [llength $others] - 1 && [is_first_stage [lindex $others $end]]} {
    incr end
  }
  if {$end >= $start} {
    lappend pieces [lrange $others $start $end]
  }
  set start [expr {$end + 1}]
}

# Return the clk_core index within a range after which a piece costs the
# shortest detour, and that detour, never between a synchronizer's two stages
proc best_insert {core centres piece from to} {
  set head [centre_of [lindex $piece 0 1]]
  set tail [centre_of [lindex $piece end 1]]
  set best [list $from ""]
  for {set i $from} {$i <= $to && $i < [llength $core] - 1} {incr i} {
    if {[is_first_stage [lindex $core $i]]} {
      continue
    }
    set before [lindex $centres $i]
    set after [lindex $centres [expr {$i + 1}]]
    set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
    if {[lindex $best 1] == "" || $cost < [lindex $best 1]} {
      set best [list $i $cost]
    }
  }
  return $best
}

# Find each piece's best place in the whole clk_core order
set core_centres [lmap item $core {centre_of [lindex $item 1]}]
set placed_pieces {}
foreach piece $pieces {
  lappend placed_pieces [list [lindex [best_insert $core $core_centres $piece 0 [llength $core]] 0] $piece]
}
set placed_pieces [lsort -integer -index 0 $placed_pieces]

# Cut the clk_core order into chains of equal length, never ending on a
# synchronizer's first stage. A chain whose stretch of the order passes a
# piece's best place takes the piece, at the best place that its shorter
# stretch still holds, unless the next chain's first flop is nearer.
set chains {}
set core_next 0
set position 0
set total [expr {[llength $core] + [llength $others]}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {$chain == $chain_count - 1 ? $total - 1 : round(($chain + 1) * $length) - 1}]
  set size [expr {$end - $position + 1}]
  set host 0
  if {[llength $placed_pieces] > 0} {
    lassign [lindex $placed_pieces 0] wanted piece
    set room [expr {$size - [llength $piece]}]
    if {$room < 2} {
      utl::error FLW 23 "a piece of [llength $piece] flops of other trees does not fit a chain of $size"
    }
    lassign [best_insert $core $core_centres $piece $core_next [expr {$core_next + $room - 2}]] insert detour
    if {[llength $placed_pieces] >= $chain_count - $chain || $wanted < $core_next + $room - 1} {
      set host 1
    } elseif {$wanted < $core_next + $size} {
      set next_detour [lindex [best_insert $core $core_centres $piece [expr {$core_next + $size}] [expr {$core_next + $size}]] 1]
      set host [expr {$next_detour == "" || $detour <= $next_detour}]
    }
  }
  if {$host} {
    set items [concat [lrange $core $core_next $insert] $piece \
      [lrange $core [expr {$insert + 1}] [expr {$core_next + $room - 1}]]]
    puts [format "Scan: chain %d carries %d flops of other trees after its clk_core flop %d, a detour of %.1f um" \
      $chain [llength $piece] [expr {$insert - $core_next}] [expr {double($detour) / $dbu}]]
    set core_next [expr {$core_next + $room}]
    set placed_pieces [lrange $placed_pieces 1 end]
  } else {
    set items [lrange $core $core_next [expr {$core_next + $size - 1}]]
    set core_next [expr {$core_next + $size}]
  }
  while {[is_first_stage [lindex $items end]] && $core_next < [llength $core]} {
    lappend items [lindex $core $core_next]
    incr core_next
  }
  lappend chains $items
  incr position [llength $items]
}
if {$core_next != [llength $core] || [llength $placed_pieces] > 0} {
  utl::error FLW 24 "the chains left [expr {[llength $core] - $core_next}] clk_core flops and [llength $placed_pieces] pieces over"
}

# Estimate the scan wire, from the centre of each flop to the next
set scan_wire 0
foreach chain $chains {
  for {set i 1} {$i < [llength $chain]} {incr i} {
    incr scan_wire [distance [centre_of [lindex $chain [expr {$i - 1}] 1]] [centre_of [lindex $chain $i 1]]]
  }
}
puts [format "Scan: %d pieces of other trees in %d flops, scan wire about %.0f um between flops" \
  [llength $pieces] [llength $others] [expr {double($scan_wire) / $dbu}]]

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
