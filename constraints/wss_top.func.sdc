# every pattern must name a port, so that a renamed port stops the flow instead of losing its budget
proc top_ports {args} {
  set ports {}
  foreach pattern $args {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      error "wss_top constraints: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  return $ports
}

# clocks
if {[info exists shift_period]} {
  foreach clock {tck hclk core_clk} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
  }
} else {
  # core_clk comes last, since synthesis maps the logic for the last literal period of this file
  create_clock -name tck -period 20000 [get_ports tck]
  create_clock -name hclk -period 2000 [get_ports hclk]
  create_clock -name core_clk -period 1111 [get_ports core_clk]
}
set core_period [get_property [get_clocks core_clk] period]
set hclk_period [get_property [get_clocks hclk] period]
set tck_period [get_property [get_clocks tck] period]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow's own constraints leave both test inputs free (wss_flow_test_free), so that repair
# also sees the shift paths into the scan flops.
if {![info exists ::wss_flow_test_free]} {
  if {[info exists shift_period]} {
    # shift mode: every scan mux selects the chain and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: reset synchronizers bypassed, resets straight from their pins
    set_case_analysis 1 [get_ports test_mode]
  } else {
    # functional mode: scan off, so the scan muxes pass functional data
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
  }
}

# The partitions' reorder window has 24 entries, so the top bit of the window field of their batch
# tags is always 0 and their views have no arc to that pin.
set_case_analysis 0 [get_pins u_cluster_*/stl_bout_tag[24]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
set tck_outside [at_mean_arrival tck]

# core clock: processor and egress ports
# The processors are aligned to the partitions' port flops, which the trees of both levels clocked
# 538 ps after the core_clk pin at SS in run record 016. The top's own registers were clocked
# 20 ps ahead of that point there, and the budget counts from their mean arrival.
set budget [expr {round(720.0 * $core_period / 1111)}]
set outer_inputs [top_ports pp_desc_ready* pp_cpl_data* pp_cpl_valid* egr_ready*]
set outer_outputs [top_ports pp_desc_data* pp_desc_valid* pp_cpl_ready* egr_data* egr_valid*]
set_input_delay {*}$core_outside -max $budget $outer_inputs
set_input_delay {*}$core_outside -min 0 $outer_inputs
set_output_delay {*}$core_outside -max $budget $outer_outputs
set_output_delay {*}$core_outside -min 0 $outer_outputs

# core clock: classifier intake
set budget [expr {round(500.0 * $core_period / 1111)}]
set intake_inputs [top_ports cls_desc_data* cls_desc_valid]
set intake_outputs [top_ports cls_desc_ready]
set_input_delay {*}$core_outside -max $budget $intake_inputs
set_input_delay {*}$core_outside -min 0 $intake_inputs
set_output_delay {*}$core_outside -max $budget $intake_outputs
set_output_delay {*}$core_outside -min 0 $intake_outputs

# scan chains: the last chain holds the fabric clock's flops, and every other chain runs through
# the partitions or the top's core clock flops. In shift mode they are budgeted as the intake. At
# speed the tester samples no scan port, so there they keep a fifth of the period only to stay
# timed, since a partition's chain ends up to 500 um from the west edge.
set scan_share [expr {[info exists shift_period] ? 0.45 : 0.2}]
set budget [expr {int(ceil($scan_share * $core_period))}]
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs [top_ports scan_in*]
set scan_outputs [top_ports scan_out*]
set fabric_scan_ports [top_ports scan_in\[$fabric_chain\] scan_out\[$fabric_chain\]]
set scan_inputs [lsearch -all -inline -not -exact $scan_inputs [lindex $fabric_scan_ports 0]]
set scan_outputs [lsearch -all -inline -not -exact $scan_outputs [lindex $fabric_scan_ports 1]]
set_input_delay {*}$core_outside -max $budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
set fabric_budget [expr {int(ceil($scan_share * $hclk_period))}]
set_input_delay {*}$hclk_outside -max $fabric_budget [lindex $fabric_scan_ports 0]
set_input_delay {*}$hclk_outside -min 0 [lindex $fabric_scan_ports 0]
set_output_delay {*}$hclk_outside -max $fabric_budget [lindex $fabric_scan_ports 1]
set_output_delay {*}$hclk_outside -min 0 [lindex $fabric_scan_ports 1]

# fabric clock: AHB-Lite slave
set budget [expr {round(1000.0 * $hclk_period / 2000)}]
set ahb_inputs [top_ports ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready]
set ahb_outputs [top_ports ahb_hreadyout ahb_hrdata* ahb_hresp]
set_input_delay {*}$hclk_outside -max $budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# test clock: JTAG
# The test controller drives TMS and TDI from the falling edge of TCK and samples TDO at the
# rising edge, with a tenth of the period for its pads and board on each side.
set board [expr {0.1 * $tck_period}]
set jtag_inputs [top_ports tms tdi]
set_input_delay {*}$tck_outside -clock_fall -max $board $jtag_inputs
set_input_delay {*}$tck_outside -clock_fall -min 0 $jtag_inputs
set_output_delay {*}$tck_outside -max $board [top_ports tdo]
set_output_delay {*}$tck_outside -min 0 [top_ports tdo]

# resets
# Each reset pin is asynchronous to every clock and enters its domain through a synchronizer, or
# resets the TAP directly. Its run to the first stage is bounded by one period of that domain,
# and it has no hold check, since its release may fall anywhere in the cycle.
set_input_delay {*}$core_outside 0 [top_ports core_rst_n]
set_input_delay {*}$hclk_outside 0 [top_ports hresetn]
set_input_delay {*}$tck_outside 0 [top_ports trst_n]
# asynchronous reset pins, bounded
set_max_delay $core_period -ignore_clock_latency -from [top_ports core_rst_n]
# asynchronous reset pins, bounded
set_max_delay $hclk_period -ignore_clock_latency -from [top_ports hresetn]
# asynchronous reset pins, bounded
set_max_delay [expr {0.5 * $tck_period}] -ignore_clock_latency -from [top_ports trst_n]
# asynchronous reset pins: no hold check
set_false_path -hold -from [top_ports core_rst_n hresetn trst_n]

# crossings
# The register handshake between hclk and core_clk and the BIST control between tck and core_clk
# carry a request and an acknowledge through synchronizers, with their data held still until the
# far side has seen the request. Each crossing is bounded by one core_clk period so that the data
# settles before the synchronized request, and has no hold check between unrelated edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# register handshake, core to fabric: bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# BIST control, test clock to core: bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# BIST status, core to test clock: bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# crossings: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
