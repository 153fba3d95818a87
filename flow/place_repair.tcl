# Placement timing repair

# Repair setup on the placed netlist, because the floorplan took out the
# netlist's buffers and placement buffers only for slew and load. Bound the
# rounds, since a netlist that misses by far gains little from more.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes 10 -verbose

# Legalize what the repair moved and added
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
