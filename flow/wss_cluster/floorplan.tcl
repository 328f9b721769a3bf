source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/wss_cluster/setup.tcl

set_thread_count $::env(THREADS)
read_kit_lefs $flavours $macros
read_kit_liberty $flavours $macros {slow fast}
read_verilog [stage_path synth.v]
link_design $design
read_sdc $sdc_flow

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# measured area, with every flop counted as its scan twin
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_.*)$} [$master getName] -> drive library]} {
    set master [$db findMaster SDFH${drive}_$library]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze from the area measured then at the target utilization
# (Nene-WSS design plan, section RTL freeze), and the top is built around it. A later RTL change
# moves the utilization, which the floorplan check holds to its band, and never the outline.
foreach library [$db getLibs] {
  if {[set site [$library findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width 135.000
set core_height 93.960
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_platform/openRoad/make_tracks.tcl

# SRAM row across the middle; each SRAM keeps a channel on its pin edge, and two pin edges that
# face each other share theirs
set srams {}
foreach {pattern orientation} $sram_slots {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: SRAM slot $pattern matches [llength $found] instances"
  }
  lappend srams [lindex $found 0] $orientation
}
set sram_count [expr {[llength $srams] / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $srams} {
    error "floorplan: SRAM [$inst getName] has no slot"
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set channel [expr {($core_width - $sram_count * $sram_width) / $sram_count}]
set sram_y [expr {$core_margin + round(($core_height - $sram_height) / 2 / $row_height) * $row_height}]
set x $core_margin
foreach {inst orientation} $srams {
  if {$orientation eq "R0"} {
    set x [expr {$x + $channel}]
  }
  set snapped [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $snapped $sram_y] -orientation $orientation
  set x [expr {$x + $sram_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $channel}]
  }
}

# north edge: processor ports 0 and 1, egress, processor ports 2 and 3, each port's pins together
proc processor_port_pins {port ports} {
  set pins {}
  foreach bus {pp_desc_valid pp_desc_ready pp_desc_data pp_cpl_valid pp_cpl_ready pp_cpl_data} {
    set bits [ports_matching "^$bus\\\["]
    set width [expr {[llength $bits] / $ports}]
    lappend pins {*}[lrange $bits [expr {$port * $width}] [expr {($port + 1) * $width - 1}]]
  }
  return $pins
}

# Groups share a span of the edge in proportion to their pin counts, with a gap between groups.
proc place_pin_groups {groups edge from to layer {gap 1.0}} {
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set room [expr {$to - $from - $gap * ([llength $groups] - 1)}]
  set start $from
  foreach group $groups {
    set span [expr {$room * [llength $group] / $total}]
    place_pin_row $group $edge $start [expr {$start + $span}] $layer
    set start [expr {$start + $span + $gap}]
  }
}

set processor_ports [llength [ports_matching {^pp_desc_valid\[}]]
set north {}
foreach port {0 1 egress 2 3} {
  if {$port eq "egress"} {
    lappend north [ports_matching {^egr_}]
  } else {
    lappend north [processor_port_pins $port $processor_ports]
  }
}
place_pin_groups $north north $core_margin [expr {$die_width - $core_margin}] $pin_layer_horizontal_edge

# south edge: control, intake and incoming batches west of the clock; outgoing steal traffic and
# the completion crossbar east of it
set middle [expr {$die_width / 2}]
place_pin_row [ports_matching {^core_clk$}] south [expr {$middle - 0.05}] [expr {$middle + 0.05}] $pin_layer_horizontal_edge
place_pin_row [ports_matching {^core_rst_n$}] south [expr {$middle - 1.05}] [expr {$middle - 0.95}] $pin_layer_horizontal_edge
set west [list [ports_matching {^(cfg_|sts_|bist_|scan_|test_mode)}] [ports_matching {^in_}] [ports_matching {^stl_bin_}]]
set east [list [ports_matching {^stl_(?!bin_)}] [ports_matching {^cx_out_}] [ports_matching {^cx_in_}]]
place_pin_groups $west south $core_margin [expr {$middle - 2}] $pin_layer_horizontal_edge
place_pin_groups $east south [expr {$middle + 2}] [expr {$die_width - $core_margin}] $pin_layer_horizontal_edge

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

# well taps, with the rows cut around each SRAM by its halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_[kit_flavour_tag [lindex $flavours 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[kit_flavour_tag [lindex $flavours 0]] \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# power grid: M1 and M2 rails, M5 and M6 straps, M6 straps as the block's supply pins; the
# SRAM supply pins on M4 join the M5 straps that cross them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# no cells on the row ends beside the SRAMs that lie past half a strap pitch from the last strap
source flow/lib/strap_keepout.tcl
set keepout [strap_keepout_create $block {VDD VSS} M5 [expr {$m5_strap_pitch / 2}] [stage_path reports/floorplan_keepout.txt]]

set channel_file [open [stage_path reports/floorplan_summary.txt] w]
puts $channel_file [format "outline_um       %.3f x %.3f" $die_width $die_height]
puts $channel_file [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $channel_file [format "cell_area_um2    %.1f (flops as scan flops)" $cell_area]
puts $channel_file [format "sram_area_um2    %.1f" $sram_area]
puts $channel_file [format "sram_channel_um  %.2f" $channel]
close $channel_file

scan_replace_flops $scan_enable $scan_clocks
save_block floorplan
