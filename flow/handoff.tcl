# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1
set design [[ord::get_db_block] getName]
set mode $::env(HANDOFF_MODE)
set directory $::env(HANDOFF_DIR)

# Write the constraints of one mode as the final layout resolves them
if {$::env(HANDOFF_STEP) == "sdc"} {
  read_sdc $::env(HANDOFF_SDC)
  write_sdc $directory/$design.$mode.sdc
  puts "Hand-off: $design.$mode.sdc written"
  exit
}

# Write the timing view of one corner from the mode's constraints without the
# ports' driving cells, which the view would otherwise count into every arc
set corner $::env(CORNERS)
set source [open $directory/$design.$mode.sdc]
set text [read $source]
close $source
set kept [open $directory/$design.$mode.views.sdc w]
foreach line [split $text \n] {
  if {![string match set_driving_cell* $line]} {
    puts $kept $line
  }
}
close $kept
read_sdc $directory/$design.$mode.views.sdc
read_spef $::env(HANDOFF_SPEF)
write_timing_model -corner $corner -library_name ${design}_$corner $directory/${design}_$corner.lib
puts "Hand-off: ${design}_$corner.lib written"

# Write the abstract once, with the slow view
if {$corner == "slow"} {
  write_abstract_lef $directory/$design.lef
  puts "Hand-off: $design.lef written"
}
