# design
set design wss_cluster
set macros {fakeregfile_128x64}
set sdc_modes {func shift mbist}
set sdc_main constraints/wss_cluster.func.sdc
# placement and repair read the functional constraints with the test inputs free
set sdc_flow constraints/wss_cluster.flow.sdc

# cells: the first flavour gives the flops and the clock buffers
set flavours {LVT RVT SLVT}
set slvt_share_max 0.32

# synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN*, which the scan step swaps to SDFH*.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_corner SS
set synth_adders 0
set synth_flatten 1

# floorplan
# Utilization counts cells after scan insertion plus the SRAMs over the core. It set the outline at
# RTL freeze, which keeps the top at 2:1 with four partitions across, 12 um channels and a 100 um
# spine (width over height by (2 x spine - 3 x channel) / 4); the floorplan now takes that outline.
set utilization 0.54
set utilization_tolerance 0.02
set core_margin 1.08

# SRAMs in a row across the middle, in this order from west to east. The western three are
# mirrored so that every pin edge faces the centre, where issue and retire sit.
set sram_slots {
  {g_queue\[0\]} MY
  {g_queue\[1\]} MY
  {u_table_d}    MY
  {u_table_r}    R0
  {g_queue\[2\]} R0
  {g_queue\[3\]} R0
}
set sram_halo 1.0

# pins: processor ports and egress on the north (outer) edge, spine ports on the south edge
set pin_layer_horizontal_edge M5

# power grid straps; the M6 straps are the supply pins that the top's M7 straps land on. The M5
# pitch is 2.16: at 4.32 the worst drop (0.557% of VSS, signoff run of commit 4741571) lay at the
# ends of the short rows beside the SRAMs, 2.5 um of 18 nm rail from the first strap, where the
# clock leaf buffers sit; at 2.16 no row end is more than 1.1 um from a strap.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.16
set m5_strap_offset 1.08
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 1.35

# scan: flops swapped after the floorplan, four chains on core_clk stitched after global
# placement, with their ports on the south edge
set scan_enable scan_en
set scan_clocks {core_clk}
set scan_chains {core_clk {0 1 2 3}}
set scan_edge south

# placement
set place_density 0.65
set place_padding 1
set setup_margin 10
set repair_max_utilization 80
# electrical repair keeps 20% of slew and capacitance in hand, as the top does: at 0% the ready
# inputs' port buffers came out up to 8.5 ps over the 320 ps limit after extraction (signoff run
# of commit f84ee87), and at 10% eight far loads of one BUFx10 enable net with 79 loads and about
# 100 um of M2 and M3 reached 322.8 ps at FF (signoff run of commit 70aae41, run record 017)
set repair_margin 20

# routing: the partition keeps M7 and above for the top
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M6
set route_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# clock tree
set clock_buffer_sizes {4 8 12}
# sign-off's limit on clock-pin slew at typical for this kit, in ps
set clock_slew_limit 60.0
set sram_clock_pin_names {wclk rclk}
set hold_margin 10
# 8 ps of the constraints plus 25 ps at the SRAM clock pins
set sram_hold_uncertainty 33
