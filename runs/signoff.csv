name,figure,value
kvd_tile,bench_batch_interval_cycles,256
kvd_tile,bench_compute_end_ns,5862.19
kvd_tile,bench_compute_start_ns,2373.65
kvd_tile,cell_area_um2,6243.71
kvd_tile,core_area_um2,10109
kvd_tile,die_area_um2,10548
kvd_tile,excepted_endpoints,0
kvd_tile,exceptions,4
kvd_tile,hold_slack_ns,0.008543
kvd_tile,period_ns,1.111
kvd_tile,power_mw,25.8489
kvd_tile,setup_slack_ns,0.114281
kvd_tile,synth_cells,46077
kvd_tile,timed_endpoints,21864
kvd_tile,wire_length_um,173005
kvd_top,bench_batch_interval_cycles,256
kvd_top,bench_compute_end_ns,5862.19
kvd_top,bench_compute_start_ns,2373.65
kvd_top,cell_area_um2,3531.68
kvd_top,core_area_um2,134933
kvd_top,die_area_um2,135000
kvd_top,excepted_endpoints,786
kvd_top,exceptions,16
kvd_top,hold_slack_ns,0.006753
kvd_top,max_delays_ns,11.111
kvd_top,period_ns,1.111
kvd_top,power_mw,314.519
kvd_top,setup_slack_ns,0.048823
kvd_top,synth_cells,17536
kvd_top,timed_endpoints,44574
kvd_top,wire_length_um,362683
