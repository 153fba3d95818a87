# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die xMax]) / $dbu}]
set ::die_height [expr {double([$die yMax]) / $dbu}]
set ::placed {}

# Return the ports that match, with each bus in bit order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    foreach name [lsort -dictionary $matched] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Place a row of pins centred at one point of an edge, at a pitch of whole tracks
proc place_row {names edge centre pitch} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set offset [expr {$first + $index * $pitch}]
    switch $edge {
      north {
        set x [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x $::die_height] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      south {
        set x [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      west {
        set y [expr {0.016 + round(($offset - 0.016) / 0.064) * 0.064}]
        place_pin -pin_name $name -layer M6 -location [list 0 $y] -pin_size {0.192 0.032} -force_to_die_boundary
      }
      east {
        set y [expr {0.016 + round(($offset - 0.016) / 0.064) * 0.064}]
        place_pin -pin_name $name -layer M6 -location [list $::die_width $y] -pin_size {0.192 0.032} -force_to_die_boundary
      }
    }
    lappend ::placed $name
    incr index
  }
  puts "Pins: [llength $names] on the $edge edge, centred at [format %.2f $centre] um"
}
# Place the sample port above the input stage, its forwarded clock in its middle
set samples [ports_of {smp_valid smp_ready smp_data*}]
set samples [linsert $samples [expr {[llength $samples] / 2}] clk_smp_out]
place_row $samples north [expr {0.36 * $::die_width}] 0.192

# Place the AXI4-Lite port above the AXI slave, its clock in its middle
set axi [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq axi_aresetn}]
set axi [linsert $axi [expr {[llength $axi] / 2}] clk_ctl_out]
place_row $axi north [expr {0.64 * $::die_width}] 0.192

# Place the serializer word below the output packer, between the clock and reset pins
set south_centre [concat [ports_of {core_rst_n fab_rst_n test_mode scan_en clk_a clk_b}] \
  [ports_of {ser_valid ser_data*}] clk_ser_out [ports_of {scan_clk clk_fab}]]
place_row $south_centre south [expr {0.5 * $::die_width}] 0.192
place_row [ports_of {scan_in*}] south [expr {0.3 * $::die_width}] 0.192
place_row [ports_of {scan_out*}] south [expr {0.7 * $::die_width}] 0.192

# Place the observation bus in bit order at one third of the die height
place_row [ports_of {obs_in_valid obs_in_data*}] west [expr {$::die_height / 3.0}] 0.128
place_row [ports_of {obs_out_valid obs_out_data*}] east [expr {$::die_height / 3.0}] 0.128

# Check that every port has its place
set missing {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $::placed [$bterm getName]] < 0 && [$bterm getSigType] == "SIGNAL"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 2 "ports without a place: $missing"
}
