fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# Detailed route of the ECO from the database that place.tcl saved with its guides. A trial keeps
# every untouched wire and routes the ECO's nets alone for a few passes; it is kept only if it
# ends with no violation. Otherwise, as in the partition's hold ECO, every signal net loses its
# wires and is routed again within its guides, a route that has converged on this project where
# routes around kept wires have not (run records 006 and 027). ECO_ROUTE names the attempt.
open_block eco_groute {slow fast}
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE)
set trial_iterations 6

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
detailed_route -output_drc [stage_path reports/eco_route_${attempt}_drc.rpt] \
  -droute_end_iter $iterations -drc_report_iter_step 10 -verbose 1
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
