source flow/lib/top_bumps.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes
# M8 and M9 were sized by the grid-only drop run on this floorplan. M9 strap pairs are centred
# under the bump columns, so that every bump has straps of its own rail below its pad.
set m7_width 0.288
set m7_pitch 5.4
set m8_width 2.0
set m8_pitch 6.0
set m9_width 4.0
set m9_pitch 10.0

# pdngen counts a strap's offset from the core's edge to its centre line
set die [$block getDieArea]
set core_x [microns [[$block getCoreArea] xMin]]
lassign [bump_array [microns [$die dx]] [microns [$die dy]]] columns rows
set m9_offset [expr {fmod([lindex $columns 0] - $m9_pitch / 4 - $core_x + 10 * $m9_pitch, $m9_pitch)}]
set m8_offset [expr {$m8_pitch / 4}]

# standard cells, spine and channels
# The spine carries no M6 strap, because the steal and completion buses run along it on M6.
# M4 straps between the rails bridge the M3 straps to M7 instead, with only via landings on M6.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M4 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.835
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 1.35
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M4}
add_pdn_connect -grid top -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are horizontal M6 straps, and the top's M7 straps drop onto them. The grid's
# halo is half the rows' halo, so that the M3 straps reach past the last rail beside a partition.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells wss_cluster -halo {0.54 0.135 0.54 0.135}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen
foreach net {VDD VSS} { check_power_grid -net $net }
