fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl
source flow/lib/electrical_eco.tcl

# Slew and capacitance misses left on the routed final database that a flavour swap cannot
# mend (the final ECO's swaps): a net whose far loads sit behind a long resistive wire. In run
# record 034 the select of class 2's head mux (net4271, a BUFx10 SLVT to 108 AO21 and NOR2
# pins over 9 x 14 um) kept 117 ps of slew at the driver but reached its far pins with up to
# 345 ps at FF and 164 ps of wire delay; signoff failed its electrical check on 29 pins. Such a
# net gets a buffer for each group of nearby loads at the group's centre, as the hold ECO splits
# long nets. Only the new buffers move; every other cell stays where it is, and the block is
# routed again from its global route, as after the hold ECO.
#
# Step mend (all corners loaded, as the final stages time the block): find the nets, insert and
# place the buffers, take the touched nets' wires off and route globally. Step route: route the
# block in detail, fill, extract and save. Step check (one corner a session, as signoff times the
# block): fail on any slew or capacitance miss.
set step $::env(SLEW_ECO_STEP)
set split_group_size 16
set split_buffer BUFx6f_ASAP7_75t_SL

if {$step eq "check"} {
  set role $::env(SLEW_ECO_CORNER)
  # parasitics ahead of the constraints, as signoff reads them
  set_thread_count $::env(THREADS)
  read_kit_liberty $flavours $macros [list $role]
  read_db [stage_path final.odb]
  read_spef [stage_path final.spef]
  set ::clock_tree_built 1
  read_sdc $sdc_main
  kit_wire_rc
  set_propagated_clock [all_clocks]
  lassign [electrical_violations] pins unresolved
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > [stage_path reports/slew_eco_$role.txt]
  # sign-off's clock-pin slew limit holds at typical, at the clock pins of registers, latches and
  # clock gates
  set clock_over 0
  if {$role eq "typical"} {
    set clock_pins [all_registers -clock_pins]
    set report [open [stage_path reports/slew_eco_clock_$role.txt] w]
    set worst 0.0
    foreach pin $clock_pins {
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $clock_slew_limit} {
        puts $report [format "%s %.1f" [get_full_name $pin] $slew]
        incr clock_over
      }
    }
    close $report
    puts [format "slew eco check: clock pin slew at %s at most %.1f ps (limit %.1f ps), %d of %d pins over, listed in reports/slew_eco_clock_%s.txt" \
      $role $worst $clock_slew_limit $clock_over [llength $clock_pins] $role]
  }
  if {[llength $pins] || $unresolved || $clock_over} {
    puts "slew eco check: [llength $pins] pins over a slew or capacitance limit at $role ($unresolved names not found), listed in reports/slew_eco_$role.txt; $clock_over clock pins over the clock slew limit"
    exit 1
  }
  puts "slew eco check: no slew or capacitance miss at $role"
  exit 0
}

if {$step eq "route"} {
  # Step route: every signal net loses its wires and is routed again within its guides, as in
  # the hold ECO's route: with the untouched wires kept, the router takes every net's guides,
  # and reported 327 violations within the first third of its first iteration (first attempt on
  # run record 034), where a route from guides alone converges. The router can stop on a pin
  # without an access point (DRT-1231): the pin's net is listed in slew_eco_no_access.txt and the
  # step ends with status 3, and make runs it again up to five times; a net that stops the route
  # twice is an error.
  open_block slew_eco_groute {slow typical fast}
  set block [ord::get_db_block]
  set listed [stage_path slew_eco_no_access.txt]
  set no_access {}
  if {[file exists $listed]} {
    set channel [open $listed]
    set no_access [split [string trim [read $channel]] "\n"]
    close $channel
  }
  foreach name $no_access {
    if {[$block findNet $name] eq "NULL"} {
      error "slew eco route: no net $name"
    }
    puts "slew eco route: net $name stopped an earlier attempt"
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
  puts "slew eco route: wires of $cleared signal nets removed, routed again within their guides"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_thread_count $::env(ROUTE_THREADS)
  if {[catch {detailed_route -output_drc [stage_path reports/slew_eco_drc.rpt] \
      -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1} message]} {
    # the pin is named only in the log
    set log [open $::env(BLOCK_BUILD)/logs/slew_eco_route.log]
    set text [read $log]
    close $log
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $found]} {
      error "slew eco route: detailed route stopped: $message"
    }
    set pin_name [lindex $found end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "slew eco route: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {[lsearch -exact $no_access [$net getName]] >= 0} {
      error "slew eco route: $pin_name has no access point with its net [$net getName] routed again"
    }
    set channel [open $listed a]
    puts $channel [$net getName]
    close $channel
    puts "slew eco route: no access point at $pin_name, net [$net getName] listed for the next attempt"
    exit 3
  }
  set_thread_count $::env(THREADS)
  # the router writes each violation left as a "violation type" entry
  set channel [open [stage_path reports/slew_eco_drc.rpt]]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "slew eco: reports/slew_eco_drc.rpt is not empty, yet no violation could be read from it"
  }
  if {$violations} {
    error "slew eco: $violations routing violations left, listed in reports/slew_eco_drc.rpt"
  }
  check_antennas -report_file [stage_path reports/slew_eco_antennas.txt]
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
  puts "slew eco route: routed to 0 violations, [llength $no_access] nets routed again for access"
  exit 0
}

open_block final {slow typical fast}
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

lassign [electrical_violations] pins unresolved
if {$unresolved} {
  error "slew eco: $unresolved violating pin names not found"
}
set nets {}
foreach pin $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    error "slew eco: no net at [get_full_name $pin]"
  }
  dict incr nets [$net getName]
}
puts "slew eco: [llength $pins] pin misses on [dict size $nets] nets"
file delete -force [stage_path slew_eco_nets.txt] [stage_path slew_eco_groute.odb] [stage_path slew_eco_no_access.txt]
if {![dict size $nets]} {
  exit
}

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set touched {}
set split_index 0
dict for {name count} $nets {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [net_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "slew eco: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend loads [list $iterm $x $y]
  }
  # A clock net is not split here: a buffer on one branch would move its registers' clock. Its
  # misses stay for the check step, which fails on them.
  if {[$net getSigType] eq "CLOCK"} {
    puts "slew eco: clock net $name, $count pins over a limit: not split"
    continue
  }
  # A net of few loads with a long wire to its far loads (run record 039: a BUFx3 to an SRAM pin
  # beside it and a buffer 66 um away, 705 ps at SS): the loads farther from the driver than half
  # the farthest get one buffer, halfway between the driver and their centre.
  if {[llength $loads] <= $split_group_size} {
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        if {$found} {
          set driver_xy [list $driver_x $driver_y]
        }
      }
    }
    if {$driver_xy eq ""} {
      error "slew eco: net $name has no placed driver"
    }
    lassign $driver_xy driver_x driver_y
    set farthest 0
    foreach load $loads {
      lassign $load iterm x y
      set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set members {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $farthest / 2} {
        lappend members $load
      }
    }
    set load_pins [lmap load $members {
      set iterm [lindex $load 0]
      get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }]
    set x [expr {($driver_x + [tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]) / 2}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]) / 2}]
    insert_buffer -buffer_cell $split_buffer -net [get_nets $name] -load_pins $load_pins \
      -buffer_name slew_eco_split_$split_index -net_name slew_eco_split_net_$split_index
    set buffer ""
    foreach iterm [[[lindex $members 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [$buffer getMaster] ne [[ord::get_db] findMaster $split_buffer]} {
      error "slew eco: no buffer inserted for the far loads of $name"
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
    dict set touched $name 1
    puts "slew eco: net $name, $count pins over a limit: [llength $members] of [llength $loads] loads on [$buffer getName], halfway from the driver"
    incr split_index
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $split_group_size - 1) / $split_group_size}]
  puts "slew eco: net $name, $count pins over a limit: [llength $loads] loads in $groups groups"
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set members [lrange $loads $first $last]
    set load_pins [lmap load $members {
      set iterm [lindex $load 0]
      get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
    insert_buffer -buffer_cell $split_buffer -net [get_nets $name] -load_pins $load_pins \
      -buffer_name slew_eco_split_$split_index -net_name slew_eco_split_net_$split_index
    # the tool may number the names it is given: find the group's new driver
    set buffer ""
    foreach iterm [[[lindex $members 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [$buffer getMaster] ne [[ord::get_db] findMaster $split_buffer]} {
      error "slew eco: no buffer inserted for group $group of $name"
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
    puts "slew eco: [llength $members] loads of $name on [$buffer getName]"
    incr split_index
  }
  dict set touched $name 1
}

if {!$split_index} {
  puts "slew eco: no net split"
  exit
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the touched nets lose their wires here; the route step takes every wire off
set channel [open [stage_path slew_eco_nets.txt] w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
}
close $channel
global_connect
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
# a full global route gives guides to every net, the new ones included
global_route
# The detailed route runs in sessions of its own (step route) from the database saved here with
# its guides, so that a route stopped by a pin without an access point (DRT-1231, on a scan
# flop's SE pin in the first attempt on run record 034) can start again from this point.
write_db [stage_path slew_eco_groute.odb]
file delete -force [stage_path slew_eco_no_access.txt]
puts "slew eco: $split_index buffers on [dict size $nets] nets placed and routed globally, [dict size $touched] nets without wires, saved for the detailed route"
exit
