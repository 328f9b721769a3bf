source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# Hold misses left after routing: the buffers and inverters on each failing path and the flop
# at its end take RVT, which keeps their footprint, pins and wires. RVT is the slowest flavour,
# and its scan flop asks the least hold at SI.
open_block final
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}
set db [ord::get_db]
set block [ord::get_db_block]
set swapped {}
set flops {}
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
  puts "final hold: flops kept in their flavour, setup WNS would be [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
}
puts "final hold: [llength $swapped] cells swapped to RVT, hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
foreach line $swapped {
  puts "final hold: $line"
}
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_stage final
save_block final
write_verilog [stage_path final.v]
