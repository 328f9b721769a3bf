# every pattern must name a port, so that a renamed port stops the flow instead of losing its budget
proc cluster_ports {args} {
  set ports {}
  foreach pattern $args {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      error "wss_cluster constraints: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The processors are aligned to the mean clock arrival at the partitions' port flops, and every port
# budget below counts from that arrival (at_mean_arrival), so this source latency shifts no slack: it
# is the plan's estimate of the top's tree ahead of this pin. The routed top's trunk takes about
# 340 ps at SS (run record 011), which the flat timing across both levels measures.
set_clock_latency -source 150 [get_clocks core_clk]

# The flow's own constraints leave both test inputs free (wss_flow_test_free), so that repair
# also sees the shift paths into the scan flops.
if {![info exists ::wss_flow_test_free]} {
  # functional mode: scan off, so the scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: test bypasses off
  set_case_analysis 0 [get_ports test_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only
set sram [get_lib_cells -quiet */fakeregfile_128x64]
if {![llength $sram]} {
  error "wss_cluster constraints: no liberty cell fakeregfile_128x64"
}
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# processor and egress ports: the top's 720 ps plus 20 ps for its wire from this pin to the die edge.
# The inputs keep 35 ps more: flat timing of both levels derates the top's tree ahead of this pin
# (345 ps at SS) by 5% late at the budget's register and 5% early at the capture flop, with no
# common path to credit, which this level alone does not see (run record 016: the ready inputs
# missed setup by 31.1 ps there).
# Their early side counts from 35 ps before the arrival here: the top's signoff read hold 21.4 ps
# short at FF on these inputs and the flat timing 11.9 ps (run records 015 and 016), where the top
# reaches this pin through a single buffer and this partition's own hold margin on the paths was
# near zero. At -50 ps the ready inputs' paths to the descriptor buffer could not meet both
# setup and hold, since the same enable tree carries both.
set outer_inputs [cluster_ports pp_desc_ready* pp_cpl_data* pp_cpl_valid* egr_ready]
set outer_outputs [cluster_ports pp_desc_data* pp_desc_valid* pp_cpl_ready* egr_data* egr_valid]
set_input_delay {*}$outside -max 775 $outer_inputs
set_input_delay {*}$outside -min -35 $outer_inputs
set_output_delay {*}$outside -max 740 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs

# intake, steal and completion crossbar ports: a spine register and its run along the spine take 600 ps
set spine_inputs [cluster_ports in_desc_data* in_desc_valid stl_grant_* stl_bin_* cx_in_valid cx_in_tag* cx_in_data* cx_out_ready]
set spine_outputs [cluster_ports in_desc_ready stl_load* stl_req stl_bout_* cx_out_valid cx_out_home* cx_out_tag* cx_out_data* cx_in_ready]
set_input_delay {*}$outside -max 600 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 600 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# reset, configuration, status and bist ports: registers of the spine, budgeted as the other spine ports
set control_inputs [cluster_ports core_rst_n cfg_* sts_sel* bist_start]
set control_outputs [cluster_ports sts_data* sts_init_done bist_done bist_fail*]
set_input_delay {*}$outside -max 600 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 600 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# scan chain ports: chained through the spine like the control ports
set scan_inputs [cluster_ports scan_in*]
set scan_outputs [cluster_ports scan_out*]
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
