source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl

# the floorplan alone: no liberty, so that every instance draws exactly the power given here
set_thread_count $::env(THREADS)
read_db [stage_path floorplan.odb]
set block [ord::get_db_block]
proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
set tech [ord::get_db_tech]

# current map
# Partitions draw their planned density over their whole outline, SRAMs included. The top's own
# logic is spread evenly over its rows at a lower density, since the spine is sized by its wires.
set supply 0.7
set partition_density 4.4
set top_density 1.0

# sheet and cut resistances as the sign-off drop analysis takes them for the kit
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

set loads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set area [expr {[microns [[$inst getBBox] getDX]] * [microns [[$inst getBBox] getDY]]}]
        dict set loads $inst [expr {$partition_density * $area * 1e-6}]
    }
}

# one load cell every 40 sites in every eighth row
set load_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set row_area 0.0
set cells {}
set core_y [[$block getCoreArea] yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    set index [expr {([$box yMin] - $core_y) / [$box dy]}]
    if {$index % 8 == 0} {
        set step [expr {40 * [$row getSpacing]}]
        for {set x [$box xMin]} {$x + [$load_master getWidth] <= [$box xMax]} {incr x $step} {
            set cell [odb::dbInst_create $block $load_master load_$index\_$x]
            $cell setOrient [$row getOrient]
            $cell setLocation $x [$box yMin]
            $cell setPlacementStatus PLACED
            lappend cells $cell
        }
    }
}
foreach cell $cells { dict set loads $cell [expr {$top_density * $row_area * 1e-6 / [llength $cells]}] }
global_connect

set total 0.0
dict for {inst watts} $loads {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
puts [format "grid drop: %.1f mW in %d partitions and %d load cells" [expr {1e3 * $total}] 8 [llength $cells]]

# sources
# As in sign-off, the bumps feed squares of the strap's width on M9, and the grid's own pins
# become plain wires.
set points {}
set stream [open $::env(SOURCES)]
while {[gets $stream line] >= 0} { dict lappend points [lindex $line 0] [lrange $line 1 3] }
close $stream

foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict lappend straps [[$shape getTechLayer] getName] $shape }
        }
    }
    set port [lindex [$net getBTerms] 0]
    set pin [odb::dbBPin_create $port]
    foreach point [dict get $points $net_name] {
        lassign $point layer_name x y
        set x [expr {round($x * [$tech getDbUnitsPerMicron])}]
        set y [expr {round($y * [$tech getDbUnitsPerMicron])}]
        set found 0
        foreach shape [dict get $straps $layer_name] {
            if {$x < [$shape xMin] || $x > [$shape xMax] || $y < [$shape yMin] || $y > [$shape yMax]} continue
            set half [expr {min([$shape getDX], [$shape getDY]) / 2}]
            odb::dbBox_create $pin [$tech findLayer $layer_name] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            set found 1
            break
        }
        if {!$found} { error "source $point lies on no $net_name strap" }
    }
    $pin setPlacementStatus FIRM
}

foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file [stage_path reports/grid_ir.$net_name.csv]
    set stream [open [stage_path reports/grid_ir.$net_name.csv]]
    set header [split [gets $stream] ,]
    set columns [lmap name {Instance "X location" "Y location" Voltage} { lsearch $header $name }]
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
        lassign [lmap column $columns { lindex [split $line ,] $column }] inst_name x y voltage
        set drop [expr {abs($voltage - ($net_name eq "VDD" ? $supply : 0.0))}]
        if {$drop > $worst} { set worst $drop; set where "$inst_name ($x, $y)" }
    }
    close $stream
    puts [format "grid drop: %s %.2f mV, %.2f%% of %.2f V, at %s" $net_name [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] $supply $where]
}
