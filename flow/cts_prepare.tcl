# Clock tree preparation

source [file dirname [info script]]/netlist_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the tree, so that the tree builder balances
# registers alone; cts_finish.tcl hangs them on the register tree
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

# Find the clk_ctl divider behind the divider's bypass select
set ctl_select [$block findInst u_clock_reset.u_ctl_select.u_cell]
set net [[$ctl_select findITerm A1] getNet]
set ::ctl_divider NULL
for {set level 0} {$level < 8} {incr level} {
  set driver [[driver_of $net] getInst]
  if {[[$driver getMaster] isSequential]} {
    set ::ctl_divider $driver
    break
  }
  set net [[$driver findITerm A] getNet]
}
if {$::ctl_divider == "NULL"} {
  utl::error FLW 41 "no divider register drives the clk_ctl select"
}

# Move the divider, the gates of its toggle loop and its select beside the middle
# of the clk_ctl registers, so that the clk_ctl tree stays local to the AXI block
set ctl_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] != "NULL" && [tree_of $inst] == "clk_ctl"} {
    lappend ctl_registers $inst
  }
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ctl_divider_far_loads]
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

# Give the port registers of clk_core and the forwarded clocks a branch of their
# own, so that the tree balances them among themselves and against the rest
set core_root [tree_root_net clk_core]
set port_pins {}
foreach inst [port_registers {smp_valid smp_data* smp_ready ser_valid ser_data* scan_out* core_rst_n} 12] {
  if {[tree_of $inst] == "clk_core"} {
    lappend port_pins [$inst findITerm CLK]
  }
}
set register_count [llength $port_pins]
foreach port {clk_smp_out clk_ser_out} {
  set driver [driver_of [[$block findBTerm $port] getNet]]
  set input [expr {$driver == "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
  if {$input != "NULL" && [$input getNet] == $core_root} {
    lappend port_pins $input
  } else {
    utl::warn FLW 42 "$port is not driven by a port buffer on the clk_core root; it stays on the main tree"
  }
}
set x_sum 0.0
set y_sum 0.0
foreach pin $port_pins {
  lassign [centre_of [$pin getInst]] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_core_ports]
set branch_net [odb::dbNet_create $block clk_core_ports]
$branch_net setSigType CLOCK
foreach pin $port_pins {
  $pin disconnect
  $pin connect $branch_net
}
[$branch findITerm A] connect $core_root
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {round($x_sum / [llength $port_pins])}] [expr {round($y_sum / [llength $port_pins])}]
$branch setPlacementStatus PLACED
$branch setDoNotTouch 1
global_connect
puts [format "Clock prepare: %d clk_core port registers and %d forwarded clocks on their own branch at %.1f %.1f um" \
  $register_count [expr {[llength $port_pins] - $register_count}] [expr {$x_sum / [llength $port_pins] / $dbu}] \
  [expr {$y_sum / [llength $port_pins] / $dbu}]]
