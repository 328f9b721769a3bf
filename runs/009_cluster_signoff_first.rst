Cluster partition: first whole signoff runs
===========================================

``signoff run signoff/wss_cluster.toml`` ran whole on the final database of run 004, with
eight cores, in 17 minutes. It failed ten checks:

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        fail outputs: 1 of 545 outputs differ from the synthesised netlist: stl_bout_tag[24]
   FAIL  parasitics   fail SS: 16 of 40096 loaded nets have no or partial parasitics (unrouted or open?): _01534_, _02244_, _02328_, scan_in[3], scan_in_chain[1] and 11 more
   FAIL  slack        fail hold/func/FF: -0.019319 ns (at least 0), scan_in[3] to u_retire.u_cx_in.entry[1][2]$_DFFE_PP_/SI; 2 of 16578 endpoints miss
   FAIL  clocks       fail slew/func/TT: 76.599 ps (at most 60), u_retire.reserve_valid$_SDFF_PN0_/CLK; 34 of 7929 pins over
   ERROR power        error run: the parasitics do not fit the layout (instance scan_out_buffer\[2\]:A not found)
   FAIL  gatesim      fail synth/test=workload: fails from ones: %Error: wss_batch_xbar.sv:149: Assertion failed in wss_tb.dut.u_batch_xbar.g_dest[0]

Structure, equiv, rtl, parasitics, power and ir all followed from the scan names of run 004.
With the routed database renamed, the second run (same layout) passed equiv, rtl,
parasitics, power, electrical, routing, drc and lvs, and showed what the names had hidden:

.. code-block:: text

   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": stl_bout_tag[24]
   FAIL  slack        fail hold/func/FF: -0.004483 ns (at least 0), scan_in[3] to u_retire.u_cx_in.entry[1][2]$_DFFE_PP_/SI; 1 of 16578 endpoints miss
   FAIL  ir           fail drop/VDD: 0.53914 % (at most 0.4), 3.77 mV at clkbuf_leaf_54_core_clk_regs (33.48, 55.89)
                      fail drop/VSS: 0.55686 % (at most 0.4), 3.9 mV at clkbuf_leaf_54_core_clk_regs (33.48, 56.16)
   FAIL  clocks       fail slew/func/TT: 76.599 ps (at most 60), u_retire.reserve_valid$_SDFF_PN0_/CLK; 34 of 7929 pins over
   figures: ... cell_area_um2=5968.9 wire_length_um=2.413e+05 power_mw=20.848 period_ns=1.111 setup_slack_ns=0.006824 hold_slack_ns=-0.004483

Causes and what followed:

- ``stl_bout_tag[24]`` is the top bit of the 6-bit window index in the tag, which stays 0
  with a reorder window of 24 entries. It is listed under ``[[allow]]`` with that reason.
  ``test_mode`` is read nowhere in the partition and is listed the same way.
- The one hold miss is the scan input of chain 3 into its first flop, whose clock comes
  20 ps after the mean arrival that the input's minimum delay counts from. The final stage now
  gives the buffers and the end flop of a failing hold path the RVT flavour, which keeps
  every wire (run 010).
- The 34 clock pins over the slew limit hang on the six leaves that also carry the SRAM
  clock pins. On the routed database, BUFx8 in SLVT on those leaves still gave 70.6 ps and
  BUFx12 in SLVT 57.4 ps, which needs a new placement of the leaf buffers. The tree now puts
  the largest buffer on those leaves; that takes a rebuild from the tree.
- The IR drop peaks in the SRAM row, at a leaf clock buffer in the channel between the
  first two SRAMs. The grid's M5 and M6 straps must be made denser or wider there, which
  takes a new floorplan.
- The gate-level simulations fail in the top's bench, where the batch crossbar's
  assertion of one victim per thief fires in every run that starts with every flop at one.
  The synthesized netlist fails the same way as the routed one, so the layout is not the
  cause.

The clock latency of the port registers was 372.5 ps at the slow corner by signoff's
measure, 222 ps after the partition's pin, with a port skew of 17 ps against the 55 ps
allowed.
