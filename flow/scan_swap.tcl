# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin of the same size and threshold voltage.
# The scan input loops back from the flop's own output until the chains are stitched.
set swapped [dict create]
set left [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> edge size vt]} {
    if {[regexp {^DFF} $master_name]} {
      dict incr left $master_name
    }
    continue
  }
  set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_$vt]
  if {$twin == "NULL"} {
    dict incr left $master_name
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set output [dict get [dict merge {QN NULL} $connections] QN]
  if {$output == "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    lappend connections QN $output
  }
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  $scan_inst setDoNotTouch $dont_touch
  dict incr swapped "$master_name -> [$twin getName]"
}

# Report the swap
dict for {pair count} $swapped {
  puts "Scan swap: $count $pair"
}
dict for {master_name count} $left {
  puts "Scan swap: $count $master_name left without a scan twin"
}
if {[dict size $left] > 0} {
  utl::error FLW 1 "flops without a scan twin remain"
}
