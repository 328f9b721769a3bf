source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# gaps left around the new cells take fill under a prefix of their own
open_block route
set_propagated_clock [all_clocks]
set fillers {}
foreach flavour $flavours {
  lappend fillers {*}[lmap cell $fill_cells {format %s_ASAP7_75t_%s $cell [kit_flavour_tag $flavour]}]
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement -verbose
global_connect
save_block final
write_verilog [stage_path final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path final.spef]
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/final_checks.txt]
report_checks -path_delay max -through [get_pins eco_*/Y] -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/eco_new_setup.txt]
report_checks -path_delay min -through [get_pins eco_*/Y] -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/eco_new_hold.txt]
report_stage final
