name,figure,value
wss_cluster,bench_cycles,7992
wss_cluster,bench_dispatch_per_kcycle,1000
wss_cluster,bench_intake_per_kcycle,1000
wss_cluster,bench_power_from_ns,3709
wss_cluster,bench_power_to_ns,5931
wss_cluster,cell_area_um2,5968.86
wss_cluster,core_area_um2,12808.5
wss_cluster,die_area_um2,13310.1
wss_cluster,excepted_endpoints,0
wss_cluster,exceptions,4
wss_cluster,hold_slack_ns,0.001206
wss_cluster,period_ns,1.111
wss_cluster,power_mw,20.8479
wss_cluster,setup_slack_ns,0.006824
wss_cluster,synth_cells,32010
wss_cluster,timed_endpoints,51378
wss_cluster,wire_length_um,241303
