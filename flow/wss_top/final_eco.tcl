source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# Misses left after routing are mended by swapping flavours, which keeps every footprint, pin and
# wire: setup first, then hold, then slew and capacitance. This timer reads about 10 ps more setup slack than signoff's on the processor ports'
# ready paths, so paths under the margin take SLVT first.
source flow/lib/electrical_eco.tcl
open_block final {slow typical fast}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
set flops {}

set final_setup_margin 15
set faster {}
foreach path_end [find_timing_paths -path_delay max -slack_max $final_setup_margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master] && [regexp {^(\w+)_ASAP7_75t_(L|R)$} $master -> base]} {
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast ne "NULL"} {
        lappend faster [list $inst [$inst getMaster]]
        $inst swapMaster $fast
      }
    }
  }
}
# a faster cell must not cost hold
if {[llength $faster] && [sta::worst_slack_cmd min] < 0} {
  foreach cell $faster {
    lassign $cell inst master
    $inst swapMaster $master
  }
  puts "final eco: setup swaps undone, hold WNS would be negative"
  set faster {}
}
puts "final eco: [llength $faster] cells swapped to SLVT, setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
foreach cell $faster {
  puts "final eco: [[lindex $cell 0] getName] [[lindex $cell 1] getName]"
}

# Hold misses: the buffers and inverters on each failing path and the flop at its end take RVT.
# RVT is the slowest flavour, and its scan flop asks the least hold at SI.
for {set round 0} {$round < 3 && [sta::worst_slack_cmd min] < 0} {incr round} {
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
    if {$endpoint ne "NULL" && [regexp {^(SDFH\w+)_ASAP7_75t_(L|SL)$} [[$endpoint getMaster] getName] -> base all]} {
      lappend flops [list $endpoint [$endpoint getMaster]]
      $endpoint swapMaster [$db findMaster ${base}_ASAP7_75t_R]
      lappend swapped "[$endpoint getName] [[lindex $flops end 1] getName]"
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[regexp {^((BUF|INV|HB)\w+)_ASAP7_75t_(L|SL)$} $master -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
        lappend swapped "[$inst getName] $master"
      }
    }
  }
}
# a slower flop must not cost setup
if {[sta::worst_slack_cmd max] < 0} {
  foreach flop $flops {
    lassign $flop inst master
    $inst swapMaster $master
  }
  puts "final eco: flops kept in their flavour, setup WNS would be [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
}
puts "final eco: [llength $swapped] cells swapped to RVT, hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
foreach line $swapped {
  puts "final eco: $line"
}
swap_electrical_drivers
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path reports/final_electrical.txt]
report_stage final
save_block final
write_verilog [stage_path final.v]
