source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/$::env(BLOCK)/setup.tcl

open_block synth
set tech [ord::get_db_tech]
set block [ord::get_db_block]
proc microns {value} { expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
proc snap {value step {mode round}} {
    set slack [dict get {round 0 ceil -1e-6 floor 1e-6} $mode]
    expr {$step * [tcl::mathfunc::$mode [expr {$value / $step + $slack}]]}
}

# partitions and grid units
set clusters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend clusters [list [$inst getName] $inst] }
}
set clusters [lmap pair [lsort -dictionary -index 0 $clusters] { lindex $pair 1 }]
if {[llength $clusters] != 8} { error "expected eight partitions, found [llength $clusters]" }
set master [[lindex $clusters 0] getMaster]
set cluster_width [microns [$master getWidth]]
set cluster_height [microns [$master getHeight]]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# spine height from the crossbar bisection
# Four partitions sit on each side of the crossbars in the middle of the spine, and each brings
# its steal and completion ports (stl_, cx_) along the spine on M6.
set crossing_bits [llength [lsearch -all -regexp [lmap term [$master getMTerms] { $term getName }] {^(stl|cx)_}]]
set bisection_wires [expr {4 * $crossing_bits}]
set m6_pitch [microns [[$tech findLayer M6] getPitch]]
set spine_min [expr {$bisection_wires * $m6_pitch / $spine_track_use}]

# die at 2:1
set band [expr {$band_rows * $row_height}]
# Each partition's left edge lies on the M5 track grid, so that its pins on M5 are on the top's
# tracks; off the grid, the router found no access point to some of them (DRT-0073).
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set column_pitch [snap [expr {$cluster_width + $channel_max}] $m5_pitch floor]
set channel [expr {$column_pitch - $cluster_width}]
set row_width [expr {3 * $column_pitch + $cluster_width}]
set die_height [snap [expr {2 * $cluster_height + $spine_min + 2 * $band}] [expr {2 * $row_height}] ceil]
if {$row_width > 2 * $die_height} {
    set die_height [snap [expr {$row_width / 2.0}] $row_height ceil]
}
set die_width [expr {2 * $die_height}]
set side [snap [expr {($die_width - $row_width) / 2.0}] $m5_pitch floor]
set south_y [snap $band $row_height ceil]
set north_y [snap [expr {$die_height - $band - $cluster_height}] $row_height floor]
set spine_low [expr {$south_y + $cluster_height}]
set spine_high $north_y
set spine_height [expr {$spine_high - $spine_low}]
set core_margin [expr {$core_margin_rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -site asap7sc7p5t \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit_platform/openRoad/make_tracks.tcl

# two rows of four, the south row mirrored so that every partition's processor ports face the die edge
foreach inst $clusters {
    set index [regsub {.*_} [$inst getName] {}]
    set column [expr {$index % 4}]
    set x [expr {$side + $column * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

set tap TAPCELL_ASAP7_75t_[kit_flavour_tag [lindex $flavours 0]]
tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x [lindex $partition_halo 0] -halo_width_y [lindex $partition_halo 1]

# pins
# Ports that reach a partition go on the die edge that the partition faces, each above or below
# its partition pin. The rest go on the west edge around the spine's centre line, with core_clk on it.
proc track {value offset pitch} { expr {$offset + $pitch * round(($value - $offset) / $pitch)} }
set m5 [$tech findLayer M5]
set m4 [$tech findLayer M4]
set vertical_pitch 0.048
set vertical_offset 0.012
set pin_depth 0.192

set by_partition {}
set west_ports {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    set partition_pin ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set partition_pin $iterm }
        }
    }
    if {$partition_pin ne "" && [regexp {^(pp|egr)_} [[$partition_pin getMTerm] getName]]} {
        dict lappend by_partition [[$partition_pin getInst] getName] [list $term $partition_pin]
    } else {
        lappend west_ports [$term getName]
    }
}

foreach inst $clusters {
    if {![dict exists $by_partition [$inst getName]]} continue
    set box [$inst getBBox]
    set facing_north [expr {[$inst getOrient] eq "R0"}]
    set y [expr {$facing_north ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
    set pairs [lsort -dictionary -index 0 [lmap pair [dict get $by_partition [$inst getName]] {
        list [[lindex $pair 0] getName] {*}$pair
    }]]
    set count [llength $pairs]
    set order 0
    set spots {}
    foreach pair $pairs {
        lassign $pair name term partition_pin
        if {[llength [[$partition_pin getMTerm] getMPins]]} {
            set pin_box [$partition_pin getBBox]
            set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        } else {
            set x [expr {[microns [$box xMin]] + [microns [$box getDX]] * ($order + 0.5) / $count}]
        }
        lappend spots [list $x $name]
        incr order
    }
    set used {}
    foreach spot [lsort -real -index 0 $spots] {
        lassign $spot x name
        set x [track $x $vertical_offset $vertical_pitch]
        while {$x in $used} { set x [expr {$x + $vertical_pitch}] }
        lappend used $x
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
    }
}

# west edge, ordered from the centre line outwards
set above [lsearch -all -inline -regexp $west_ports {^(cls_|core_rst_n|ahb_|hclk|hresetn)}]
set below [lsearch -all -inline -regexp $west_ports {^(tck|tms|tdi|tdo|trst_n|scan_|test_mode)}]
set placed [concat $above $below core_clk]
set stray [lmap name $west_ports { if {$name in $placed} continue; set name }]
if {[llength $stray]} { error "no side chosen for ports [lrange $stray 0 9]" }
set centre [track [expr {$die_height / 2.0}] 0.012 0.048]
set west_pitch [snap [expr {($spine_height - 2.0) / (2 * max([llength $above], [llength $below]) + 1)}] 0.048 floor]
set west_pitch [expr {min(max($west_pitch, 0.096), 0.48)}]
if {"core_clk" in $west_ports} {
    place_pin -pin_name core_clk -layer M4 -location [list [expr {$pin_depth / 2}] $centre] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
}
foreach names [list $above $below] direction {1 -1} {
    set step 1
    foreach name [lsort -dictionary $names] {
        set y [expr {$centre + $direction * $step * $west_pitch}]
        place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth 0.024] -force_to_die_boundary
        incr step
    }
}

source flow/$::env(BLOCK)/pdn.tcl

set summary [open [stage_path reports/floorplan_summary.txt] w]
foreach {key value} [list \
    die_um [format "%.3f x %.3f" $die_width $die_height] \
    partition_um [format "%.3f x %.3f" $cluster_width $cluster_height] \
    spine_wires $bisection_wires \
    spine_min_um [format %.2f $spine_min] \
    spine_um [format %.2f $spine_height] \
    channel_um [format %.3f $channel] \
    side_margin_um [format %.3f $side] \
    band_um [format %.3f $band]] {
  puts $summary [format "%-16s %s" $key $value]
}
close $summary

scan_replace_flops $scan_enable $scan_clocks
save_block floorplan
