source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

open_block route
set_propagated_clock [all_clocks]

# The row ends that the floorplan kept free of cells beside the SRAMs (flow/lib/strap_keepout.tcl)
# take fillers like every other gap, so their blockages go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# filler and decap cells in every gap of the rows, of each flavour, since a gap takes the
# implant of its neighbours
set fillers {}
foreach flavour $flavours {
  lappend fillers {*}[lmap cell $fill_cells {format %s_ASAP7_75t_%s $cell [kit_flavour_tag $flavour]}]
}
filler_placement $fillers
check_placement -verbose
global_connect
save_block final
write_verilog [stage_path final.v]

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
kit_cut_resistances
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef [stage_path final.spef]
foreach role {slow fast} {
  read_spef -corner $role [stage_path final.spef]
}

report_paths_by_unit [stage_path reports/final_paths.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/final_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path reports/final_electrical.txt]
report_clock_skew > [stage_path reports/final_skew.txt]
report_clock_arrival core_clk [stage_path reports/final_arrival.txt] {core_clk scan_en test_mode} \
  [get_pins -of_objects [get_cells -filter "ref_name == $macros"] -filter "name =~ *clk"]
report_stage final
