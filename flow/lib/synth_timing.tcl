# slow-corner timing of the synthesized netlist without wires, after the fanout repair that
# placement also does, so that the paths show logic depth rather than unbuffered nets
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

open_block synth slow
set_dont_use $dont_use
repair_design
report_paths_by_unit [stage_path reports/synth_paths.txt]
set summary [report_stage synth]

set channel [open [stage_path reports/synth_summary.txt] a]
puts $channel "\n[join [lrange [split [exec cat [stage_path reports/synth_paths.txt]] \n] 0 14] \n]"
close $channel

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [stage_path reports/synth_checks.txt]
