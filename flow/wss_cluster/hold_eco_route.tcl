fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# Detailed route of the hold ECO's buffers (hold_eco.tcl) on the database that it saved, with
# the global route guides of every net. Every signal net loses its wires and is routed again
# within its guides: with the untouched wires kept, the router recomputed the pins' access and
# stopped at 729 metal spacing violations on M1 and M2 after three iterations (trial on run 025's
# tree, 7b617ee), where a route from guides alone converges (run record 025). The router can stop
# on a pin without an access point (DRT-1231, on a scan flop's SE pin in run records 014 and 025):
# the pin's net is written to hold_eco_no_access.txt and the stage ends with status 3, and make
# runs it again up to five times; a net that stops the route twice ends the stage with an error.
open_block hold_eco_groute {slow fast}
set block [ord::get_db_block]
set listed [stage_path hold_eco_no_access.txt]
set no_access {}
if {[file exists $listed]} {
  set channel [open $listed]
  set no_access [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $no_access {
  if {[$block findNet $name] eq "NULL"} {
    error "hold eco route: no net $name"
  }
  puts "hold eco route: net $name stopped an earlier attempt"
}
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "hold eco route: wires of $cleared signal nets removed, routed again within their guides"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $::env(ROUTE_THREADS)
if {[catch {detailed_route -output_drc [stage_path reports/hold_eco_drc.rpt] \
    -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1} message]} {
  # the pin is named only in the log
  set log [open $::env(BLOCK_BUILD)/logs/hold_eco_route.log]
  set text [read $log]
  close $log
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    error "hold eco route: detailed route stopped: $message"
  }
  set pin_name [lindex $found end]
  # odb keeps the escapes of the log's names
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "hold eco route: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[lsearch -exact $no_access [$net getName]] >= 0} {
    error "hold eco route: $pin_name has no access point with its net [$net getName] routed again"
  }
  set channel [open $listed a]
  puts $channel [$net getName]
  close $channel
  puts "hold eco route: no access point at $pin_name, net [$net getName] listed for the next attempt"
  exit 3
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
kit_cut_resistances
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path final.spef]
puts "hold eco route: routed, [llength $no_access] nets routed again for access"
