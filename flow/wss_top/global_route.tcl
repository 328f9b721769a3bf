source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl
source flow/lib/repair.tcl

open_block cts
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file [stage_path reports/grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_wns > [stage_path reports/grt_before_repair.txt]
report_tns >> [stage_path reports/grt_before_repair.txt]
report_worst_slack -min >> [stage_path reports/grt_before_repair.txt]

# Repair against the routed wires, then the same routes updated where cells changed. Buffers that
# repair puts in the narrow bands at the north and south edges overflowed a few gcells at the
# partitions' pins and stopped the run (GRT-0232), so overflow is allowed here and the detailed
# router settles it. The end of the incremental route needs the option as well: without it, run
# record 025 stopped there on GRT-0232 after 85 hold buffers.
global_route -start_incremental -allow_congestion
repair_design_margined
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file [stage_path reports/grt_congestion_repair.rpt]
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this stays a check
repair_antennas -iterations 5
check_antennas -report_file [stage_path reports/grt_antennas.txt]

report_paths_by_unit [stage_path reports/grt_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [stage_path reports/grt_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/grt_hold.txt]
report_stage grt
save_block grt
