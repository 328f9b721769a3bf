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
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

set hold_eco_target 6
set hold_eco_buffer BUFx2_ASAP7_75t_R

# Setup misses that a flavour swap cannot mend: a net of many loads whose routed wire reaches its
# far loads late. The egress buffer's enable (from egr_ready) drove 65 loads spread over 36 um from
# a BUFx24 at one end of them; routed, it reached the far loads with 77.6 ps of wire delay and
# 233 ps of slew at SS, and egr_ready missed setup by 13.2 ps at 14 output flops (run record 033,
# timed at one corner as signoff times it). Such a net gets a buffer for each group of nearby
# loads, at the group's centre, so that its long wire carries a few loads only. The nets are read
# from the paths under the target before any change.
set split_setup_target 10
set split_fanout_min 32
set split_wire_min 20
set split_group_size 16
set split_buffer BUFx6f_ASAP7_75t_SL

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set split_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $split_setup_target -group_path_count 200 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      lassign $previous driver driven_at
      # arrivals of path points are in the constraints' unit (ps)
      set wire [expr {$arrival - $driven_at}]
      set net [[sta::sta_to_db_pin $driver] getNet]
      if {$wire >= $split_wire_min && [llength [net_loads $net]] >= $split_fanout_min} {
        dict set split_nets [$net getName] [format "%s, %.1f ps of wire to %s" \
          [get_full_name $driver] $wire [get_full_name $pin]]
      }
    }
    set previous ""
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      set previous [list $pin $arrival]
    }
  }
}
puts "hold eco: [dict size $split_nets] nets of many loads with a long wire on setup paths under $split_setup_target ps"

set ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_eco_target -group_path_count 50 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[get_property $pin direction] eq "input" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
    lappend ends [get_full_name $pin]
  }
}
puts "hold eco: [llength $ends] flop data pins under $hold_eco_target ps of hold"
file delete -force [stage_path hold_eco_groute.odb] [stage_path hold_eco_no_access.txt]
if {![llength $ends] && ![dict size $split_nets]} {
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

# each long net's loads in groups along the longer side of their box, a buffer at each group's centre
set split_index 0
dict for {name reason} $split_nets {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [net_loads $net] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "hold eco: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $split_group_size - 1) / $split_group_size}]
  puts "hold eco: net $name ($reason): [llength $loads] loads in $groups groups"
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $loads] / $groups}]
    set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
    set members [lrange $loads $first $last]
    set pins [lmap load $members {
      set iterm [lindex $load 0]
      get_pins [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
    insert_buffer -buffer_cell $split_buffer -net [get_nets $name] -load_pins $pins \
      -buffer_name hold_eco_split_$split_index -net_name hold_eco_split_net_$split_index
    # the tool may number the names it is given: find the group's new driver
    set buffer ""
    foreach iterm [[[lindex $members 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [$buffer getMaster] ne [[ord::get_db] findMaster $split_buffer]} {
      error "hold eco: no buffer inserted for group $group of $name"
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
    puts "hold eco: [llength $members] loads of $name on [$buffer getName]"
    incr split_index
  }
  dict set touched $name 1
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
puts "hold eco: [llength $ends] hold buffers and $split_index buffers on long nets placed and routed globally, saved for the detailed route"
