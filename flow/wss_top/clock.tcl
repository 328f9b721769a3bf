source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

open_block place
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set tag [kit_flavour_tag [lindex $flavours 0]]

# The partitions' port flops sit 400 ps after the core_clk pin, 250 ps of it inside the partition.
# Their clock pins are taken off the tree builder, which would balance them with the top's own
# registers, and each gets a buffer of its own on the clock pin's net after the register tree.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm core_clk]
    lappend partition_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# register tree of the spine from the west pin, in the first flavour's buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$tag \
  -buf_list [lmap size $clock_buffer_sizes {format BUFx%s_ASAP7_75t_%s $size $tag}] \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# each partition's buffer beside its clock pin, and repeaters on the run from the root along the spine
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hung {}
foreach entry $partition_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
  set name [[$iterm getInst] getName]
  set pin [$iterm getBBox]
  set location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
  insert_buffer -net [$net getName] -load_pins [list $name/core_clk] -buffer_cell BUFx12_ASAP7_75t_$tag \
    -location $location -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  lappend hung "$name/core_clk behind ${name}_clock_buffer"
}
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers once the tree exists, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $sdc_flow
set partition_clocks [get_pins -of_objects [get_cells -filter "ref_name == $partition"] -filter "name == core_clk"]
report_clock_arrival core_clk [stage_path reports/cts_tree_arrival.txt] {core_clk scan_en test_mode} $partition_clocks $hung

repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew > [stage_path reports/cts_skew.txt]
report_clock_arrival core_clk [stage_path reports/cts_arrival.txt] {core_clk scan_en test_mode} $partition_clocks $hung
report_paths_by_unit [stage_path reports/cts_paths.txt]
report_stage cts
save_block cts
