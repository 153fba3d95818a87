name,figure,value
canastero_dsm,bench_cycles,2300
canastero_dsm,bench_samples_per_clock,4
canastero_dsm,bench_steady_end_ns,1510.29
canastero_dsm,bench_steady_start_ns,815.839
canastero_dsm,cell_area_um2,23729.3
canastero_dsm,core_area_um2,44812.2
canastero_dsm,die_area_um2,46685.9
canastero_dsm,excepted_endpoints,64
canastero_dsm,exceptions,22
canastero_dsm,hold_slack_ns,0.008205
canastero_dsm,max_delays_ns,5.49316
canastero_dsm,period_ns,0.67817
canastero_dsm,power_mw,122.83
canastero_dsm,setup_slack_ns,0.007076
canastero_dsm,synth_cells,120705
canastero_dsm,timed_endpoints,112585
canastero_dsm,wire_length_um,1.09794e+06
