# Outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Add up the standard cells and the SRAMs
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the core from utilization and aspect ratio
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set height [expr {$width * $aspect}]

# Round the core up to whole sites and rows
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set final_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "Floorplan: $cell_count standard cells, [format %.1f $cell_area] um2"
puts "Floorplan: $macro_count SRAMs, [format %.1f $macro_area] um2"
puts "Floorplan: core area [format %.1f $cell_area] + [format %.1f $macro_area] over $utilization = [format %.1f $core_area] um2"
puts "Floorplan: core width sqrt([format %.1f $core_area] / $aspect) = [format %.3f $width] um, height [format %.3f $height] um"
puts "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um in whole sites and rows, utilization [format %.2f [expr {100 * $final_utilization}]] %"
puts "Floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um with a margin of $margin um"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
