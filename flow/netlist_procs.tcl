# Netlist queries of the scan and clock scripts

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the clock tree of a register by the clock select cell at the tree's root,
# through buffers, inverters and clock gates
set ::tree_roots [dict create \
  u_clock_reset.u_clock_mux.u_output_select.u_cell clk_core \
  u_clock_reset.u_ctl_select.u_cell clk_ctl \
  u_clock_reset.u_test_select_fab.u_cell clk_fab \
  u_clock_reset.u_test_select_a.u_cell clk_a \
  u_clock_reset.u_test_select_b.u_cell clk_b]

proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net != "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set source [$driver getInst]
    set name [plain_name $source]
    if {[dict exists $::tree_roots $name]} {
      return [dict get $::tree_roots $name]
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Return the net that drives a tree's root cell
proc tree_root_net {tree} {
  dict for {name root_tree} $::tree_roots {
    if {$root_tree == $tree} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst == "NULL"} {
        utl::error FLW 30 "the clock root $name is missing"
      }
      return [[$inst findITerm Y] getNet]
    }
  }
  utl::error FLW 31 "no clock tree is named $tree"
}

# Return the registers that ports reach through logic, within a depth
proc port_registers {patterns depth} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set match 1
      }
    }
    if {!$match || [$bterm getNet] == "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] == "INPUT"}]
    set seen [dict create]
    for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
      set next {}
      foreach net $nets {
        if {[dict exists $seen [$net getId]]} {
          continue
        }
        dict set seen [$net getId] 1
        if {$input} {
          set steps {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend steps $iterm
            }
          }
        } else {
          set steps [list [driver_of $net]]
        }
        foreach iterm $steps {
          if {$iterm == "NULL"} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {!$input || [[$iterm getMTerm] getName] == "D"} {
              dict set found [$inst getName] $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] == "NULL" || [$other isSpecial]} {
              continue
            }
            if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}
