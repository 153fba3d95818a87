# Timing repair settings

# Raise the area allowed for each step of period and the effort, ahead of
# repair_timing in flow/place_repair.tcl and flow/cts_finish.tcl. With the
# stock price, run N3's repairs at placement and after the clock
# tree stopped early (RSZ-9933, RSZ-9960): 1% of the period was worth 1.2%
# of the area, the target counted as out of reach, and the repair after the
# tree gave back 4.1% of the area with the clock still missed by a third.
# The core keeps about 13,000 um2 free at placement, so the repair may
# spend area on speed.
# The price is set by LAYOUT_AREA_PER_PERIOD (percent of area for 1% of the
# period) and the effort by LAYOUT_EFFORT, both from tools/flow.mk.
set_opt_config -area_per_period $::env(LAYOUT_AREA_PER_PERIOD)
set_effort $::env(LAYOUT_EFFORT)
report_opt_config
