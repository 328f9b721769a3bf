# A placed partition with three faults that check_floorplan.py must report: a retire table SRAM
# turned so that its pins face away from the issue logic, the egress valid pin moved to the
# south edge, and a cell pushed into an SRAM keep-out.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_table_r* [$inst getName]]} {
    set sram $inst
  }
}
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus LOCKED

set pin [lindex [[$block findBTerm egr_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set width [expr {[$shape xMax] - [$shape xMin]}]
set depth [expr {[$shape yMax] - [$shape yMin]}]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer 60000 0 [expr {60000 + $width}] $depth

set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$box xMin] - 500}] [$box yMin]
    break
  }
}
write_db $::env(FAULT_OUTPUT)
