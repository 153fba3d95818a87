# Hand-off consumer timing

# Fail the run with a reason
proc stop {text} {
  puts "check_handoff_consumer: FAIL cannot run: $text"
  exit 2
}

# Take a setting from the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set mode [setting CONSUMER_MODE]
set corner [setting CONSUMER_CORNER]
set views [setting CONSUMER_VIEWS]
set results [setting CONSUMER_RESULTS]
set platform_dir [setting FLOW_HOME]/platforms/asap7
set corner_name [string toupper $corner]
set block_lef $views/canastero_dsm.lef
set block_lib $views/canastero_dsm_${mode}_$corner.lib
set kit_libs [list $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner_name}_nldm_220123.lib \
  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner_name}_nldm_220122.lib.gz]
set kit_lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
foreach file [concat $kit_lefs $kit_libs $block_lef $block_lib tests/handoff/consumer.v tests/handoff/consumer.sdc] {
  if {![file isfile $file]} {
    stop "$file does not exist"
  }
}
puts "check_handoff_consumer: mode $mode, corner $corner_name, views $block_lef and $block_lib"

# Read the kit, the block's views and the consumer top
foreach lef $kit_lefs {
  read_lef $lef
}
read_lef $block_lef
foreach lib [concat $kit_libs $block_lib] {
  read_liberty $lib
}
read_verilog tests/handoff/consumer.v
link_design handoff_consumer

# Floorplan a die of the block and a margin of 40 rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster canastero_dsm]
set margin 10.8
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
set width [expr {ceil($width / 0.054) * 0.054}]
set height [expr {ceil($height / 0.27) * 0.27}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "check_handoff_consumer: die %.3f x %.3f um" $width $height]

# Place the block as a fixed macro in the middle
set macro [$block findInst u_block]
$macro setOrient R0
$macro setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$macro setPlacementStatus FIRM
set box [$macro getBBox]
place_pins -hor_layers M4 -ver_layers M5


# Place each register and inverter outside the block, beside the pin it serves
proc outside {iterm} {
  set pin [$iterm getBBox]
  set box [$::macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set step [expr {round(1.5 * $::dbu)}]
  if {$y >= [$box yMax] - $step} {
    set y [expr {[$box yMax] + $step}]
  } elseif {$y <= [$box yMin] + $step} {
    set y [expr {[$box yMin] - 2 * $step}]
  } elseif {$x <= [$box xMin] + $step} {
    set x [expr {[$box xMin] - 2 * $step}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  return [list $x $y]
}
set placed 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    continue
  }
  foreach neighbor [$net getITerms] {
    set cell [$neighbor getInst]
    if {$cell eq $macro || [$cell isPlaced]} {
      continue
    }
    lassign [outside $iterm] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr placed
    foreach second [$cell getITerms] {
      set second_net [$second getNet]
      if {$second_net eq "NULL" || [$second_net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach far [$second_net getITerms] {
        set other [$far getInst]
        if {$other ne $macro && ![$other isPlaced]} {
          $other setLocation $x $y
          $other setPlacementStatus PLACED
          incr placed
        }
      }
    }
  }
}
set cells [expr {[llength [$block getInsts]] - 1}]
if {$placed != $cells} {
  stop "placed $placed of the top's $cells cells beside the block's pins"
}
detailed_placement
check_placement
puts "check_handoff_consumer: block at ($margin, $margin) um, $cells cells placed around it"

# Constrain the consumer with the block's clk_fab insertion from its view
# The mean arrival at the observation registers, which the budget counts from,
# is taken as the middle of the view's earliest and latest clock tree path.
set source [open $block_lib]
set text [read $source]
close $source
set start [string first "pin(\"clk_fab\")" $text]
foreach path {min max} {
  set found [regexp -start $start "timing_type : ${path}_clock_tree_path;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[-0-9.\]+)" \
    $text -> tree($path)]
  if {$start < 0 || !$found} {
    stop "$block_lib has no ${path}_clock_tree_path on clk_fab"
  }
}
set fab_insertion [expr {($tree(min) + $tree(max)) / 2.0}]
set source_clock [expr {$mode eq "rate_b" ? "clk_b" : "clk_a"}]
set core_period [expr {$mode eq "rate_b" ? 813.80 : 678.17}]
source tests/handoff/consumer.sdc
puts [format "check_handoff_consumer: source clock %s, core period %.2f ps, clk_fab insertion %.1f ps" \
  $source_clock $core_period $fab_insertion]

# Report the clocks at the consumer's registers, behind the forwarded pins
report_clock_latency -digits 1

# Time each pin of the block but its supplies: setup and hold slack of its worst path
set out [open $results w]
set timed 0
foreach iterm [$macro getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [get_pins u_block/$name]
  set slack {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend slack none
    } else {
      lappend slack [format %.2f [get_property [lindex $ends 0] slack]]
    }
  }
  puts $out "pin $name [$mterm getIoType] [lindex $slack 0] [lindex $slack 1]"
  incr timed
}
close $out
puts "check_handoff_consumer: timed $timed pins of the block, results in $results"
