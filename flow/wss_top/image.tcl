# picture of the top: partitions and the placement density of the top's own cells (place), or
# the partitions, cells and routing layers (final)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_db $::env(BLOCK_BUILD)/$stage.odb
if {$stage eq "place"} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
} else {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
