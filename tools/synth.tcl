# Synthesis of canastero_dsm

set top $env(DESIGN_NAME)
set out_dir $env(SYNTH_OUT_DIR)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set lef_dir $env(PLATFORM_DIR)/lef
puts "synthesis: $top with NUM_BANDS=$env(NUM_BANDS) into $out_dir"

# Read the slow corner, LVT first for the units
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# Read the macros last, since their Liberty is in ns and pF
foreach macro $env(MACRO_NAMES) {
  read_liberty $lib_dir/$macro.lib
}

# Read the layers and cell sizes for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACRO_NAMES) {
  read_lef $lef_dir/$macro.lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that layout bars: DFFHQx4, which has no scan twin, flops, latches and
# clock gates other than LVT, and the scan flops, which replace the flops after the floorplan
set_dont_use [concat $env(DONT_USE_CELLS) SDF*]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $env(NUM_CORES)

# Keep every register of the RTL under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells of each unit under its instance path
set_keep_hierarchy -all -across -min_size $env(SYNTH_KEEP_MIN_SIZE)

read_rtl -top $top -parameter NUM_BANDS=$env(NUM_BANDS) -ignore_assertions {*}$env(RTL_FILES)
link_design

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
report_results

write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_cell_usage > $out_dir/cell_usage.txt
report_cell_usage -flat > $out_dir/cell_usage_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
