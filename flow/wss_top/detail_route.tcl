source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

open_block grt
set_thread_count $::env(ROUTE_THREADS)
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# violations left after some twenty passes stayed through every later one
detailed_route -output_drc [stage_path reports/route_drc.rpt] \
  -output_maze [stage_path route_maze.log] \
  -droute_end_iter [expr {min($route_iterations, 24)}] -drc_report_iter_step 10 -verbose 1
check_antennas -report_file [stage_path reports/route_antennas.txt]
save_block route
