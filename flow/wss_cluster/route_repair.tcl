source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# hold against extracted parasitics, with the routes of the touched nets done again
open_block route
set_thread_count $::env(ROUTE_THREADS)
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path route.spef]
foreach role {slow fast} {
  read_spef -corner $role [stage_path route.spef]
}
set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins -of_objects [get_cells -filter "ref_name == $macros"] -filter "name =~ *clk"]
report_stage route

if {[sta::worst_slack_cmd min] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  # only the new buffers may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route repair: [dict size $touched] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [stage_path reports/route_repair_drc.rpt] \
    -droute_end_iter $route_iterations -verbose 1
}
save_block route_repair
