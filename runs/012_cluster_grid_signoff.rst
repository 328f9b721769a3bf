Partition: denser M5 grid, and the first signoff run of the rebuild
===================================================================

The partition was rebuilt from its floorplan with the M5 straps at a 2.16 um pitch in place of
4.32 um, and with the BUFx12 leaves on the SRAM clock pins of commit b8baa78, then signed off
whole (commit b826d2f). The drop map of the last run had its worst points at the ends of the
short rows beside the SRAMs, where the first M5 strap lay up to 2.5 um of 18 nm rail away and
the clock leaf buffers sit. At the new pitch no row end is more than 1.1 um from a strap.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 701 s
   FAIL  ir           2 of 3 items passed, 714 s
           fail pending/*: nothing fails under the pending row wss_cluster:ir: remove the row
   OPEN  clocks       12 of 15 items passed, 773 s
           fail slew/func/TT: 74.568 ps (at most 60), u_retire.retire_data[40]$_DFFE_PP_/CLK; 2 of 7929 pins over
   FAIL  slack        52 of 54 items passed, 307 s
           fail setup/func/SS: -0.005019 ns (at least 0), egr_ready to u_retire.u_egress.out_data[29]$_DFFE_PP_/D; 3 of 16578 endpoints miss, by 0.0132 ns in all
   SIGNOFF FAIL wss_cluster (not signed off): 25 passed; failed: ir, slack; open: clocks

The drop fell from 0.557% to 0.186% of 0.7 V, within the 0.40% share, and the detailed route
took 33 minutes on 10 threads with no violation left. Two misses remain.

The two flops over the clock slew limit hang on BUFx12 leaves that also carry an SRAM's clock
pins, 27 um and 48 um from the leaf buffer. The clock stage now gives each SRAM's pin pair a
buffer of its own beside the pins, fed from the net above the nearest leaf, so that no leaf
drives the wire to an SRAM edge.

The setup miss is the egress ready input, which drives 69 load enables of the egress output
register through one BUFx6f. The flow's timer read +5.1 ps on this path and signoff -5.0 ps,
since signoff counts the input budget from a register whose clock path takes the late derate.
The final stage now swaps the cells of every path under 15 ps of the flow's slack to SLVT
before its hold step, which keeps every wire; the OA211x2 in RVT on this path took 145 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff of commit 4741571
     - this run (commit b826d2f)
   * - IR drop, VDD / VSS
     - 0.539% / 0.557%
     - 0.186% (worst rail)
   * - clock slew at TT, worst
     - 76.6 ps, 34 pins over
     - 74.6 ps, 2 pins over
   * - setup slack at SS
     - +6.8 ps
     - -5.0 ps
   * - hold slack
     - +1.2 ps
     - +3.6 ps
   * - power
     - 20.8 mW
     - 20.9 mW
