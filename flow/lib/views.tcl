# abstract and timing views of a block for the level above, one corner role per session:
# with several corners loaded, every view would get the slow corner's clock-to-output
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

set role $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
open_block $stage [list $role] $::env(VIEW_SDC)
if {!$::clock_tree_built} {
  estimate_parasitics -placement
}

set views [stage_path views]
file mkdir $views
write_timing_model -library_name ${design}_$kit_corner($role) -cell_name $design $views/${design}_$kit_corner($role).lib
if {$role eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
