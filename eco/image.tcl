# picture of the ECO's corner of the top: the cells without their wires, the new cells (eco_*)
# in one highlight colour and the new nets (eco_net_*) in another, framed by the new cells'
# extent and 4 um around it
read_db $::env(BLOCK_BUILD)/final.odb
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && ![string match ECO_FILLER_* [$inst getName]]} {
    set b [$inst getBBox]
    if {$box eq {}} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
}
if {$box eq {}} {
  error "image: no cell named eco_* in the database"
}
select -type Inst -name eco_* -highlight 0
select -type Net -name eco_net_* -highlight 1
lassign $box x0 y0 x1 y1
set margin [expr {4 * $dbu}]
set die [$block getDieArea]
set area [list [expr {max([$die xMin], $x0 - $margin)}] [expr {max([$die yMin], $y0 - $margin)}] \
  [expr {min([$die xMax], $x1 + $margin)}] [expr {min([$die yMax], $y1 + $margin)}]]
save_image -area [lmap value $area { expr {double($value) / $dbu} }] -width $::env(IMAGE_WIDTH) $::env(IMAGE)
exit
