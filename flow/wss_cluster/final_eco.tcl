source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

# Misses left after routing are mended by swapping flavours, which keeps every footprint, pin and
# wire: setup first, then hold, then setup again, then slew and capacitance. Each swap is kept only
# if the paths through the cell keep their other side: a faster cell must leave hold through it at
# eco_hold_keep or more, a slower one setup through it at eco_setup_keep or more. Undoing every swap
# at once when the whole block's hold went negative left the processor ready inputs 15.7 ps short
# of setup at signoff (run record 025), since the hold pass then slowed the input buffer that
# their setup and hold paths share. This timer reads hold about 5 ps more optimistic than
# signoff's on those paths, hence the hold target.
source flow/lib/electrical_eco.tcl
open_block final {slow typical fast}
set db [ord::get_db]
set block [ord::get_db_block]

set eco_setup_margin 15
set eco_hold_target 6
set eco_hold_keep 8
set eco_setup_keep 5

proc worst_through {pins side} {
  set worst 1e6
  foreach pin $pins {
    foreach path_end [find_timing_paths -path_delay $side -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
  }
  return $worst
}

# output pins of the cells on a path, ports aside
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
      lappend cells [list [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin]
    }
  }
  return $cells
}

# setup: logic on each path under the margin takes SLVT where hold through it allows
proc setup_pass {label} {
  global db eco_setup_margin eco_hold_keep
  set kept 0
  set refused 0
  # paths are read before any swap, since a swap invalidates them
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach cell [path_cells $path_end] {
      dict set candidates [[lindex $cell 0] getName] $cell
    }
  }
  foreach cell [dict values $candidates] {
    if {1} {
      lassign $cell inst pin
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF|ICG)} [$master getName]] || ![regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
        continue
      }
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast eq "NULL"} {
        continue
      }
      $inst swapMaster $fast
      if {[worst_through $pin min] < $eco_hold_keep} {
        $inst swapMaster $master
        incr refused
      } else {
        incr kept
        puts "final eco: [$inst getName] [$master getName] to SLVT"
      }
    }
  }
  puts "final eco: $label setup pass, $kept cells to SLVT, $refused kept for hold, setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
}

# hold: the flop at each failing end and the buffers on its path take RVT where setup allows;
# RVT is the slowest flavour, and its scan flop asks the least hold at SI
proc hold_pass {} {
  global db eco_hold_target eco_setup_keep
  set kept 0
  set refused 0
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_target -group_path_count 200 -endpoint_path_count 1] {
    foreach cell [path_cells $path_end] {
      dict set candidates [[lindex $cell 0] getName] $cell
    }
    set endpoint [get_property $path_end endpoint]
    set flop [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
    if {$flop ne "NULL"} {
      set pins [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "direction == output"]
      dict set candidates [$flop getName] [list $flop [concat [list $endpoint] $pins]]
    }
  }
  foreach cell [dict values $candidates] {
    if {1} {
      lassign $cell inst pins
      set master [$inst getMaster]
      if {![regexp {^((BUF|INV|HB|SDFH)\w+)_ASAP7_75t_(L|SL)$} [$master getName] -> base]} {
        continue
      }
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
      if {[worst_through $pins max] < $eco_setup_keep} {
        $inst swapMaster $master
        incr refused
      } else {
        incr kept
        puts "final eco: [$inst getName] [$master getName] to RVT"
      }
    }
  }
  puts "final eco: hold pass, $kept cells to RVT, $refused kept for setup, hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
}

setup_pass first
hold_pass
setup_pass second
swap_electrical_drivers
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path reports/final_electrical.txt]
report_stage final
save_block final
write_verilog [stage_path final.v]
