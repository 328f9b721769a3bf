source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

open_block place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder would give the SRAM clock pins a macro tree of their own, clocked well before
# the flops around them. They are taken off the clock before the tree and hung on the register
# tree after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $sram_clock_pin_names {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# register tree from the pin in the middle of the south edge, in the first flavour's buffers
set tag [kit_flavour_tag [lindex $flavours 0]]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [lmap size $clock_buffer_sizes {format BUFx%s_ASAP7_75t_%s $size $tag}] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The port budgets count from the mean clock arrival of all registers. Every port register hangs
# on the ungated register tree, while more than half of the registers sit behind the clock gates.
# The tree builder balances the register tree against its own estimate of the gates' trees and
# may start it with delay buffers (delaybuf_*, between core_clk and core_clk_regs), which set the
# port registers after the mean: each processor input then needs that much more hold delay, on
# branches it shares with its setup path. Each such delay buffer is taken out where that brings
# the port registers' mean arrival nearer the mean of all registers (summed over the corners), and
# put back otherwise; the arrival report gives the offsets before and after.
set port_register_set [port_registers {core_clk scan_en test_mode}]
proc offset_sum {offsets} {
  set sum 0.0
  dict for {corner offset} $offsets {
    set sum [expr {$sum + abs($offset)}]
  }
  return $sum
}
proc format_offsets {offsets} {
  return [join [lmap {corner offset} $offsets {format "%s %+.1f ps" $corner $offset}] ", "]
}
# the buffer's loads onto its input net; the buffer and its output net are removed
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      $iterm connect $input
    }
  }
  set saved [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$output getName] [$input getName] $loads]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $saved
}
proc restore_buffer {saved} {
  lassign $saved name master location output_name input_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set input [$block findNet $input_name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    lassign $load load_inst load_pin
    set iterm [[$block findInst $load_inst] findITerm $load_pin]
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
set root_delay_buffers {}
set root_net [$block findNet core_clk_regs]
if {$root_net ne "NULL"} {
  set root_driver ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_driver [$iterm getInst]
    }
  }
  while {$root_driver ne ""} {
    set above ""
    foreach iterm [[[$root_driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set above [$iterm getInst]
      }
    }
    if {$above ne ""} {
      lappend root_delay_buffers $above
    }
    set root_driver $above
  }
}
set offsets [port_register_offset core_clk $port_register_set]
set root_notes [list "port registers less all registers after the tree builder: [format_offsets $offsets]"]
foreach inst $root_delay_buffers {
  set name [$inst getName]
  set saved [bypass_buffer $inst]
  estimate_parasitics -placement
  set trial [port_register_offset core_clk $port_register_set]
  if {[offset_sum $trial] < [offset_sum $offsets]} {
    lappend root_notes "register tree root delay buffer $name taken out: [format_offsets $trial]"
    set offsets $trial
  } else {
    restore_buffer $saved
    estimate_parasitics -placement
    lappend root_notes "register tree root delay buffer $name kept: without it [format_offsets $trial]"
  }
}
foreach note $root_notes {
  puts "clock: $note"
}

# each SRAM clock pin on the leaf net of the ungated register tree whose buffer lies nearest to it
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# through buffers only, up to the clock port
proc reaches_port {net port} {
  for {set depth 0} {$depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
# The tree builder builds each gated tree as an H-tree and hangs each register on one of its leaf
# buffers, not always the nearest: one leaf of a g_batch entry's tree took registers 46 x 25 um
# apart while the tree's other leaf buffers stood nearer to some of them, and its routed wire
# reached 505 ps of clock slew at TT (run record 039). Each register on such a tree's leaves is
# hung on the leaf buffer of the same tree nearest to its clock pin; the tree's depth, and so its
# delay to every register, stays as built.
proc register_clock_pin {iterm} {
  expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]}
}
proc farthest_register {net} {
  lassign [pin_center [net_driver $net]] driver_x driver_y
  set far 0
  foreach iterm [$net getITerms] {
    if {[register_clock_pin $iterm]} {
      lassign [pin_center $iterm] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  return $far
}
set gated_trees {}
foreach net [$block getNets] {
  if {[regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> tree] && [net_driver $net] ne ""} {
    dict lappend gated_trees $tree $net
  }
}
set rehung 0
set far_before 0
set far_after 0
set most_registers 0
dict for {tree nets} $gated_trees {
  set drivers {}
  foreach net $nets {
    set far_before [expr {max($far_before, [farthest_register $net])}]
    lappend drivers [list $net {*}[pin_center [net_driver $net]]]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![register_clock_pin $iterm]} {
        continue
      }
      lassign [pin_center $iterm] x y
      set best ""
      foreach driver $drivers {
        lassign $driver leaf leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr rehung
      }
    }
  }
  foreach net $nets {
    set far_after [expr {max($far_after, [farthest_register $net])}]
    set count 0
    foreach iterm [$net getITerms] {
      incr count [register_clock_pin $iterm]
    }
    set most_registers [expr {max($most_registers, $count)}]
  }
}
lappend root_notes [format "registers of %d gated trees (%d leaves) hung on their nearest leaf buffer: %d moved; farthest register from its leaf buffer %.1f um before, %.1f um after; at most %d registers a leaf" \
  [dict size $gated_trees] [llength [concat {*}[dict values $gated_trees]]] $rehung [expr {$far_before / double($dbu)}] [expr {$far_after / double($dbu)}] $most_registers]
puts "clock: [lindex $root_notes end]"

# The tree builder leaves a gated tree's leaf buffers on its branch points, which lie up to 21 um
# from the centre of the registers they drive (the dispatch unit's g_local and g_batch trees).
# Such a leaf wire, routed from M4 with a via stack down to each clock pin, gives the registers
# more than the sign-off limit of 60 ps of clock slew at TT (97.0 ps on a leaf buffer 23 um from
# its registers' centre, in run record 038's layout). Each leaf buffer more than
# leaf_offset_limit from the centre of its register clock pins is moved there, with the dummy
# loads that the tree builder hung beside it, and legalised with the rest below.
set leaf_offset_limit 5.0
set leaf_moves 0
set leaf_offset_largest 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set dummies {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[$inst getMaster] getName]]} {
      lassign [pin_center $iterm] pin_x pin_y
      set sum_x [expr {$sum_x + $pin_x}]
      set sum_y [expr {$sum_y + $pin_y}]
      incr sinks
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [pin_center $driver] driver_x driver_y
  set shift_x [expr {int($sum_x / $sinks - $driver_x)}]
  set shift_y [expr {int($sum_y / $sinks - $driver_y)}]
  set offset [expr {(abs($shift_x) + abs($shift_y)) / double($dbu)}]
  if {$offset <= $leaf_offset_limit} {
    continue
  }
  foreach inst [list [$driver getInst] {*}$dummies] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
    $inst setPlacementStatus PLACED
  }
  incr leaf_moves
  set leaf_offset_largest [expr {max($leaf_offset_largest, $offset)}]
}
lappend root_notes [format "leaf buffers moved to the centre of their register clock pins: %d (largest offset %.1f um, limit %.1f um)" \
  $leaf_moves $leaf_offset_largest $leaf_offset_limit]
puts "clock: [lindex $root_notes end]"

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [reaches_port $net core_clk]} {
    lappend leaves [list $net {*}[pin_center $driver]]
  }
}
# Each SRAM's two clock pins get a buffer of their own beside them. Hung on the leaf itself, the
# wire to the SRAM's edge took the leaf's flops over the typical-corner clock slew limit (74.6 ps
# on a BUFx12 leaf, signoff run of commit b826d2f). The buffer is the largest of the tree and is
# fed one level above the nearest leaf buffer, so that the SRAM is clocked a little before the
# flops around it: its read data then starts early, and its inputs, which have slack to spare,
# are captured early. With the slow SRAM view (clock to read data 345 ps at SS) and a BUFx4 fed
# beside the leaf, the SRAM was clocked 105 ps after the flops that read it (rclk 453 ps, 162 ps
# slew) and read paths missed setup by 96.8 ps at SS on the build of run record 024, while paths
# from flops into the SRAM kept 203 ps or more and read paths at FF hold 151 ps.
set sram_buffer_master [$db findMaster BUFx[lindex $clock_buffer_sizes end]_ASAP7_75t_$tag]
set hung {}
set sram_pins_by_inst {}
foreach iterm $sram_clock_pins {
  dict lappend sram_pins_by_inst [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $sram_pins_by_inst {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $iterms]}]
    set y [expr {$y + $pin_y / [llength $iterms]}]
  }
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed [[[[net_driver $best] getInst] findITerm A] getNet]
  set parent [net_driver $feed]
  if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
    set feed [[[$parent getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  $buffer setLocation [expr {int($x) - [$sram_buffer_master getWidth] / 2}] [expr {int($y) - [$sram_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend hung [format "%s clock pins on sram_clock_buffer_%d, fed from %s, one level above %s" $name $index [$feed getName] [$best getName]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_flow

# The SRAM's view asks 50 ps of hold at every corner from a typical-only model, so its inputs
# are repaired with a wider margin than other endpoints.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macros"] -filter "name =~ *clk"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew > [stage_path reports/cts_skew.txt]
report_clock_arrival core_clk [stage_path reports/cts_arrival.txt] {core_clk scan_en test_mode} $sram_clocks [concat $root_notes $hung]
report_paths_by_unit [stage_path reports/cts_paths.txt]
report_stage cts
save_block cts
