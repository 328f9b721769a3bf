# picture of the placed top: partitions, and the placement density of the top's own cells
read_db $::env(BLOCK_BUILD)/place.odb
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
  -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
