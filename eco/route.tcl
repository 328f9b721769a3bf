fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# Detailed route of the ECO from the database that place.tcl saved with its guides. A trial keeps
# every untouched wire and routes the ECO's nets alone for a few passes; it is kept only if it
# ends with no violation. Otherwise, as in the partition's hold ECO, every signal net loses its
# wires and is routed again within its guides, a route that has converged on this project where
# routes around kept wires have not (run records 006 and 027). ECO_ROUTE names the attempt.
# Either attempt can stop on a pin without an access point (DRT-1231), on nets that the ECO did
# not touch: the pin's net is written to eco_no_access.txt, the stage ends with status 3, and make
# runs it again with that net's wires removed too; a net that stops the route twice is an error.
open_block eco_groute {slow fast}
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE)
set trial_iterations 6

set listed [stage_path eco_no_access.txt]
set no_access {}
if {[file exists $listed]} {
  set channel [open $listed]
  set no_access [split [string trim [read $channel]] "\n"]
  close $channel
}
foreach name $no_access {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco route: net $name stopped an earlier attempt, its wires removed"
}

if {$attempt eq "guides"} {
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
  puts "eco route: wires of $cleared signal nets removed, routed again within their guides"
  set iterations $route_iterations
} else {
  puts "eco route: the ECO's nets alone, untouched wires kept, $trial_iterations passes"
  set iterations $trial_iterations
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_thread_count $::env(ROUTE_THREADS)
if {[catch {detailed_route -output_drc [stage_path reports/eco_route_${attempt}_drc.rpt] \
    -droute_end_iter $iterations -drc_report_iter_step 10 -verbose 1} message]} {
  # the pin is named only in the log
  set log [open [stage_path logs/route_$attempt.log]]
  set text [read $log]
  close $log
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $found]} {
    error "eco route: detailed route stopped: $message"
  }
  set pin_name [lindex $found end]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco route: no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[lsearch -exact $no_access [$net getName]] >= 0} {
    error "eco route: $pin_name has no access point with its net [$net getName] routed again"
  }
  set channel [open $listed a]
  puts $channel [$net getName]
  close $channel
  puts "eco route: no access point at $pin_name, net [$net getName] listed for the next attempt"
  exit 3
}
set_thread_count $::env(THREADS)

set report [open [stage_path reports/eco_route_${attempt}_drc.rpt]]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $report]]]
close $report
puts "eco route: $attempt attempt ends with $violations violations"
if {$violations > 0} {
  if {$attempt ne "guides"} {
    exit 4
  }
  error "eco route: $violations violations left after the route within the guides"
}
check_antennas -report_file [stage_path reports/eco_route_antennas.txt]
save_block route
