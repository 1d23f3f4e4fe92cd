name,figure,value
rrs,bench_accept_latency_cycles,4
rrs,bench_cycles,21530
rrs,bench_cycles_per_accept,6
rrs,bench_traffic_end_ns,173758
rrs,bench_traffic_start_ns,61337
rrs,cell_area_um2,625605
rrs,core_area_um2,5.04252e+06
rrs,die_area_um2,5.13746e+06
rrs,excepted_endpoints,15088
rrs,exceptions,14
rrs,hold_slack_ns,0.094522
rrs,max_delays_ns,62.475
rrs,multicycles,-1
rrs,period_ns,12.475
rrs,power_mw,62.0422
rrs,setup_slack_ns,0.041007
rrs,synth_cells,45894
rrs,timed_endpoints,56085
rrs,wire_length_um,2.72272e+06
