name,figure,value
rrs,bench_accept_latency_cycles,4
rrs,bench_cycles,21530
rrs,bench_cycles_per_accept,6
rrs,bench_traffic_end_ns,173758
rrs,bench_traffic_start_ns,61337
rrs,cell_area_um2,821161
rrs,core_area_um2,5.48222e+06
rrs,die_area_um2,5.5812e+06
rrs,excepted_endpoints,16192
rrs,exceptions,14
rrs,hold_slack_ns,0.094942
rrs,max_delays_ns,62.475
rrs,multicycles,-1
rrs,period_ns,12.475
rrs,power_mw,68.4833
rrs,setup_slack_ns,0.044448
rrs,synth_cells,71841
rrs,timed_endpoints,59125
rrs,wire_length_um,3.50266e+06
rrs48,bench_accept_latency_cycles,4
rrs48,bench_cycles,22785
rrs48,bench_cycles_per_accept,6
rrs48,bench_traffic_end_ns,175853
rrs48,bench_traffic_start_ns,63437
rrs48,cell_area_um2,975139
rrs48,core_area_um2,6.25008e+06
rrs48,die_area_um2,6.35573e+06
rrs48,excepted_endpoints,18940
rrs48,exceptions,14
rrs48,hold_slack_ns,0.089718
rrs48,max_delays_ns,62.475
rrs48,multicycles,-1
rrs48,period_ns,12.475
rrs48,power_mw,80.037
rrs48,setup_slack_ns,0.03969
rrs48,synth_cells,83596
rrs48,timed_endpoints,69209
rrs48,wire_length_um,4.17132e+06
