set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners [expr {[info exists ::env(HANDOFF_CORNERS)] ? $::env(HANDOFF_CORNERS) : {SS TT FF}}]
set out $::env(HANDOFF_OUT)
set sram fakeregfile_128x64

# libraries of every corner in one session, so that each port budget takes the register nearest
# the mean arrival at all three. The cell libraries go first, since they set the session's units
# (ps and fF); the SRAM's own view is in ns and pF, and the constraints give times in ps.
define_corners {*}$corners
# the kit's timing groups on output pins, the XOR arcs of its later RVT fast release, and the SRAM's
# views, whose library has one name at every corner
suppress_msg 1212 1111 1140
foreach corner $corners {
  foreach lib [kit_liberty $corner {LVT RVT SLVT}] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "wss_cluster"} {
    read_liberty -corner $corner [kit_macro_liberty $sram $corner]
  } else {
    read_liberty -corner $corner [string map [list CORNER $corner] $::env(HANDOFF_PARTITION_LIB)]
  }
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6} {
  error "handoff sdc: session units are [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not ps and fF"
}

# netlist and parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
if {[info exists ::env(HANDOFF_SPEF)]} {
  foreach corner $corners {
    set spef [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0 && ![string match *DESIGN_FLAGS* $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}

# Exceptions keep the comment above them in their file. Each call is followed by a write_sdc, and
# the commands that it added are listed with the file and line of the call.
proc sdc_commands {path} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line ne "" && ![string match #* $line]} {
      dict incr commands $line
    }
  }
  return $commands
}

proc attribute {command arguments} {
  set frame [info frame -2]
  set before [sdc_commands [write_state before]]
  # OpenSTA reads the words of every calling frame as a list, so no frame may hold {*}
  uplevel 2 [linsert $arguments 0 ::handoff_original::$command]
  set after [sdc_commands [write_state after]]
  if {![dict exists $frame file]} {
    return
  }
  dict for {line count} $after {
    if {![dict exists $before $line] || [dict get $before $line] < $count} {
      puts $::reasons [join [list [dict get $frame file] [dict get $frame line] $line] \t]
    }
  }
}

proc write_state {name} {
  set path $::out.$name.sdc
  write_sdc -no_timestamp $path
  return $path
}

# repository session: the constraints as signoff reads them, from the root of the tree
if {![info exists ::env(HANDOFF_SDC)]} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set reasons [open $out.reasons w]
  set sourced [open $out.sourced w]
  namespace eval ::handoff_original {}
  foreach command {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                   set_disable_timing set_clock_groups create_generated_clock} {
    rename ::$command ::handoff_original::$command
    proc ::$command {args} "attribute $command \$args"
  }
  rename ::source ::handoff_original::source
  proc ::source {args} {
    puts $::sourced [file normalize [lindex $args end]]
    uplevel 1 [linsert $args 0 ::handoff_original::source]
  }
  cd $::env(HANDOFF_TREE)
  source constraints/$level.$mode.sdc
  rename ::source {}
  rename ::handoff_original::source ::source
  close $reasons
  close $sourced
  file delete $out.before.sdc $out.after.sdc
  write_sdc -no_timestamp $out.raw.sdc

  # the register that each corner alone would take, as a signoff session of that corner does, and
  # the distance of each from the mean in ps
  set channel [open $out.references w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    dict for {candidate times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$candidate vertices] 0] rise 1]
      dict for {corner mean} $means {
        if {[dict exists $rising $name $corner]} {
          dict lappend offsets $corner [list [expr {1e12 * abs([dict get $rising $name $corner] - $mean)}] [get_full_name $candidate]]
        }
      }
    }
    dict for {corner ranked} $offsets {
      set found [lsearch -inline -index 1 -exact $ranked $pin]
      puts $channel [join [list reference $clock all $corner $pin [format %.2f [lindex $found 0]]] \t]
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset nearest
      puts $channel [join [list reference $clock alone $corner $nearest [format %.2f $offset]] \t]
    }
  }
  close $channel
} else {
  # every message after this line counts against the package's SDC
  puts "handoff: reading $::env(HANDOFF_SDC)"
  read_sdc $::env(HANDOFF_SDC)
  if {[info exists ::env(HANDOFF_LOAD_ONLY)]} {
    close [open $out.figures w]
    exit
  }
}

# figures that both sessions must give alike
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [list - - -]
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set figures [open $out.figures.new w]
set inputs [all_inputs -no_clocks]
foreach corner $corners {
  foreach side {max min} {
    set word [dict get {max setup min hold} $side]
    puts $figures [join [list $corner $word {*}[worst $side -corner $corner]] \t]
    puts $figures [join [list $corner ${word}_total [format %.2f [total_negative_slack -corner $corner -$side]]] \t]
    puts $figures [join [list $corner ${word}_from_inputs {*}[worst $side -corner $corner -from $inputs]] \t]
    puts $figures [join [list $corner ${word}_to_outputs {*}[worst $side -corner $corner -to [all_outputs]]] \t]
  }
}
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
puts $figures "all\tunconstrained\t[regexp -all -line {^\s+\S+$} $listing]"
close $figures
file rename -force $out.figures.new $out.figures
