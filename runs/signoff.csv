name,figure,value
wss_cluster,bench_cycles,7956
wss_cluster,bench_dispatch_per_kcycle,1000
wss_cluster,bench_intake_per_kcycle,1000
wss_cluster,bench_power_from_ns,3709
wss_cluster,bench_power_to_ns,5931
wss_cluster,cell_area_um2,6268.71
wss_cluster,core_area_um2,12684.6
wss_cluster,die_area_um2,13183.8
wss_cluster,excepted_endpoints,0
wss_cluster,exceptions,4
wss_cluster,hold_slack_ns,0.006314
wss_cluster,period_ns,1.111
wss_cluster,power_mw,21.6183
wss_cluster,setup_slack_ns,0.014066
wss_cluster,synth_cells,33352
wss_cluster,timed_endpoints,53280
wss_cluster,wire_length_um,243128
wss_top,bench_cycles,7992
wss_top,bench_dispatch_per_kcycle,1000
wss_top,bench_intake_per_kcycle,1000
wss_top,bench_power_from_ns,3709
wss_top,bench_power_to_ns,5931
wss_top,cell_area_um2,5450.69
wss_top,core_area_um2,189814
wss_top,die_area_um2,190814
wss_top,excepted_endpoints,1620
wss_top,exceptions,17
wss_top,hold_slack_ns,0.002783
wss_top,max_delays_ns,18.111
wss_top,period_ns,1.111
wss_top,power_mw,172.289
wss_top,setup_slack_ns,0.048506
wss_top,synth_cells,24656
wss_top,timed_endpoints,54001
wss_top,wire_length_um,907930
