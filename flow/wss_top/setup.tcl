# design
set design wss_top
set macros {}
set sdc_modes {func shift mbist}
set sdc_main constraints/wss_top.func.sdc
set sdc_flow constraints/wss_top.flow.sdc

# hardened partitions, from the partition's own flow unless PARTITION_VIEWS names other views
set partition wss_cluster
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
} else {
  set partition_views $::env(BUILD)/wss_cluster/views
}
set block_lefs [list $partition_views/$partition.lef]
set block_libs [list $partition_views/${partition}_%CORNER%.lib]
# Yosys reads this file too, and there the partition is a black box from its slow view.
if {[info commands read_slang] ne ""} {
  read_liberty -lib [string map {%CORNER% SS} [lindex $block_libs 0]]
}

# cells: the first flavour gives the flops and the clock buffers
set flavours {LVT RVT SLVT}
set slvt_share_max 0.32

# synthesis
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_corner SS
set synth_adders 0
set synth_flatten 1

# floorplan
# The spine carries the steal and completion buses of four partitions on each side of the
# crossbars along M6, at this share of the tracks. Bands at the north and south edges hold the
# processor and egress port buffers.
set channel_max 12.0
set spine_track_use 0.8
set band_rows 10
set core_margin_rows 2
set partition_halo {1.08 0.27}
set tap_distance 25

# scan: three chains on core_clk and one on hclk, stitched after global placement from the
# west edge, where the scan ports sit
set scan_enable scan_en
set scan_clocks {core_clk hclk}
set scan_chains {core_clk {32 33 34} hclk {35}}
set scan_edge west

# placement
set place_density 0.60
set place_padding 1
set setup_margin 10
set repair_max_utilization 80
# Electrical repair keeps 20% of slew and capacitance in hand, and no driver takes more than
# 120 um of wire: crossbar outputs at the spine's centre drove up to 230 um of M6 to a partition's
# pin from an INVx2, read 341 ps of slew at global route and 530 ps after extraction (signoff run
# of commit fb051e7).
set repair_margin 20
set max_wire_length 120

# routing: signals up to M7, M8 and M9 carry power only
set min_routing_layer M2
set min_clock_layer M4
set max_routing_layer M7
set route_adjustment 0.25
set route_iterations 64
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# clock tree
set clock_buffer_sizes {4 8 12}
set register_delay_buffers 0
# registers clocked more than this many ps before the mean at SS get delay buffers (clock.tcl)
set register_early_max 25
# a clock leaf whose sinks spread over more than this many um (width plus height) is split in two
# (clock.tcl): hclk's widest leaf spanned 163 um, the widest core_clk leaf 132 um
set leaf_span_max 100
set hold_margin 10
