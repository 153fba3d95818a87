# Threshold recovery

# The timing repair sizes all cells together, and much of what it turns to SLVT
# lies on paths that meet with room. The SLVT share then varies from run to run
# (18.5% after the tree in run N12, 40.1% in run N13 from the same placement)
# against the specification's limit of 32%. This pass takes the SLVT cells
# whose worst setup slack exceeds a margin back to their LVT twin, most slack
# first, until the share is down to VT_RECOVER_SHARE. After each round it puts
# back every cell that it swapped whose slack then fell under VT_RECOVER_FLOOR
# and under its slack before the round, since swaps on one path add up.
#
# Settings from the environment: VT_RECOVER_SHARE (fraction of the standard
# cells), VT_RECOVER_MARGINS (ps, one a round), VT_RECOVER_FLOOR (ps).

proc vt_recover_output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

# Worst setup slack at a cell's outputs, in the constraints' unit (ps), or "" where untimed
proc vt_recover_slack {inst} {
  set worst ""
  foreach pin [vt_recover_output_pins $inst] {
    if {$pin == "NULL" || $pin == ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack == "" || $slack == "INF" || [string is double -strict $slack] == 0} {
      continue
    }
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_recover_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc vt_recover_share {} {
  set counts [vt_recover_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  return [expr {double([dict get $counts SL]) / $total}]
}

proc vt_recover {} {
  set block [ord::get_db_block]
  set database [ord::get_db]
  set target $::env(VT_RECOVER_SHARE)
  set floor $::env(VT_RECOVER_FLOOR)
  puts [format "Threshold recovery: SLVT share %.1f%%, target %.1f%%" [expr {100 * [vt_recover_share]}] [expr {100 * $target}]]
  foreach margin $::env(VT_RECOVER_MARGINS) {
    set counts [vt_recover_counts]
    set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set excess [expr {[dict get $counts SL] - int($target * $total)}]
    if {$excess <= 0} {
      break
    }
    # SLVT cells off the clock trees with slack above the margin, most slack first
    set candidates {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [$database findMaster [string range $name 0 end-2]L]
      if {$twin == "NULL"} {
        continue
      }
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ([$net getSigType] == "CLOCK" || [$net isDoNotTouch])} {
          set on_clock 1
        }
      }
      if {$on_clock} {
        continue
      }
      set slack [vt_recover_slack $inst]
      if {$slack != "" && $slack > $margin} {
        lappend candidates [list $inst $twin $slack]
      }
    }
    set candidates [lrange [lsort -real -decreasing -index 2 $candidates] 0 [expr {$excess - 1}]]
    set swapped {}
    foreach item $candidates {
      lassign $item inst twin slack
      lappend swapped [list $inst [$inst getMaster] $slack]
      $inst swapMaster $twin
    }
    estimate_parasitics -placement
    # Put back the swaps on paths that fell under the floor
    set restored 0
    for {set pass 0} {$pass < 3} {incr pass} {
      set kept {}
      set back 0
      foreach item $swapped {
        lassign $item inst master before
        set slack [vt_recover_slack $inst]
        if {$slack != "" && $slack < $floor && $slack < $before} {
          $inst swapMaster $master
          incr back
        } else {
          lappend kept $item
        }
      }
      set swapped $kept
      incr restored $back
      if {$back == 0} {
        break
      }
      estimate_parasitics -placement
    }
    with_output_to_variable worst {report_worst_slack -max -digits 1}
    puts [format "Threshold recovery: margin %s ps, %d cells to LVT, %d put back, SLVT share %.1f%%, %s" \
      $margin [llength $swapped] $restored [expr {100 * [vt_recover_share]}] [string trim $worst]]
  }
}

vt_recover
