source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/repair.tcl
source flow/$::env(BLOCK)/setup.tcl

open_block floorplan
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# port buffers; ports under case analysis are skipped by buffer_ports and get theirs by name
remove_buffers
buffer_ports -inputs -outputs
if {[info exists case_ports]} {
  set port_buffer BUFx2_ASAP7_75t_[kit_flavour_tag [lindex $flavours 0]]
  foreach port $case_ports {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer
  }
}

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# scan chains ordered by the placement, where the block has them
if {[info exists scan_chains]} {
  scan_stitch_chains $scan_chains $scan_edge
}
estimate_parasitics -placement

# One tie cell for each load, beside it: synthesis maps every constant to a single tie cell, and
# at the top one TIEHI drove the asynchronous set pins of 75 TAP flops at 1.87 ns of slew (signoff
# run of commit fb051e7).
set tie_tag [kit_flavour_tag [lindex $flavours 0]]
foreach {tie_cell tie_pin} {TIEHIx1 H TIELOx1 L} {
  repair_tie_fanout -separation 0.5 ${tie_cell}_ASAP7_75t_$tie_tag/$tie_pin
}
estimate_parasitics -placement

# Electrical and setup repair at the slow corner, then legal placement. Slew and capacitance keep
# a margin (repair_margin, in %) against the routed wires, and a block may cap the length of a
# wire that one driver takes (max_wire_length, um).
repair_design_margined
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_paths_by_unit [stage_path reports/place_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > [stage_path reports/place_checks.txt]
report_stage place
if {[info exists scan_chains]} {
  scan_report [stage_path reports/scan_chains.txt] $scan_enable
}
save_block place
