# shared steps of the openroad stages; the block's setup.tcl is sourced first

proc stage_path {name} {
  return $::env(BLOCK_BUILD)/$name
}

# Kit, the synthesized netlist or a saved stage, and the main constraints or others. A level
# with hardened blocks names their views in its setup as block_lefs and block_libs (%CORNER%).
proc open_block {stage {roles {slow fast}} {sdc ""}} {
  global flavours macros design sdc_main
  set block_lefs [expr {[info exists ::block_lefs] ? $::block_lefs : {}}]
  set block_libs [expr {[info exists ::block_libs] ? $::block_libs : {}}]
  if {$sdc eq ""} {
    set sdc [expr {[info exists ::sdc_flow] ? $::sdc_flow : $sdc_main}]
  }
  # port budgets count from the built tree in every stage after it
  set ::clock_tree_built [expr {$stage ni {synth floorplan place}}]
  set_thread_count $::env(THREADS)
  read_kit_liberty $flavours $macros $roles $block_libs
  if {$stage eq "synth"} {
    read_kit_lefs $flavours $macros $block_lefs
    read_verilog [stage_path synth.v]
    link_design $design
  } else {
    read_db [stage_path $stage.odb]
  }
  kit_wire_rc

  # Parasitics go in ahead of the constraints, as signoff reads them: the port budgets' reference
  # register is the one nearest the mean clock arrival when the constraints are read, and on
  # unannotated wires another register was chosen, which moved the port paths by about 12 ps
  # (run record 033).
  if {$::clock_tree_built} {
    if {[file exists [stage_path $stage.spef]]} {
      foreach role $roles {
        read_spef -corner $role [stage_path $stage.spef]
      }
    } else {
      estimate_parasitics -placement
    }
  }
  read_sdc $sdc
}

proc save_block {stage} {
  write_def [stage_path $stage.def]
  write_db [stage_path $stage.odb]
}

# instance paths to RTL module names, from the module and instance statements of the sources
proc rtl_hierarchy {files} {
  set bodies {}
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {all name body} [regexp -all -inline {\mmodule\s+(\w+)(.*?)\mendmodule\M} $text] {
      dict set bodies $name $body
    }
  }
  set children {}
  dict for {name body} $bodies {
    dict set children $name {}
    foreach {all child instance} [regexp -all -inline {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $body] {
      if {[dict exists $bodies $child]} {
        dict set children $name $instance $child
      }
    }
  }
  return $children
}

# the RTL modules that hold a flattened instance or register, outermost first
proc rtl_modules_of {hierarchy top name} {
  set module $top
  set modules {}
  foreach part [split [string map {\\ ""} $name] .] {
    if {[dict exists $hierarchy $module $part]} {
      set module [dict get $hierarchy $module $part]
      lappend modules $module
    }
  }
  return $modules
}

proc pin_owner {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return "port"
  }
  return [get_full_name [$pin instance]]
}

# worst setup paths, and their endpoints grouped by the RTL unit that holds the endpoint
proc report_paths_by_unit {file {count 3000}} {
  global design
  set hierarchy [rtl_hierarchy $::env(RTL)]
  set units {}
  set lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_units [rtl_modules_of $hierarchy $design [pin_owner $start]]
    set end_units [rtl_modules_of $hierarchy $design [pin_owner $end]]
    set unit [expr {[llength $end_units] ? [lindex $end_units 0] : ([pin_owner $end] eq "port" ? "port" : $design)}]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0]
    }
    if {$slack < 0} {
      dict set units $unit [list [lindex [dict get $units $unit] 0] [expr {[lindex [dict get $units $unit] 1] + 1}]]
    }
    if {[llength $lines] < 40} {
      lappend lines [format "%9.1f  %-40s -> %-40s  %s" $slack \
        [join [list {*}$start_units [get_full_name $start]] " "] \
        [join [list {*}$end_units [get_full_name $end]] " "] ""]
    }
  }
  set channel [open $file w]
  puts $channel "worst setup slack (ps) and failing endpoints of the $count worst, by unit of the endpoint"
  puts $channel [format "%-28s %10s %8s" unit slack failing]
  foreach {unit figures} [lsort -stride 2 -real -index {1 0} $units] {
    puts $channel [format "%-28s %10.1f %8d" $unit {*}$figures]
  }
  puts $channel "\nworst paths: slack, start (units and pin), end (units and pin)"
  puts $channel [join $lines \n]
  close $channel
}

# cell count, area, utilization and slow-corner slack of the block as it stands
proc report_stage {stage} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set slvt 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* [$master getType]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set summary [dict create stage $stage cells $cells cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
  if {$core_area > 0} {
    dict set summary utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  }
  dict set summary wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict set summary tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set summary hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set channel [open [stage_path reports/${stage}_summary.txt] w]
  dict for {key value} $summary {
    puts $channel [format "%-16s %s" $key $value]
  }
  close $channel
  return $summary
}

# The registers on port paths: those that an input reaches, and those that reach an output, by
# instance name. Inputs in skip (the clock, static test inputs) start no port path.
proc port_registers {skip} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[llength [get_pins -quiet [get_full_name $pin]]]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[llength [get_pins -quiet [get_full_name $pin]]]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  return $port_registers
}

# The port registers' mean clock arrival less that of all registers, in ps, at each corner: the
# port budgets count from the mean of all registers (at_mean_arrival), so this offset is what the
# port paths lose (inputs' hold, outputs' setup) or gain.
proc port_register_offset {clock port_registers} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {}
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      incr count
      dict for {corner time} $corners {
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
      }
    }
  }
  set offsets {}
  dict for {corner mean} $means {
    dict set offsets $corner [expr {$count ? ([dict get $sums $corner] / $count - $mean) * 1e12 : 0.0}]
  }
  return $offsets
}

# Clock arrival at each corner, source latency included, over all registers, the registers on
# port paths and the given macro clock pins. Inputs in skip (the clock, static test inputs)
# start no port path.
proc report_clock_arrival {clock file skip macro_pins {notes {}}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set port_registers [port_registers $skip]

  set groups {}
  dict for {pin corners} $pins {
    set group [expr {[dict exists $port_registers [get_full_name [$pin instance]]] ? "port registers" : "other registers"}]
    dict for {corner time} $corners {
      dict lappend groups [list $corner "all registers"] $time
      dict lappend groups [list $corner $group] $time
    }
  }
  foreach pin $macro_pins {
    dict for {clock_name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend groups [list $corner "macro clock pins"] $time
      }
    }
  }

  set channel [open $file w]
  puts $channel "clock arrival of $name in ps, source latency included"
  puts $channel [format "%-8s %-16s %6s %8s %8s %8s %8s" corner group count min mean max spread]
  foreach key [lsort [dict keys $groups]] {
    set values [lmap time [dict get $groups $key] {expr {$time * 1e12}}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-8s %-16s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
  foreach note $notes {
    puts $channel $note
  }
  close $channel
}
