proc scan_signal_terms {inst direction} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$direction eq "input" && [$iterm isInputSignal] || $direction eq "output" && [$iterm isOutputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

# buffers and inverters: one input, one output, no state
proc scan_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $name] || [[$inst getMaster] isBlock]} {
    return 0
  }
  return [expr {[llength [scan_signal_terms $inst input]] == 1 && [llength [scan_signal_terms $inst output]] == 1}]
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# input port that a pin traces back to through repeaters and clock gates, or empty
proc scan_root_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_repeater $inst]} {
      set net [[lindex [scan_signal_terms $inst input] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_plain_name {name} {
  return [string map {\\ ""} $name]
}

# synchronizer flops by group: the instance path of the wrapper, and its flops in stage order.
# Stages are found from the netlist: a later stage has an earlier one in its short fan-in cone.
proc scan_synchronizers {pattern} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [regexp -- $pattern [scan_plain_name [$inst getName]] -> prefix]} {
      dict lappend groups $prefix $inst
    }
  }
  set ordered {}
  dict for {prefix flops} $groups {
    set previous {}
    foreach flop $flops {
      dict set previous $flop [scan_fanin_flop $flop $flops]
    }
    set stages {}
    foreach flop $flops {
      if {[dict get $previous $flop] eq ""} {
        lappend stages $flop
      }
    }
    set first_count [llength $stages]
    set index 0
    while {$index < [llength $stages]} {
      foreach flop $flops {
        if {[dict get $previous $flop] eq [lindex $stages $index]} {
          lappend stages $flop
        }
      }
      incr index
    }
    if {[llength $stages] != [llength $flops]} {
      error "scan: synchronizer $prefix has flops outside its stage order"
    }
    dict set ordered $prefix [list $first_count $stages $previous]
  }
  return $ordered
}

# the flop of a group that drives D through at most four cells, or empty
proc scan_fanin_flop {flop group} {
  set frontier [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 5} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      set driver [scan_net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {$inst in $group} {
        return $inst
      }
      if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [scan_signal_terms $inst input] {
        lappend next [$iterm getNet]
      }
    }
    set frontier $next
  }
  return ""
}

proc scan_supply_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Every DFFHQN flop on one of the clock ports becomes the SDFH flop of the same drive and flavour,
# keeping its name and place. SE goes to the enable port and SI to the flop's own QN until the
# chains are stitched, so that no temporary net pulls cells together in global placement.
# The first stage of each synchronizer stays plain, and so do flops on other clocks (tck) and
# DFFASRHQN flops, which have no scan twin.
proc scan_replace_flops {enable_port clocks {synchronizers {^(.*sync)\.stage\[}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]

  set first_stages {}
  dict for {prefix group} [scan_synchronizers $synchronizers] {
    lassign $group first_count stages
    lappend first_stages {*}[lrange $stages 0 [expr {$first_count - 1}]]
  }

  set replaced 0
  set plain 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive library]} {
      continue
    }
    if {$inst in $first_stages || [scan_root_port [$inst findITerm CLK]] ni $clocks} {
      incr plain
      continue
    }
    set scan_master [$db findMaster SDFH${drive}_$library]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFH${drive}_$library for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status

    set output [[$scan findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block ${name}_qn]
      [$scan findITerm QN] connect $output
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect $output
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops, $plain left plain"
  return $replaced
}

# chains of one clock: flops split into strips of equal count across the edge that holds the
# scan ports, each strip walked in columns up and down an even number of times, so that both
# ends of a chain lie at that edge
proc scan_order {flops count edge} {
  set along [expr {$edge in {south north} ? 0 : 1}]
  set across [expr {1 - $along}]
  set points {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index [expr {1 + $along}] $points]
  set from_far [expr {$edge in {north east}}]

  set chains {}
  set total [llength $points]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $points [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    if {![llength $strip]} {
      lappend chains {}
      continue
    }
    set low [lindex $strip 0 [expr {1 + $along}]]
    set high [lindex $strip end [expr {1 + $along}]]
    set across_values [lsort -integer [lmap point $strip {lindex $point [expr {1 + $across}]}]]
    set depth [expr {[lindex $across_values end] - [lindex $across_values 0] + 1}]
    set width [expr {$high - $low + 1}]

    # column width for about the shortest hop at this flop density
    set pitch [expr {sqrt(3.0 * $width * $depth / [llength $strip])}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
    set column_width [expr {double($width) / $columns}]
    set keyed {}
    foreach point $strip {
      set column [expr {min($columns - 1, int(([lindex $point [expr {1 + $along}]] - $low) / $column_width))}]
      set position [lindex $point [expr {1 + $across}]]
      if {($column % 2 == 1) != $from_far} {
        set position [expr {-$position}]
      }
      lappend keyed [list [lindex $point 0] $column $position]
    }
    lappend chains [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
  }
  return $chains
}

# later stages of a synchronizer follow each other in stage order, so that a middle stage feeds
# only the next stage
proc scan_keep_synchronizers {chain synchronizers} {
  set followers {}
  dict for {prefix group} $synchronizers {
    lassign $group first_count stages previous
    foreach flop [lrange $stages $first_count end] {
      set before [dict get $previous $flop]
      if {[dict exists $previous $before] && [dict get $previous $before] ne ""} {
        dict set followers $before $flop
      }
    }
  }
  if {![dict size $followers]} {
    return $chain
  }
  set moved [dict values $followers]
  set result {}
  foreach flop $chain {
    if {$flop in $moved} {
      continue
    }
    lappend result $flop
    while {[dict exists $followers $flop]} {
      set flop [dict get $followers $flop]
      lappend result $flop
    }
  }
  return $result
}

proc scan_port_position {bterm along} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [expr {$along == 0 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  }
  return 0
}

# a buffer between a port and the chain, placed inside the core next to the port's pin
proc scan_port_buffer {name master supplies input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  dict for {pin net} $supplies {
    [$buffer findITerm $pin] connect $net
  }
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + [$core dx] / 2}]
  set y [expr {[$core yMin] + [$core dy] / 2}]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# cells left with no load once a port is taken off its net, and their nets
proc scan_remove_dead {net} {
  set block [ord::get_db_block]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      set used 0
      foreach iterm [scan_signal_terms $inst output] {
        set other [$iterm getNet]
        if {$other ne "NULL" && $other ne $net && ([llength [$other getBTerms]] || [llength [$other getITerms]] > 1)} {
          set used 1
        }
      }
      if {$used || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [scan_signal_terms $inst input] {
        if {[$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Chains by clock: a dict from clock port to the chain indices on it, e.g. {core_clk {0 1 2 3}}.
# Chain i runs from scan_in[i] through its flops to scan_out[i]. SDFH has only QN, so every
# stage inverts. The RTL ties the scan outputs low, so each one is taken off that net and
# driven from its chain's last flop.
proc scan_stitch_chains {chains edge {synchronizers {^(.*sync)\.stage\[}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set along [expr {$edge in {south north} ? 0 : 1}]

  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [scan_root_port [$inst findITerm CLK]]
      if {![dict exists $chains $clock]} {
        error "scan: [$inst getName] is a scan flop on clock '$clock', which has no chain"
      }
      dict lappend domains $clock $inst
    }
  }
  set groups [scan_synchronizers $synchronizers]

  set stitched {}
  dict for {clock indices} $chains {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flops on $clock"
    }
    # strips from one end of the edge to the other, in the order of the ports along it
    set by_position {}
    foreach index $indices {
      lappend by_position [list $index [scan_port_position [$block findBTerm "scan_in\[$index\]"] $along]]
    }
    set indices [lmap item [lsort -integer -index 1 $by_position] {lindex $item 0}]
    foreach index $indices flops [scan_order [dict get $domains $clock] [llength $indices] $edge] {
      dict set stitched $index [list $clock [scan_keep_synchronizers $flops $groups]]
    }
  }

  dict for {index chain} $stitched {
    lassign $chain clock flops
    set first [lindex $flops 0]
    set last [lindex $flops end]
    regexp {_(ASAP7_75t_\w+)$} [[$first getMaster] getName] -> library
    set buffer_master [$db findMaster BUFx2_$library]
    set supplies [scan_supply_nets $first]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan: no port for chain $index"
    }

    # scan input buffer to the first flop; new names carry no brackets, which the netlist and
    # parasitics writers would take for bus bits
    set in_net [odb::dbNet_create $block scan_in_chain_$index]
    scan_port_buffer scan_in_buffer_$index $buffer_master $supplies [$in_port getNet] $in_net $in_port
    set previous $in_net
    foreach flop $flops {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # Scan output off its tie, onto a buffer from the last flop. A tie net that keeps the port's
    # name and still drives another port is renamed, or the netlist would read it as the port.
    set old [$out_port getNet]
    $out_port disconnect
    if {$old ne "NULL"} {
      if {[$old getName] eq [$out_port getName]} {
        $old rename scan_out_constant_$index
      }
      scan_remove_dead $old
    }
    set out_net [odb::dbNet_create $block scan_out_chain_$index]
    $out_port connect $out_net
    scan_port_buffer scan_out_buffer_$index $buffer_master $supplies $previous $out_net $out_port
    puts [format "scan: chain %d on %s, %d flops, %s to %s" $index $clock [llength $flops] \
      [scan_plain_name [$first getName]] [scan_plain_name [$last getName]]]
  }
}

# loads of a net through repeaters, each with the number of inverters passed
proc scan_loads {net {inversions 0} {depth 0}} {
  set loads {}
  if {$depth > 20} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_repeater $inst]} {
      set output [[lindex [scan_signal_terms $inst output] 0] getNet]
      if {$output ne "NULL"} {
        set inverting [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
        lappend loads {*}[scan_loads $output [expr {$inversions + $inverting}] [expr {$depth + 1}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> inner]} {
      lappend loads [list block $inst $inversions $inner]
    }
  }
  return $loads
}

# Chains as the netlist has them, traced from each scan_in port to a scan_out port, one line a
# chain: index, clock, flops, inversions on the way, first and last flop, output port, and the
# partition chains passed (instance:chain). Fails
# on a chain that breaks, forks or ends on another port, and on a clock gate or scan flop whose
# test enable is not on the enable port.
proc scan_report {file enable_port} {
  set block [ord::get_db_block]
  set lines {}
  set failures {}
  set on_chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set through {}
    set inversions 0
    set end ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        break
      }
      lassign [lindex $loads 0] kind target passed inner
      incr inversions $passed
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {$kind eq "block"} {
        lappend through [scan_plain_name [$target getName]]:$inner
        set net [[$target findITerm "scan_out\[$inner\]"] getNet]
        continue
      }
      if {[dict exists $on_chains $target]} {
        lappend failures "chain $index loops at [$target getName]"
        break
      }
      dict set on_chains $target 1
      incr inversions
      lappend flops $target
      set net [[$target findITerm QN] getNet]
    }
    set clock -
    if {[llength $flops]} {
      set clock [scan_root_port [[lindex $flops 0] findITerm CLK]]
      foreach flop $flops {
        if {[scan_root_port [$flop findITerm CLK]] ne $clock} {
          lappend failures "chain $index mixes clocks at [$flop getName]"
        }
      }
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend failures "chain $index from [$bterm getName] does not end at scan_out\[$index\] (after [llength $flops] flops)"
    }
    set first -
    set last -
    if {[llength $flops]} {
      set first [scan_plain_name [[lindex $flops 0] getName]]
      set last [scan_plain_name [[lindex $flops end] getName]]
    }
    if {![llength $through]} {
      set through -
    }
    lappend lines [list $index [format "chain %-3d clock %-9s flops %5d inversions %5d first %s last %s out %s through %s" \
      $index $clock [llength $flops] $inversions $first $last [expr {$end eq "" ? "-" : $end}] [join $through ,]]]
  }

  # test enables, and scan flops off every chain
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDFH* $master]} {
      if {[scan_root_port [$inst findITerm SE]] ne $enable_port} {
        lappend failures "[$inst getName] has SE off $enable_port"
      }
      if {[string match ICG* $master]} {
        incr gates
      } elseif {![dict exists $on_chains $inst]} {
        lappend failures "[$inst getName] is on no chain"
      }
    }
  }

  set channel [open $file w]
  foreach line [lsort -integer -index 0 $lines] {
    puts $channel [lindex $line 1]
  }
  close $channel
  puts "scan: [llength $lines] chains, [dict size $on_chains] flops, $gates clock gates on $enable_port"
  if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
      puts "scan: $failure"
    }
    error "scan: [llength $failures] faults in the chains"
  }
}
