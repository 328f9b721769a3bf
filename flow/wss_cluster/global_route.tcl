fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl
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

# repair against the routed wires, then the same routes updated where cells changed
# Slew and capacitance keep a margin against the detailed route's wires (setup.tcl)
global_route -start_incremental
repair_design_margined
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [stage_path reports/grt_congestion_repair.rpt]
estimate_parasitics -global_routing

# Hold misses that repair leaves (RSZ-0064) sit on the processor ready inputs, where the setup and
# hold paths share the input buffer: in run record 025 port 0's u_desc.out_data[53] stayed at
# -5.2 ps here and needed a buffer after detailed routing, which cost a second detailed route of
# the whole block. Such a flop gets its buffer here, at its data pin, where its own branch still
# has setup to spare, and the block is routed globally again before detailed routing.
# The target allows for the flow reading hold about 5 ps more optimistic than signoff, and the
# setup minimum for the buffer's delay (about 8 ps at signoff, run record 025) and 2 ps for the
# detailed route's wires. The path ends are read before any pin's slack, which would free them.
# The repair after the buffers can take another flop's hold under the target: in the untouched
# run of 222fd0e (run record 027) port 0's out_data[6] went to +3.0 ps hold with +13.2 ps setup
# in that repair, kept +3.0 ps after detailed routing and took the hold ECO's whole-block route
# (about an hour). Ends are therefore chosen again after each repair, up to three rounds.
set hold_buffer_target 6
set hold_buffer_setup_min 10
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_rounds 3
set index 0
set block [ord::get_db_block]
for {set round 1} {$round <= $hold_buffer_rounds} {incr round} {
  set hold_buffer_candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_buffer_target -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin direction] eq "input" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend hold_buffer_candidates [get_full_name $pin] [get_property $path_end slack]
    }
  }
  set hold_buffer_ends {}
  foreach {name hold} $hold_buffer_candidates {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup eq "INF" || $setup < $hold_buffer_setup_min} {
      puts "grt hold buffer: round $round: $name hold [format %.1f $hold] ps left, setup $setup ps"
      continue
    }
    lappend hold_buffer_ends $name
  }
  puts "grt hold buffer: round $round: [llength $hold_buffer_ends] flop data pins under $hold_buffer_target ps of hold"
  if {![llength $hold_buffer_ends]} {
    break
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  foreach name $hold_buffer_ends {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    insert_buffer -buffer_cell $hold_buffer_cell -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -buffer_name grt_hold_$index -net_name grt_hold_net_$index
    # with a single load, insert_buffer ignores -net and the names: find the pin's new driver
    set buffer ""
    foreach driver [[[$inst findITerm [lindex [split $name /] end]] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq "" || [$buffer getMaster] ne [[ord::get_db] findMaster $hold_buffer_cell]} {
      error "grt hold buffer: no buffer inserted at $name"
    }
    set box [$inst getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "grt hold buffer: round $round: $name on [$buffer getName]"
    incr index
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  # insert_buffer crashes with an incremental route open. An incremental route opened after the
  # insertion kept the old segments of a net whose loads had moved to new buffers (GRT-0304), and
  # with 185 buffers the repair's incremental route below then stopped on it (GRT-0703, run record
  # 033), so the block is routed again in full. That moves the clock nets' routes (hold -11.9 ps
  # between flops in a trial of this stage), which the hold repair below sees and mends.
  global_route -congestion_iterations 50 -congestion_report_file [stage_path reports/grt_congestion_hold.rpt]
  estimate_parasitics -global_routing
  # the buffer costs its branch setup (about 26 ps of an RVT BUFx2 at SS), which repair takes
  # from the cells before it, and hold repair then sees that nothing else went under its margin
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental -congestion_report_file [stage_path reports/grt_congestion_hold_repair.rpt]
  estimate_parasitics -global_routing
}

# ASAP7's technology LEF has no antenna rules, so this stays a check
repair_antennas -iterations 5
check_antennas -report_file [stage_path reports/grt_antennas.txt]

report_paths_by_unit [stage_path reports/grt_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [stage_path reports/grt_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/grt_hold.txt]
report_stage grt
save_block grt
