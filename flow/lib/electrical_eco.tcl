# Electrical misses left after routing: the driver of each net with a slew or capacitance miss at
# any corner takes the SLVT cell of its footprint, which keeps every pin and wire. A stronger driver
# must not cost hold; if hold at any corner goes negative, or further negative than before, every
# swap is undone. The block's three
# corners and their parasitics are loaded by the caller.
proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 1
  }
  set pins {}
  set unresolved 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      incr unresolved
      continue
    }
    lappend pins $pin
  }
  return [list $pins $unresolved]
}

proc swap_electrical_drivers {} {
  set db [ord::get_db]
  lassign [electrical_violations] pins unresolved
  set before [llength $pins]
  set hold_before [sta::worst_slack_cmd min]
  set drivers {}
  foreach pin $pins {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        dict set drivers [$inst getName] $inst
      }
    }
  }
  set swapped {}
  dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast ne "NULL"} {
        $inst swapMaster $fast
        lappend swapped [list $inst $master]
      }
    }
  }
  set hold_after [sta::worst_slack_cmd min]
  if {[llength $swapped] && $hold_after < 0 && $hold_after < $hold_before} {
    foreach cell $swapped {
      lassign $cell inst master
      $inst swapMaster $master
    }
    puts "final eco: electrical swaps undone, hold WNS would be negative"
    set swapped {}
  }
  lassign [electrical_violations] pins after_unresolved
  puts "final eco: [llength $swapped] drivers swapped to SLVT for $before slew or capacitance misses ($unresolved pin names not found), [llength $pins] misses left ($after_unresolved not found)"
  foreach cell $swapped {
    puts "final eco: [[lindex $cell 0] getName] [[lindex $cell 1] getName]"
  }
}
