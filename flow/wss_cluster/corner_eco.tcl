fconfigure stdout -buffering line
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# Flavour swaps judged one corner a session, as signoff times the block. The final stage's
# sessions read the constraints ahead of the parasitics, which moves the port budgets' reference:
# after run record 033's hold ECO their timer read setup -1.0 ps where a slow session in signoff's
# order read -5.3 ps (pp_cpl_valid[3] into u_cpl.entry[0][12], behind four hold buffers), and
# hold +13.7 ps at FF on the same flop. The slow session (step setup) swaps cells of each
# path under the target to SLVT, the largest delay first, and lists them; the fast session (step
# hold) keeps a swap only where hold through the cell stays at corner_eco_hold_keep or more, and
# saves the block; a last slow session (step check) reports what is left.
set step $::env(CORNER_ECO_STEP)
set role [dict get {setup slow hold fast check slow} $step]
set listed [stage_path corner_eco_swaps.txt]
set corner_eco_setup_target 3
set corner_eco_hold_keep 3

# Parasitics go in ahead of the constraints, as in signoff: the port budgets' reference register
# is the one nearest the mean arrival when the constraints are read. Read the other way round, as
# open_block and read_spef do, the worst setup at SS on run record 033's final database was
# +7.2 ps against -5.3 ps.
set_thread_count $::env(THREADS)
read_kit_liberty $flavours $macros [list $role]
read_db [stage_path final.odb]
read_spef [stage_path final.spef]
set ::clock_tree_built 1
read_sdc $sdc_main
kit_wire_rc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] || ![regexp {^(\w+)_ASAP7_75t_(L|R)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc worst_through {pin side} {
  set worst 1e6
  foreach path_end [find_timing_paths -path_delay $side -through $pin -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

switch $step {
  setup {
    # paths are read before any swap, since a swap invalidates them
    set swaps {}
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $corner_eco_setup_target -group_path_count 100 -endpoint_path_count 1] {
      set cells {}
      set previous 0
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
          lappend cells [list [expr {$arrival - $previous}] [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
        }
        set previous $arrival
      }
      lappend paths [list [get_property $path_end endpoint] $cells]
    }
    foreach path $paths {
      lassign $path endpoint cells
      foreach cell [lsort -real -decreasing -index 0 $cells] {
        if {[get_property $endpoint slack_max] >= $corner_eco_setup_target} {
          break
        }
        set inst [lindex $cell 1]
        set fast [slvt_master $inst]
        if {$fast eq "NULL"} {
          continue
        }
        $inst swapMaster $fast
        dict set swaps [$inst getName] 1
        puts "corner eco: [$inst getName] to SLVT for [get_full_name $endpoint]"
      }
      puts [format "corner eco: %s setup %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
    }
    set channel [open $listed w]
    puts $channel [join [dict keys $swaps] "\n"]
    close $channel
    puts "corner eco: [dict size $swaps] cells listed, setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
  }
  hold {
    set channel [open $listed]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set kept 0
    foreach name $names {
      if {$name eq ""} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "corner eco: no instance $name"
      }
      set master [$inst getMaster]
      $inst swapMaster [slvt_master $inst]
      set output [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
      set hold [worst_through $output min]
      if {$hold < $corner_eco_hold_keep} {
        $inst swapMaster $master
        puts [format "corner eco: %s kept for hold (%.1f ps)" $name $hold]
      } else {
        incr kept
        puts [format "corner eco: %s to SLVT, hold through it %.1f ps" $name $hold]
      }
    }
    puts "corner eco: $kept cells to SLVT, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps at FF"
    save_block final
    write_verilog [stage_path final.v]
  }
  check {
    puts "corner eco: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps at SS"
  }
}
