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

# core clock at the scan shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# the plan's estimate of the top's tree ahead of this pin, as in functional mode; it shifts no slack
set_clock_latency -source 150 [get_clocks core_clk]

# shift mode: every scan mux selects the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: test bypasses on
set_case_analysis 1 [get_ports test_mode]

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

# scan chain ports: chained through the spine, with the spine ports' share of the cycle (600 of 1111 ps)
set scan_inputs [cluster_ports scan_in*]
set scan_outputs [cluster_ports scan_out*]
set_input_delay {*}$outside -max 5400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# processor and egress ports: the same share of the cycle as in functional mode, 740 of 1111 ps
set outer_inputs [cluster_ports pp_desc_ready* pp_cpl_data* pp_cpl_valid* egr_ready]
set outer_outputs [cluster_ports pp_desc_data* pp_desc_valid* pp_cpl_ready* egr_data* egr_valid]
set_input_delay {*}$outside -max 6660 $outer_inputs
set_input_delay {*}$outside -min 0 $outer_inputs
set_output_delay {*}$outside -max 6660 $outer_outputs
set_output_delay {*}$outside -min 0 $outer_outputs

# spine and control ports: the same share of the cycle as in functional mode, 600 of 1111 ps
set spine_inputs [cluster_ports core_rst_n cfg_* sts_sel* bist_start in_desc_data* in_desc_valid stl_grant_* stl_bin_* cx_in_valid cx_in_tag* cx_in_data* cx_out_ready]
set spine_outputs [cluster_ports sts_data* sts_init_done bist_done bist_fail* in_desc_ready stl_load* stl_req stl_bout_* cx_out_valid cx_out_home* cx_out_tag* cx_out_data* cx_in_ready]
set_input_delay {*}$outside -max 5400 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 5400 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
