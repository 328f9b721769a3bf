source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# Slew misses that only the extracted wires show, and clock buffers left on a row's rail beyond
# its last strap, are mended on the routed database. Only the nets of new, resized or moved cells
# lose their wires and are routed again.
open_block final
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_state {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -start_incremental

# Clock buffers on the rail beyond the last M5 strap of their row, among the cells whose supply
# lies more than ECO_DROP_PCT below VDD in signoff's drop map.
set low_supply {}
set channel [open $::env(ECO_DROP_CSV)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name terminal layer x y voltage
  if {$terminal eq "VDD" && $voltage < 0.7 * (1 - $::env(ECO_DROP_PCT) / 100.0)} {
    dict set low_supply $name $voltage
  }
}
close $channel
puts "route eco: [dict size $low_supply] cells more than $::env(ECO_DROP_PCT)% below VDD"
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
}
set moved {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {![dict exists $low_supply [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
      || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set row_box ""
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= [$box xMin] && [$candidate xMax] >= [$box xMax]} {
      set row_box $candidate
      break
    }
  }
  if {$row_box eq ""} {
    continue
  }
  set inside {}
  foreach x $straps {
    if {$x > [$row_box xMin] && $x < [$row_box xMax]} {
      lappend inside $x
    }
  }
  set inside [lsort -integer $inside]
  if {![llength $inside]} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre > [lindex $inside end]} {
    set target [expr {[lindex $inside end] - $width / 2}]
  } elseif {$centre < [lindex $inside 0]} {
    set target [expr {[lindex $inside 0] - $width / 2}]
  } else {
    continue
  }
  $inst setLocation $target [$box yMin]
  lappend moved "[$inst getName] [format %.3f [expr {double($centre) / $dbu}]] to [format %.3f [expr {double($target + $width / 2) / $dbu}]] um"
}
puts "route eco: [llength $moved] clock buffers moved onto their row's last strap"
foreach line $moved {
  puts "route eco: moved $line"
}

# slew and capacitance against the extracted wires, with a margin for the new wires
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Nets of every cell that is new, resized or moved, and of the cells within 2 um of one, whose
# pins can lose their access points to a new neighbour.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed [$inst getBBox]
  }
}
set reach [expr {2 * $dbu}]
set touched {}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach other $changed {
    if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax]
        && [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  incr neighbours
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set changed [llength $changed]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: $changed cells new, resized or moved, $neighbours cells near them, [dict size $touched] nets routed again"
global_connect
global_route -end_incremental -congestion_report_file [stage_path reports/route_eco_congestion.rpt]

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [stage_path reports/route_eco_drc.rpt] \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1
check_antennas -report_file [stage_path reports/route_eco_antennas.txt]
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
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/final_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path reports/final_electrical.txt]
report_stage final
