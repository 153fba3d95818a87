name,figure,value
canastero_dsm,bench_cycles,2376
canastero_dsm,bench_samples_per_clock,4
canastero_dsm,bench_steady_end_ns,1561.83
canastero_dsm,bench_steady_start_ns,867.379
canastero_dsm,cell_area_um2,36846.1
canastero_dsm,core_area_um2,64242.8
canastero_dsm,die_area_um2,66482.5
canastero_dsm,excepted_endpoints,66
canastero_dsm,exceptions,31
canastero_dsm,hold_slack_ns,0.00617
canastero_dsm,max_delays_ns,15.4932
canastero_dsm,period_ns,0.67817
canastero_dsm,power_mw,167.772
canastero_dsm,setup_slack_ns,-0.025657
canastero_dsm,synth_cells,193760
canastero_dsm,timed_endpoints,175794
canastero_dsm,wire_length_um,1.75587e+06
