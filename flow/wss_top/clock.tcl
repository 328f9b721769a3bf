source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

open_block place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tag [kit_flavour_tag [lindex $flavours 0]]
set trunk_master [$db findMaster BUFx[lindex $clock_buffer_sizes end]_ASAP7_75t_$tag]
set delay_master [$db findMaster BUFx4_ASAP7_75t_$tag]
set supply_pins {}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# a buffer centred on a point, left for detailed placement to legalize
proc clock_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  set core [$::block getCoreArea]
  set left [expr {min(max([um $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max([um $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus PLACED
  lappend ::trunk_buffers $name
  return $output
}

# straight run from one point to another with a repeater every trunk_step um, ending in a buffer
# at the far point
proc clock_run {name from to input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set x [expr {$x0 + ($x1 - $x0) * $piece / double($pieces)}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / double($pieces)}]
    set suffix [expr {$piece == $pieces ? "" : "_$piece"}]
    set net [clock_buffer $name$suffix $::trunk_master $x $y $net]
  }
  return $net
}

# The core clock arrives on the west edge at the spine's centre line. A trunk runs along that line
# to the middle of the four partition columns and splits there in a balanced binary tree, so that
# each column point is the same wire and buffer count from the pin. Each column point feeds a
# buffer beside the clock pin of the partition above and below it, and, through a chain of delay
# buffers, the root of the register tree of its share of the spine. The partitions' port flops sit
# 193.5 ps behind their clock pin at SS (run record 016), where the spine's registers come out
# with no delay buffer in the chain (register_delay_buffers).
set trunk_step 160.0
set trunk_buffers {}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
foreach bpin [$clock_port getBPins] {
  set box [$bpin getBBox]
  set spine_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set columns [lsort -real -unique [lmap iterm $partition_pins {lindex [pin_center $iterm] 0}]]

proc split_tree {name input from columns} {
  set x [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
  set net [clock_run $name $from [list $x $::spine_y] $input]
  if {[llength $columns] == 1} {
    dict set ::column_nets $x $net
    return
  }
  set half [expr {[llength $columns] / 2}]
  split_tree ${name}_w $net [list $x $::spine_y] [lrange $columns 0 [expr {$half - 1}]]
  split_tree ${name}_e $net [list $x $::spine_y] [lrange $columns $half end]
}
set column_nets {}
set root [clock_buffer core_clk_root $trunk_master 2.0 $spine_y $clock_net]
split_tree core_clk_trunk $root [list 2.0 $spine_y] $columns

# partition clock pins, each behind a buffer of its own
set partition_report {}
foreach iterm $partition_pins {
  lassign [pin_center $iterm] x y
  set name [[$iterm getInst] getName]
  set side [expr {$y > $spine_y ? -1.0 : 1.0}]
  set net [clock_buffer ${name}_clock $trunk_master $x [expr {$y + $side * 1.5}] [dict get $column_nets $x]]
  $iterm connect $net
  lappend partition_report "$name/core_clk behind ${name}_clock"
}

# register sinks by nearest column, each column's through its delay chain and tap
set column_list [dict keys $column_nets]
set tap_nets {}
foreach x $column_list {
  set net [dict get $column_nets $x]
  set index [lsearch $column_list $x]
  for {set stage 0} {$stage < $register_delay_buffers} {incr stage} {
    set net [clock_buffer core_clk_delay_${index}_$stage $delay_master $x [expr {$spine_y - 2.0}] $net]
  }
  dict set tap_nets $x [clock_buffer core_clk_tap_$index $trunk_master $x [expr {$spine_y + 2.0}] $net]
}
# The trunk's runs are up to 160 um long, so they are routed at twice the spacing. At twice the
# width too, the wide wires left notches at the pins of the port, a repeater and a partition
# clock buffer that the router could not mend (Rect Only on M4 and M5).
create_ndr -name clock_trunk -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name $trunk_buffers {
  if {![string match core_clk_tap_* $name]} {
    [[[$block findInst $name] findITerm Y] getNet] setNonDefaultRule $trunk_rule
  }
}
$clock_net setNonDefaultRule $trunk_rule

foreach iterm $register_pins {
  set x [lindex [pin_center $iterm] 0]
  set best ""
  foreach column $column_list {
    if {$best eq "" || abs($column - $x) < abs($best - $x)} {
      set best $column
    }
  }
  $iterm connect [dict get $tap_nets $best]
}
global_connect

# Nets that the tree builder is given: the register taps, hclk and tck, and every net behind a
# clock gate or inverter on them. Given that list, it leaves the trunk as built.
proc clock_nets_below {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(INV|BUF|CKINV)} $master] && [lsearch $::trunk_buffers [$inst getName]] < 0} {
      set output [[$inst findITerm Y] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend found {*}[clock_nets_below $output]
    }
  }
  return $found
}
set tree_nets {}
foreach net [concat [dict values $tap_nets] [list [[$block findBTerm hclk] getNet] [[$block findBTerm tck] getNet]]] {
  lappend tree_nets {*}[lmap below [clock_nets_below $net] {$below getName}]
}
# the names go to the tree builder as one plain string, since a Tcl list would brace the
# escaped brackets of bus nets
puts "clock: [llength $trunk_buffers] trunk buffers, [llength $column_list] columns, [llength $tree_nets] nets for the tree builder"

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [lmap size $clock_buffer_sizes {format BUFx%s_ASAP7_75t_%s $size $tag}] \
  -sink_clustering_enable -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]

# Leaves whose sinks lie far apart get a second buffer of the same cell on the same parent net,
# which takes the sinks beyond the widest gap between them, so that every sink keeps its depth.
# The tree builder clusters hclk's 57 registers by the buffers' capacitance, and one leaf
# reached five registers 161 um apart: 77.5 ps of clock slew at TT against 60 (signoff run of
# commit 70aae41, run record 018).
proc split_spread_leaves {max_span report} {
  set out [open $report w]
  set split 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
      lappend sinks [list {*}[pin_center $iterm] $iterm]
    }
    if {!$leaf || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $max_span} {
      continue
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -real -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $::block [$inst getMaster] ${name}_split]
    [$twin findITerm A] connect $input
    set twin_net [odb::dbNet_create $::block [$output getName]_split]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    set groups [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
    foreach buffer [list $inst $twin] group $groups {
      if {$buffer eq $twin} {
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $twin_net
        }
      }
      set x [expr {[tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 0}]] / 2.0 + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 0}]] / 2.0}]
      set y [expr {[tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 1}]] / 2.0 + [tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]] / 2.0}]
      set master [$buffer getMaster]
      set core [$::block getCoreArea]
      set left [expr {min(max([um $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set bottom [expr {min(max([um $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $left $bottom
      $buffer setPlacementStatus PLACED
    }
    incr split
    puts $out [format "%s: %d sinks over %.1f x %.1f um, the %d beyond a gap of %.1f um to %s_split" \
      [$output getName] [llength $sinks] $width $height [llength [lindex $groups 1]] $widest $name]
  }
  puts $out "$split leaves split"
  close $out
  return $split
}
set leaves_split [split_spread_leaves $leaf_span_max [stage_path reports/cts_leaves.txt]]
puts "clock: $leaves_split clock leaves split"
detailed_placement
estimate_parasitics -placement

# Registers that the tree clocks well before the mean get delay buffers ahead of their clock pins.
# The tree builder hangs a few sinks far from a tap's centre on a shallow branch: the intake's
# west-edge skid registers were clocked 86 ps before the mean of 518 ps at SS (signoff run of
# commit fb051e7), against a port register limit of 55.6 ps. In each round, every register more
# than register_early_max ps before the mean at the slow corner gets one more buffer, shared by the
# early sinks of its clock net, and the arrivals are measured again.
proc balance_early_registers {clock delay_cell early_max rounds report} {
  set out [open $report w]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means slow]
    set early {}
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set time [dict get $corners slow]
      if {[[sta::sta_to_db_inst [$pin instance]] getMaster] eq "NULL"} {
        continue
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
      }
      if {$time < $mean - $early_max * 1e-12} {
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend early $net [get_full_name $pin]
      }
    }
    puts $out [format "round %d: mean %.1f ps at slow, %d clock nets with early registers" $round [expr {$mean * 1e12}] [dict size $early]]
    if {![dict size $early]} {
      break
    }
    dict for {net load_pins} $early {
      set index $inserted
      incr inserted
      insert_buffer -buffer_cell $delay_cell -net $net -load_pins $load_pins \
        -buffer_name clock_balance_$index -net_name clock_balance_${index}_out
      puts $out [format "  clock_balance_%d on %s ahead of %d pins: %s" $index $net [llength $load_pins] [lrange $load_pins 0 3]]
    }
    detailed_placement
  }
  close $out
  return $inserted
}

# Port budgets count from the mean clock arrival at the registers once the tree exists, so the
# registers are balanced first and the constraints are read again before repair.
set ::clock_tree_built 1
set balance_buffers [balance_early_registers core_clk [$delay_master getName] $register_early_max 4 [stage_path reports/cts_balance.txt]]
puts "clock: $balance_buffers delay buffers ahead of early registers"
read_sdc $sdc_flow
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == core_clk"]
report_clock_arrival core_clk [stage_path reports/cts_tree_arrival.txt] {core_clk scan_en test_mode} $partition_clocks $partition_report

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew > [stage_path reports/cts_skew.txt]
report_clock_arrival core_clk [stage_path reports/cts_arrival.txt] {core_clk scan_en test_mode} $partition_clocks $partition_report
report_paths_by_unit [stage_path reports/cts_paths.txt]
report_stage cts
save_block cts
