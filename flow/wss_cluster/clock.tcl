source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

open_block place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# tree from the clock pin in the middle of the south edge, in the first flavour's buffers
set tag [kit_flavour_tag [lindex $flavours 0]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [list BUFx4_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx12_ASAP7_75t_$tag] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_main

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew > [stage_path reports/cts_skew.txt]
report_paths_by_unit [stage_path reports/cts_paths.txt]
report_stage cts
save_block cts
