fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl
source flow/lib/repair.tcl

# The stage runs in rounds, each an openroad session of its own that saves its database
# (GRT_ROUND 0 to 3, mk/flow.mk), so that a round can be run again from the one before.
# Hold misses that repair leaves (RSZ-0064) sit on the processor inputs, where the setup and hold
# paths share the input buffer; a flop left so would need a buffer after detailed routing, which
# costs a second detailed route of the whole block (the hold ECO). Such a flop gets its buffer
# here, at its data pin, where its own branch still has setup to spare: round 0 repairs the tree's
# database and chooses those flops, and each later round buffers the flops that the round before
# chose, routes and repairs again and chooses anew, since the repair can take another flop's hold
# under the target; three rounds at most. The target allows for the flow reading hold about 5 ps
# more optimistically than signoff, and the setup minimum for the buffer's delay (about 8 ps at
# signoff) and 2 ps for the detailed route's wires.
set hold_buffer_target 6
set hold_buffer_setup_min 10
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_rounds 3
set round $::env(GRT_ROUND)
set block_name [expr {$round ? "grt_round_[expr {$round - 1}]" : "cts"}]

open_block $block_name
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

if {$round} {
  # the flops that the round before chose, each with a buffer at its data pin; only the buffers move
  set channel [open [stage_path grt_round_[expr {$round - 1}].ends]]
  set hold_buffer_ends [split [string trim [read $channel]] \n]
  close $channel
  set moved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  set index [expr {$round * 1000}]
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
}

# global route of the whole block. insert_buffer crashes with an incremental route open, and an
# incremental route opened after the insertion kept the old segments of a net whose loads had
# moved to new buffers (GRT-0304); the full route moves the clock nets' routes, which the hold
# repair below sees and mends.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set report_suffix [expr {$round ? "_round_$round" : ""}]
global_route -congestion_iterations 50 -congestion_report_file [stage_path reports/grt_congestion$report_suffix.rpt] -verbose
estimate_parasitics -global_routing
if {!$round} {
  report_wns > [stage_path reports/grt_before_repair.txt]
  report_tns >> [stage_path reports/grt_before_repair.txt]
  report_worst_slack -min >> [stage_path reports/grt_before_repair.txt]
}

# repair against the routed wires, then the same routes updated where cells changed. Slew and
# capacitance keep a margin against the detailed route's wires (setup.tcl). After a round's
# buffers, setup repair takes the buffer's cost (about 26 ps of an RVT BUFx2 at SS) from the cells
# before it, and hold repair sees that nothing else went under its margin.
global_route -start_incremental
if {!$round} {
  repair_design_margined
}
# In a round after the first, setup repair leaves buffers in place: there its buffer removal, with
# the incremental route open, takes an edge's usage below zero and stops the router (GRT-0228 or
# GRT-0229, usage 65531 or 65535).
if {$round} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization -skip_buffer_removal
} else {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [stage_path reports/grt_congestion_repair$report_suffix.rpt]
estimate_parasitics -global_routing

# the next round's flop data pins; the path ends are read before any pin's slack, which would
# free them
if {$round < $hold_buffer_rounds} {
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
      puts "grt hold buffer: round [expr {$round + 1}]: $name hold [format %.1f $hold] ps left, setup $setup ps"
      continue
    }
    lappend hold_buffer_ends $name
  }
  puts "grt hold buffer: round [expr {$round + 1}]: [llength $hold_buffer_ends] flop data pins under $hold_buffer_target ps of hold"
  if {[llength $hold_buffer_ends]} {
    set channel [open [stage_path grt_round_$round.ends] w]
    puts $channel [join $hold_buffer_ends \n]
    close $channel
    save_block grt_round_$round
    puts "grt round $round: saved, next round $round + 1"
    exit 0
  }
}

# ASAP7's technology LEF has no antenna rules, so this stays a check
repair_antennas -iterations 5
check_antennas -report_file [stage_path reports/grt_antennas.txt]

report_paths_by_unit [stage_path reports/grt_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [stage_path reports/grt_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/grt_hold.txt]
report_stage grt
save_block grt
