fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# Flavour swaps judged one corner a session, parasitics read ahead of the constraints as signoff
# reads them, since the port budgets' reference register is chosen when the constraints are read
# (the partition's corner_eco.tcl gives the figures). Step setup (SS) lists SLVT swaps on paths
# under the setup target. Step hold (FF) keeps each of them only where hold through the cell stays
# at the keep, then slows buffers, inverters and the end flop on paths under the hold target to
# RVT, and saves. Step check (SS) undoes a slowed cell that leaves setup through it under the
# keep, saves again if it did, and reports.
set step $::env(CORNER_ECO_STEP)
set role [dict get {setup slow hold fast check slow} $step]
set faster_list [stage_path corner_eco_faster.txt]
set slower_list [stage_path corner_eco_slower.txt]
set corner_eco_setup_target 3
set corner_eco_hold_target 2
set corner_eco_keep 3

set_thread_count $::env(THREADS)
read_kit_liberty $flavours $macros [list $role] $block_libs
read_db [stage_path final.odb]
read_spef [stage_path final.spef]
set ::clock_tree_built 1
read_sdc $sdc_main
kit_wire_rc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

proc flavour_master {inst pattern flavour} {
  set name [[$inst getMaster] getName]
  if {![regexp "^($pattern)_ASAP7_75t_(L|R|SL)\$" $name -> base] || [string match *_$flavour $name]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
}

proc worst_through {name side} {
  set worst 1e6
  set pins [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
  foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# cells on a path, with the delay of each, largest first; ports and the partitions aside
proc path_cells {path_end} {
  set cells {}
  set previous 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        lappend cells [list [expr {$arrival - $previous}] $inst]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 0 $cells]
}

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not -exact $lines ""]
}

proc write_list {file lines} {
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

switch $step {
  setup {
    # paths are read before any swap, since a swap invalidates them
    set swaps {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $corner_eco_setup_target -group_path_count 100 -endpoint_path_count 1] {
      lappend paths [list [get_property $path_end endpoint] [path_cells $path_end]]
    }
    foreach path $paths {
      lassign $path endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_max] >= $corner_eco_setup_target} {
          break
        }
        set inst [lindex $cell 1]
        set fast [flavour_master $inst {(?!SDF|DFF|ICG)\w+} SL]
        if {$fast eq "NULL"} {
          continue
        }
        lappend swaps "[$inst getName] [[$inst getMaster] getName]"
        $inst swapMaster $fast
      }
      puts [format "corner eco: %s setup %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
    }
    write_list $faster_list $swaps
    puts "corner eco: [llength $swaps] cells listed for SLVT, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
  }
  hold {
    set kept 0
    foreach line [read_list $faster_list] {
      lassign $line name old
      set inst [$block findInst $name]
      $inst swapMaster [flavour_master $inst {(?!SDF|DFF|ICG)\w+} SL]
      if {[worst_through $name min] < $corner_eco_keep} {
        $inst swapMaster [$db findMaster $old]
      } else {
        incr kept
        puts "corner eco: $name $old to SLVT"
      }
    }
    set slowed {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $corner_eco_hold_target -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_property $path_end endpoint]
      set cells [path_cells $path_end]
      set flop [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
      if {$flop ne "NULL" && ![[$flop getMaster] isBlock]} {
        lappend cells [list 0 $flop]
      }
      lappend paths [list $endpoint $cells]
    }
    foreach path $paths {
      lassign $path endpoint cells
      foreach cell $cells {
        if {[get_property $endpoint slack_min] >= $corner_eco_hold_target} {
          break
        }
        set inst [lindex $cell 1]
        set slow [flavour_master $inst {(BUF|INV|HB|SDFH)\w+} R]
        if {$slow eq "NULL"} {
          continue
        }
        lappend slowed "[$inst getName] [[$inst getMaster] getName]"
        puts "corner eco: [$inst getName] [[$inst getMaster] getName] to RVT for [get_full_name $endpoint]"
        $inst swapMaster $slow
      }
      puts [format "corner eco: %s hold %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_min]]
    }
    write_list $slower_list $slowed
    puts "corner eco: $kept cells to SLVT, [llength $slowed] to RVT, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at FF"
    save_block final
    write_verilog [stage_path final.v]
  }
  check {
    set undone 0
    foreach line [read_list $slower_list] {
      lassign $line name old
      if {[worst_through $name max] < $corner_eco_keep} {
        [$block findInst $name] swapMaster [$db findMaster $old]
        incr undone
        puts "corner eco: $name back to $old for setup"
      }
    }
    if {$undone} {
      save_block final
      write_verilog [stage_path final.v]
    }
    puts "corner eco: $undone undone, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
  }
}
