fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# Hold misses that the flavour swaps could not mend get a buffer of their own at the flop's data
# pin, routed on the final database. On the processor ready inputs, setup and hold paths share the
# input buffer, so the swaps cannot slow it, while the flop's own branch still has setup to spare
# (u_desc.out_data[53] of port 0: hold -4.4 ps, setup +17.3 ps at signoff, run record 025).
# The target allows for this timer reading hold about 5 ps more optimistic than signoff's.
open_block final {slow fast}
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set hold_eco_target 6
set hold_eco_buffer BUFx2_ASAP7_75t_R

set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_eco_target -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin direction] eq "input" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
    lappend ends [get_full_name $pin]
  }
}
puts "hold eco: [llength $ends] flop data pins under $hold_eco_target ps of hold"
if {![llength $ends]} {
  exit
}

# only the new buffers move; insert_buffer crashes with an incremental global route open
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set touched {}
set index 0
foreach name $ends {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [lindex [split $name /] end]] getNet]
  # -location crashes this build of insert_buffer; the legalizer places the buffer
  insert_buffer -buffer_cell $hold_eco_buffer -net [get_nets [$net getName]] -load_pins $pin \
    -buffer_name hold_eco_$index -net_name hold_eco_net_$index
  set buffer ""
  foreach iterm [[[$inst findITerm [lindex [split $name /] end]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "hold eco: no buffer found at $name"
  }
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "hold eco: $name on [$buffer getName]"
  dict set touched [$net getName] 1
  dict set touched [[[$inst findITerm [lindex [split $name /] end]] getNet] getName] 1
  incr index
}

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# a full global route gives guides to the new nets; routed nets keep their wires
global_route
# The router can stop on a pin of an untouched net that has lost its access point beside a new
# buffer (DRT-1231, on a scan flop's SE pin here and in run record 014): that net loses its wires
# too and the route starts again.
set_thread_count $::env(ROUTE_THREADS)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc [stage_path reports/hold_eco_drc.rpt] \
      -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1} message]} {
    break
  }
  # the pin is named only in the log
  set log [open $::env(BLOCK_BUILD)/logs/hold_eco.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 4 || ![llength $found]} {
    error "hold eco: detailed route stopped: $message"
  }
  set pin_name [lindex $found end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "hold eco: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "hold eco: no access point at $pin_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -start_incremental
  global_route -end_incremental
}
set_thread_count $::env(THREADS)

set fillers {}
foreach flavour $flavours {
  lappend fillers {*}[lmap cell $fill_cells {format %s_ASAP7_75t_%s $cell [kit_flavour_tag $flavour]}]
}
filler_placement $fillers
check_placement -verbose
global_connect
save_block final
write_verilog [stage_path final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path final.spef]
# timing in this session after the insertion crashed the timer (run record 025), so the result is
# reported by final_report.tcl in a session of its own
