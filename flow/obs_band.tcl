# Observation bus band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the band that the bus pins span on both edges
set bottom [$die yMax]
set top [$die yMin]
set bus_width 0
foreach bterm [$block getBTerms] {
  if {[string match obs_in_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    incr bus_width
  }
}

# Count the bus's share of the band's M6 tracks as taken, so that placement and
# the global router plan other nets elsewhere. The router has no reservation by
# net, so the bus itself also sees the smaller capacity.
set tracks [expr {($top - $bottom) / (0.064 * $dbu)}]
set share [expr {min(0.9, double($bus_width) / $tracks)}]
set band [list [expr {double([$die xMin]) / $dbu}] [expr {double($bottom) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]]
set_global_routing_region_adjustment $band -layer M6 -adjustment $share
puts "Observation band: $bus_width wires in [format %.0f $tracks] M6 tracks from [format %.2f [lindex $band 1]] to [format %.2f [lindex $band 3]] um, capacity reduced by [format %.2f $share]"
