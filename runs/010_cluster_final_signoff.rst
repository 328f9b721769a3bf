Cluster partition: final hold swaps and signoff
===============================================

The final stage now ends with a hold step that needs no new wires. After extraction it
takes each path that misses hold and gives its buffers and inverters, and the scan flop at
its end, the RVT flavour, whose cells have the same footprint and pins as LVT and SLVT.
RVT is the slowest flavour, and its SDFHx1 asks 1.7 ps of hold at SI against 5.0 ps in LVT.
On the database of run 004 this swapped two cells:

.. code-block:: text

   final hold: 2 cells swapped to RVT, hold WNS -0.9908740534372895 ps
   final hold: u_retire.u_cx_in.entry\[1\]\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L
   final hold: scan_in_buffer_3 BUFx2_ASAP7_75t_L

The whole signoff run on that database then passed 24 checks, among them slack in every
mode at SS, TT and FF, equiv, rtl, structure, parasitics, electrical, routing, drc, lvs and
power, and failed three:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 716 s
           fail synth/test=workload: fails from ones: %Error: wss_batch_xbar.sv:149: Assertion failed in wss_tb.dut.u_batch_xbar.g_dest[0]: 'assert' failed.
   FAIL  ir           0 of 2 items passed, 806 s
           fail drop/VDD: 0.53914 % (at most 0.4), 3.77 mV at clkbuf_leaf_54_core_clk_regs (33.48, 55.89)
           fail drop/VSS: 0.55686 % (at most 0.4), 3.9 mV at clkbuf_leaf_54_core_clk_regs (33.48, 56.16)
   FAIL  clocks       12 of 15 items passed, 882 s
           fail slew/func/TT: 76.599 ps (at most 60), u_retire.reserve_valid$_SDFF_PN0_/CLK; 34 of 7929 pins over
   figures: ... cell_area_um2=5968.9 wire_length_um=2.413e+05 power_mw=20.848 period_ns=1.111 setup_slack_ns=0.006824 hold_slack_ns=0.001206
   SIGNOFF FAIL wss_cluster (not signed off): 24 passed; failed: gatesim, ir, clocks

.. list-table::
   :header-rows: 1

   * - figure
     - signoff run 2
     - signoff run 3
   * - setup slack (ps)
     - +6.8
     - +6.8
   * - hold slack (ps)
     - -4.5
     - +1.2
   * - checks failed
     - gatesim, structure, ir, slack, clocks
     - gatesim, ir, clocks

What stays open:

- Clock slew at the typical corner, 76.6 ps against 60 ps on 34 flops. They share the six
  leaves that also carry the SRAM clock pins. Tried on this routed database, BUFx8 in SLVT
  on those leaves read 70.6 ps and BUFx12 in SLVT 57.4 ps. The tree now gives those leaves
  a BUFx12 of its own flavour (LVT). A rebuild from the placement of this run with that tree
  reached global route (WNS +10.4 ps, hold +10.0 ps, no overflow), where the typical-corner
  slew with placement estimates read 55.7 ps and no pin over 60, against 73.7 ps and 34 pins
  for this database by the same measure. Its detailed route was stopped unfinished, so the
  fix is not shown after routing or by signoff.
- IR drop of 0.54% (VDD) and 0.56% (VSS) against the partition's 0.40%, at 20.8 mW, worst in
  the channel between the first two SRAMs. The grid needs denser or wider M5 and M6 straps
  over the SRAM row, which takes a new floorplan.
- The gate-level simulations. Every run that starts with every flop at one stops at the
  top's batch crossbar assertion of one victim per thief (``wss_batch_xbar.sv`` line 149),
  with the synthesized netlist as with the routed one, so the layout is not the cause.

The hold swaps left setup unchanged at +6.8 ps. The views for the top were written again
from this database. On it, ``make scan-sim`` flushed 256 bits through each of the four chains
without an error (``SCAN SHIFT PASS``), and ``make xcheck`` on its netlist found all 10
control outputs known for 400 cycles after reset (``XCHECK PASS``).
