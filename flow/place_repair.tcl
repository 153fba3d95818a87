# Placement timing repair

source [file dirname [info script]]/netlist_procs.tcl
set block [ord::get_db_block]

# Put a buffer at the pin of every port that still meets logic. The stock port
# buffering passes clock ports and ports held by case analysis, but a port that
# switches in any mode needs a buffer, and a clock tree then starts from it.
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set input [expr {[$bterm getIoType] == "INPUT"}]
  if {$input} {
    set logic {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend logic $iterm
      }
    }
  } else {
    set driver [driver_of $net]
    set logic {}
    if {$driver != "NULL" && ![regexp {^(BUF|HB|TIE)} [[[$driver getInst] getMaster] getName]]} {
      set logic [list $driver]
    }
  }
  if {[llength $logic] == 0} {
    continue
  }

  # Give the buffer the port's side of the net, and the logic the other side
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_buffer_${name}_net]
  $inner setSigType [$net getSigType]
  if {$input} {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Place repair: port [$bterm getName] meets [llength $logic] logic pins, buffered at its pin"
  incr port_buffers
}
global_connect
puts "Place repair: $port_buffers ports buffered"

# Repair setup on the placed netlist, because the floorplan took out the
# netlist's buffers and placement buffers only for slew and load. Bound the
# rounds, since a netlist that misses by far gains little from more.
estimate_parasitics -placement
source $::env(REPAIR_SETTINGS_TCL)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 10 -verbose

# Legalize what the repair moved and added
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
