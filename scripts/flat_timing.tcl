set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
# flat, or partition and top alone for the baseline of their unconstrained endpoints
set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
if {$level ni {flat partition top}} {
  error "flat timing: unknown level $level"
}
set out $::env(FLAT_OUT)/[expr {$level eq "flat" ? "" : "${level}_"}]${mode}_$corner
set partition wss_cluster
set partition_count 8
set sram fakeregfile_128x64
file mkdir $::env(FLAT_OUT)
set results [open $out.result.new w]

proc result {args} {
  puts $::results [join $args "\t"]
}

proc propagate_clocks {} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

proc count_unconstrained {} {
  with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
  set channel [open $::out.unconstrained.txt w]
  puts $channel $listing
  close $channel
  set unconstrained {}
  foreach line [split $listing \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend unconstrained $pin
    }
  }
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $listing -> count]} {
    if {$count != [llength $unconstrained]} {
      error "flat timing: check_setup counts $count unconstrained endpoints and lists [llength $unconstrained]"
    }
  } elseif {[string trim $listing] ne ""} {
    error "flat timing: unread check_setup report in $::out.unconstrained.txt"
  }
  result unconstrained [llength $unconstrained]
  foreach pin $unconstrained {
    result unconstrained_pin $pin
  }
}

proc finish {} {
  result end
  close $::results
  file rename -force $::out.result.new $::out.result
}

# libraries
# The cell libraries go first, since they set the session's units (ps and fF); the SRAM's own
# view is in ns and pF, and the constraints give times in ps.
source flow/lib/kit.tcl
# the kit's timing groups on output pins, and the XOR arcs of its later RVT fast release
suppress_msg 1212 1111
foreach lib [kit_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_liberty [kit_macro_liberty $sram $corner]
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "flat timing: session units are [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not ps and fF"
}
if {![llength [get_lib_cells -quiet */$sram]]} {
  error "flat timing: no liberty cell $sram in [kit_macro_liberty $sram $corner]"
}

# every level's constraints as after its clock tree
set ::clock_tree_built 1

# partition alone
if {$level eq "partition"} {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  link_design $partition
  read_spef $::env(FLAT_PARTITION_SPEF)
  source constraints/$partition.$mode.sdc
  propagate_clocks
  count_unconstrained
  finish
  exit
}

# top alone, the partitions by their liberty view
if {$level eq "top"} {
  read_liberty $::env(FLAT_PARTITION_VIEW)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design wss_top
  set views [get_cells -filter "ref_name == $partition" *]
  if {[llength $views] != $partition_count} {
    error "flat timing: [llength $views] instances of the $partition view in wss_top, expected $partition_count"
  }
  read_spef $::env(FLAT_TOP_SPEF)
  source constraints/wss_top.$mode.sdc
  propagate_clocks
  count_unconstrained
  finish
  exit
}

# netlists of both levels
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wss_top
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $partition" *] {get_full_name $cell}]]
if {[llength $partitions] != $partition_count} {
  error "flat timing: [llength $partitions] instances of $partition in wss_top, expected $partition_count"
}
set srams [get_cells -hierarchical -filter "ref_name == $sram" *]
result instances $partition [join $partitions ,]
result instances $sram [llength $srams]

# parasitics, the partition's once for each of its instances
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
# Drivers without a load (unused top inputs, the tree builder's dummy loads) have no wire in the
# SPEF, so only loaded ones count as missing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $out.annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "flat timing: no count of drivers without parasitics in report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports $name]
    }
    if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      lappend missing $name
    }
  }
}
result unannotated_drivers $listed [llength $missing] [lrange $missing 0 9]

# constraints of the top, as after its clock tree
source constraints/wss_top.$mode.sdc
propagate_clocks
# The SRAM has a typical view only, so it takes the 10% derate of the partition's own constraints,
# which the top's constraints leave out because the top has no SRAM of its own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set period [get_property [get_clocks core_clk] period]
result period_ps $period

# slack of each side that the corner signs off: setup at the slow corner, hold at every corner
set sides [dict get {SS {max min} TT {min} FF {min}} $corner]
foreach side $sides {
  set word [dict get {max setup min hold} $side]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "flat timing: no $word path"
  }
  set end [lindex $ends 0]
  result $word [format %.1f $worst] [format %.1f $total] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out.$word.rpt
}

# paths through the partitions' ports, by the level of their two ends
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ne "core_clk"} {
      lappend boundary $pin
    }
  }
}
result boundary_pins [llength $boundary]
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_cluster_\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}
foreach side $sides {
  set word [dict get {max setup min hold} $side]
  set classes {}
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach end $ends {
    set from [level_of [get_property $end startpoint]]
    set to [level_of [get_property $end endpoint]]
    set class [expr {$from eq "top" ? ($to eq "top" ? "top to top" : "top to partition") \
      : ($to eq "top" ? "partition to top" : ($from eq $to ? "partition to itself" : "partition to partition"))}]
    set slack [get_property $end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0 $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
    lassign [dict get $classes $class] count failing
    dict set classes $class [lreplace [dict get $classes $class] 0 1 [incr count] \
      [expr {$failing + ($slack < 0)}]]
  }
  dict for {class figures} $classes {
    lassign $figures count failing slack start end
    result boundary_$word $class $count $failing [format %.1f $slack] $start $end
  }
  report_checks -path_delay $side -through $boundary -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out.boundary_$word.rpt
}

# endpoints without a check
count_unconstrained

# Clock arrival of core_clk at every register, source latency and the port's driving cell
# included, midway between early and late as in the flow's own arrival reports. Port registers
# are those on a path from a partition input (other than the clock and the static test inputs)
# or to a partition output, as the partition's flow defines them at its own ports.
if {[info exists ::env(FLAT_ARRIVAL)]} {
  lassign [::clock_arrival::measure core_clk] name latencies means
  if {![dict size $latencies]} {
    error "flat timing: core_clk reaches no register with a propagated arrival"
  }
  set skip {core_clk scan_en test_mode}
  set groups {}
  set spine {}
  set clock_pins {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      set port [get_name $pin]
      set direction [get_property $pin direction]
      if {$port eq "core_clk"} {
        foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
          if {[string match $instance/* [get_full_name $load]] && [get_property $load direction] eq "input"} {
            lappend clock_pins $load
          }
        }
        continue
      }
      if {$direction eq "input" && $port ni $skip} {
        set inside [get_fanout -from $pin -endpoints_only -flat]
        set outside [get_fanin -to $pin -startpoints_only -flat]
      } elseif {$direction eq "output"} {
        set inside [get_fanin -to $pin -startpoints_only -flat]
        set outside [get_fanout -from $pin -endpoints_only -flat]
      } else {
        continue
      }
      foreach register $inside {
        if {[string match $instance/* [get_full_name $register]]} {
          dict set groups [get_full_name [$register instance]] port
        }
      }
      foreach register $outside {
        if {[llength [get_pins -quiet [get_full_name $register]]] && ![string match u_cluster_* [get_full_name $register]]} {
          dict set spine [get_full_name [$register instance]] 1
        }
      }
    }
  }
  if {![llength $clock_pins]} {
    error "flat timing: no leaf pin behind the partitions' core_clk pins"
  }

  set channel [open $::env(FLAT_ARRIVAL).new w]
  puts $channel "kind\tlevel\tgroup\tpin\tarrival_ps"
  dict for {pin corners} $latencies {
    set instance [get_full_name [$pin instance]]
    set level [expr {[regexp {^(u_cluster_\d+)/} $instance -> owner] ? $owner : "top"}]
    if {[get_property [$pin instance] ref_name] eq $sram} {
      set group macro
    } elseif {$level eq "top"} {
      set group [expr {[dict exists $spine $instance] ? "spine" : "other"}]
    } else {
      set group [expr {[dict exists $groups $instance] ? "port" : "other"}]
    }
    puts $channel [format "register\t%s\t%s\t%s\t%.2f" $level $group [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]]
  }
  foreach pin $clock_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival core_clk]} {
      error "flat timing: no core_clk arrival at [get_full_name $pin]"
    }
    regexp {^(u_cluster_\d+)/} [get_full_name $pin] -> owner
    puts $channel [format "clock_pin\t%s\tpin\t%s\t%.2f" $owner [get_full_name $pin] \
      [expr {[lindex [dict values [dict get $arrival core_clk]] 0] * 1e12}]]
  }
  puts $channel end
  close $channel
  file rename -force $::env(FLAT_ARRIVAL).new $::env(FLAT_ARRIVAL)
}

finish
