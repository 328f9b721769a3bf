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
file delete -force [stage_path hold_eco_groute.odb] [stage_path hold_eco_no_access.txt]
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
# a full global route gives guides to every net, the new ones included
global_route
# The detailed route runs in sessions of its own (hold_eco_route.tcl) from the database saved
# here with its guides, so that a route stopped by DRT-1231 can start again from this point in a
# new session instead of from a database that the stopped route left without wires.
write_db [stage_path hold_eco_groute.odb]
puts "hold eco: [llength $ends] buffers placed and routed globally, saved for the detailed route"
