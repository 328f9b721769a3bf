fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# release 1.0's routed top, with its fill
read_kit_liberty $flavours $macros {slow fast} $block_libs
read_db $::env(ECO_START)
# port budgets count from the built tree, as in every stage of release 1.0 after the tree
set ::clock_tree_built 1
read_sdc $sdc_flow
kit_wire_rc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the bits of a register, flop by flop, with the net of each pin asked for
proc register_nets {name pin} {
  set nets {}
  foreach inst [$::block getInsts] {
    if {[regexp "^[string map {. \\.} $name]\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]
        && [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
      dict set nets $bit [[$inst findITerm $pin] getNet]
    }
  }
  return $nets
}

# The register file's read data flops and the flops whose inverted outputs feed the new terms:
# the AHB slave's word address and the BIST controller's 48 fail flags.
set read_data {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile\.reg_rdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    dict set read_data $bit $inst
  }
}
set address [register_nets u_ahb_slave.reg_addr QN]
set fail [register_nets u_bist_control.bist_fail QN]
if {[dict size $read_data] != 32 || [dict size $address] != 10 || [dict size $fail] != 48} {
  error "eco: found [dict size $read_data] read data flops, [dict size $address] address flops and [dict size $fail] fail flags"
}

set added {}
proc add_cell {name master pins} {
  set cell [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] eco_$name]
  foreach {pin net} $pins {
    [$cell findITerm $pin] connect $net
  }
  lappend ::added $cell
  return $cell
}
proc add_net {name} {
  return [odb::dbNet_create $::block eco_net_$name]
}

# decode of word addresses 0x000 (ID), 0x008 and 0x009 from the inverted address bits
set page_high [add_net page_high]
add_cell page_high AND4x1 [list A [dict get $address 9] B [dict get $address 8] C [dict get $address 7] D [dict get $address 6] Y $page_high]
set page_low [add_net page_low]
add_cell page_low AND4x1 [list A [dict get $address 5] B [dict get $address 4] C [dict get $address 2] D [dict get $address 1] Y $page_low]
set page [add_net page]
add_cell page AND2x2 [list A $page_high B $page_low Y $page]
set address_3 [add_net address_3]
add_cell address_3 INVx1 [list A [dict get $address 3] Y $address_3]
set address_0 [add_net address_0]
add_cell address_0 INVx1 [list A [dict get $address 0] Y $address_0]

# Each select drives eight bits at most, so the low half's select is built four times and the
# high half's twice instead of being buffered.
for {set copy 0} {$copy < 4} {incr copy} {
  set select_low_n($copy) [add_net select_low_n_$copy]
  add_cell select_low_n_$copy NAND3x1 [list A $page B $address_3 C [dict get $address 0] Y $select_low_n($copy)]
}
for {set copy 0} {$copy < 2} {incr copy} {
  set select_high_n($copy) [add_net select_high_n_$copy]
  add_cell select_high_n_$copy NAND3x1 [list A $page B $address_3 C $address_0 Y $select_high_n($copy)]
}
set select_id_n [add_net select_id_n]
add_cell select_id_n NAND3x1 [list A $page B [dict get $address 3] C [dict get $address 0] Y $select_id_n]
set select_id [add_net select_id]
add_cell select_id INVx1 [list A $select_id_n Y $select_id]

# fail terms: SRAM n to bit n of the low half, SRAM 32 + n to bit n of the high half
for {set bit 0} {$bit < 32} {incr bit} {
  set term($bit) [add_net fail_term_$bit]
  if {$bit < 16} {
    add_cell fail_term_$bit OAI22x1 [list A1 $select_low_n([expr {$bit / 8}]) A2 [dict get $fail $bit] \
      B1 $select_high_n([expr {$bit / 8}]) B2 [dict get $fail [expr {$bit + 32}]] Y $term($bit)]
  } else {
    add_cell fail_term_$bit NOR2x1 [list A $select_low_n([expr {$bit / 8}]) B [dict get $fail $bit] Y $term($bit)]
  }
}

# each read data flop takes its old value or its term; the ID changes from 0x57535301 to 0x57535302
set rerouted {}
dict for {bit flop} $read_data {
  set data_pin [$flop findITerm D]
  set old [$data_pin getNet]
  lappend rerouted [$old getName]
  set new [add_net read_value_$bit]
  $data_pin disconnect
  $data_pin connect $new
  if {$bit == 0} {
    add_cell read_value_$bit AO21x1 [list A1 $old A2 $select_id_n B $term($bit) Y $new]
  } elseif {$bit == 1} {
    add_cell read_value_$bit OR3x1 [list A $old B $select_id C $term($bit) Y $new]
  } else {
    add_cell read_value_$bit OR2x2 [list A $old B $term($bit) Y $new]
  }
}
set logic_cells $added

# The new logic stands beside the read data flops, at their centre.
set x_sum 0
set y_sum 0
dict for {bit flop} $read_data {
  set box [$flop getBBox]
  incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_x [expr {$x_sum / 32}]
set centre_y [expr {$y_sum / 32}]

# Long branches. The address and fail flags come from SDFHx1 outputs (QN), whose nets already
# reach release 1.0's own loads. Seven address flops stand within a few um of the new logic and
# feed it directly. The other three address flops and the 48 fail flags stand 40 to 51 um away,
# and one driver cannot carry that wire on this kit's lower metal: from the flop itself the routed
# ECO read up to 680 ps of slew and 59 fF against 320 ps and 46 fF (run record 030); from a BUFx3
# beside the flop, 475 ps at the far end at global route; from one buffer part of the way, up to
# 364 ps on the flop's side or the buffer's (run record 031). The wire's own delay grows with the
# square of its length, so a branch longer than 30 um gets a BUFx3 beside its flop, which leaves
# release 1.0's net with one buffer input, and a second BUFx3 half-way to the new logic.
set long_branch [expr {30 * $dbu}]
set buffers {}
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_branch {name source} {
  set driver NULL
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [flop_centre $driver] x y
  if {abs($::centre_x - $x) + abs($::centre_y - $y) <= $::long_branch} {
    return
  }
  set near [add_net source_$name]
  set far [add_net source_${name}_far]
  foreach iterm [$source getITerms] {
    if {[string match eco_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $far
    }
  }
  lappend ::buffers [list [add_cell source_$name BUFx3 [list A $source Y $near]] $driver 0.0]
  lappend ::buffers [list [add_cell source_${name}_far BUFx3 [list A $near Y $far]] $driver 0.5]
}
dict for {bit net} $address {
  buffer_branch address_$bit $net
}
dict for {bit net} $fail {
  buffer_branch fail_$bit $net
}
puts "eco: [llength $added] cells added ([llength $logic_cells] of logic, [llength $buffers] buffers on [expr {[llength $buffers] / 2}] long branches)"

# Placement beside the read data flops. Fill cells nearest their centre are taken out until the
# freed sites hold three times the new cells' area, and every other cell is locked while the
# legalizer places the new ones. Fill that no new cell overlaps then goes back under its own
# name and place, so fill gives way only where a new cell stands.
set new_area 0
foreach cell $added {
  set master [$cell getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
}
# fill cells by distance from a point, taken out until the freed sites hold three times an area
proc take_fill {x y area} {
  set fill {}
  foreach inst [$::block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      lappend fill [list $distance $inst]
    }
  }
  set freed 0
  foreach entry [lsort -real -index 0 $fill] {
    if {$freed >= 3 * $area} {
      break
    }
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    set freed [expr {$freed + double([$master getWidth]) * [$master getHeight]}]
    set box [$inst getBBox]
    lappend ::taken [list [$inst getName] $master [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set taken {}
set logic_area 0
foreach cell $logic_cells {
  set master [$cell getMaster]
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}
take_fill $centre_x $centre_y $logic_area
# a buffer's place: its share of the way from its flop to the read data flops' centre
proc buffer_target {driver share} {
  lassign [flop_centre $driver] x y
  return [list [expr {round($x + $share * ($::centre_x - $x))}] [expr {round($y + $share * ($::centre_y - $y))}]]
}
foreach entry $buffers {
  lassign $entry cell driver share
  lassign [buffer_target $driver $share] x y
  set master [$cell getMaster]
  take_fill $x $y [expr {double([$master getWidth]) * [$master getHeight]}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach cell $logic_cells {
  $cell setLocation $centre_x $centre_y
  $cell setPlacementStatus PLACED
}
foreach entry $buffers {
  lassign $entry cell driver share
  lassign [buffer_target $driver $share] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set removed {}
set restored 0
foreach record $taken {
  lassign $record name master x y orient status
  set x_end [expr {$x + [$master getWidth]}]
  set y_end [expr {$y + [$master getHeight]}]
  set covered 0
  foreach cell $added {
    set box [$cell getBBox]
    if {[$box xMin] < $x_end && [$box xMax] > $x && [$box yMin] < $y_end && [$box yMax] > $y} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed "$name [$master getName]"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
set channel [open [stage_path reports/eco_fill_removed.txt] w]
puts $channel [join $removed \n]
close $channel
puts "eco: [llength $removed] fill cells under new cells removed, $restored put back ([format %.2f [expr {$new_area / $dbu / $dbu}]] um2 of new cells)"
check_placement -verbose
set farthest 0
foreach cell $logic_cells {
  set box [$cell getBBox]
  set farthest [expr {max($farthest, abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y))}]
}
puts "eco: new logic placed within [format %.2f [expr {double($farthest) / $dbu}]] um of the read data flops' centre"
set farthest 0
foreach entry $buffers {
  lassign $entry cell driver share
  lassign [buffer_target $driver $share] x y
  set box [$cell getBBox]
  set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
}
puts "eco: buffers placed within [format %.2f [expr {double($farthest) / $dbu}]] um of their places (beside their flops, and half-way to the new logic)"
global_connect

# nets whose pins changed lose their wires; the list is kept for the route
set touched [dict create]
foreach name $rerouted {
  dict set touched $name 1
}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set touched [lsort [dict keys $touched]]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open [stage_path eco_nets.txt] w]
puts $channel [join $touched \n]
close $channel
puts "eco: wires of [llength $touched] nets removed"

# guides for every net, the new ones included
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
global_route -congestion_report_file [stage_path reports/eco_congestion.rpt]
estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins eco_*/Y] -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/eco_place_new_setup.txt]
report_checks -path_delay min -through [get_pins eco_*/Y] -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/eco_place_new_hold.txt]
report_check_types -max_slew -max_capacitance -violators > [stage_path reports/eco_place_electrical.txt]
report_check_types -max_slew -max_capacitance -digits 1 > [stage_path reports/eco_place_electrical_worst.txt]
set channel [open [stage_path reports/eco_place_electrical.txt]]
puts "eco: [regexp -all {VIOLATED} [read $channel]] slew or capacitance misses on global-route parasitics"
close $channel
report_stage eco
write_db [stage_path eco_groute.odb]
