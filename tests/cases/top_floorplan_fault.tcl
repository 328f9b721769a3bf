# A top floorplan with faults that check_top_floorplan.py must report: the die widened past 2:1,
# cluster 1 moved east so that its channels open beyond 12 um, cluster 5 turned to R0 so that its
# processor ports face the spine, and the last processor data pin of cluster 7 moved to the north edge.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set die [$block getDieArea]
set wide [$block getDieArea]
$wide set_xhi [expr {[$die xMax] + 20 * $dbu}]
$block setDieArea $wide

set moved [$block findInst u_cluster_1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$moved getBBox] xMin] + 4 * $dbu}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM

set turned [$block findInst u_cluster_5]
set x [[$turned getBBox] xMin]
set y [[$turned getBBox] yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $x $y
$turned setPlacementStatus FIRM

set pin [lindex [[$block findBTerm {pp_desc_data[2047]}] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set x [$shape xMin]
set width [expr {[$shape xMax] - [$shape xMin]}]
set depth [expr {[$shape yMax] - [$shape yMin]}]
set layer [$shape getTechLayer]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $depth}] [expr {$x + $width}] [$die yMax]

write_db $::env(FAULT_OUTPUT)
