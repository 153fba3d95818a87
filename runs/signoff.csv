name,figure,value
canastero_dsm,bench_cycles,2366
canastero_dsm,bench_samples_per_clock,4
canastero_dsm,bench_steady_end_ns,1555.04
canastero_dsm,bench_steady_start_ns,860.598
canastero_dsm,cell_area_um2,36259.2
canastero_dsm,core_area_um2,63192.1
canastero_dsm,die_area_um2,65413.7
canastero_dsm,excepted_endpoints,56
canastero_dsm,exceptions,22
canastero_dsm,hold_slack_ns,0.005315
canastero_dsm,max_delays_ns,5.49316
canastero_dsm,period_ns,0.67817
canastero_dsm,power_mw,166.035
canastero_dsm,setup_slack_ns,-0.066448
canastero_dsm,synth_cells,190238
canastero_dsm,timed_endpoints,170131
canastero_dsm,wire_length_um,1.73403e+06
