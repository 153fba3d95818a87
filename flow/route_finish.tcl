# Detailed routing finish

# Route again from the wires where violations are left. After 20 rounds one
# run left a single short on M6, which a further call can open.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set call 1} {$call <= 2} {incr call} {
  set stream [open $drc_report]
  set left [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$left == 0} {
    break
  }
  puts "Route finish: $left violations left, routing again ($call)"
  detailed_route -output_drc $drc_report -verbose 1
}
