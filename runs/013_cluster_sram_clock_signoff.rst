Partition: SRAM clock buffers, final SLVT swaps, and the signoff run that the top reads
=======================================================================================

The partition was rebuilt from synthesis on commit f84ee87, with each SRAM's clock pins on a
BUFx4 of their own beside the pins and the final stage's SLVT swap of paths under 15 ps (both
from commit 870ff68), then signed off whole. Its views are the ones that the top of run 015
was built and signed off with. The stages ran with 8 threads and the detailed route with 14.

.. code-block:: text

   final eco: 27 cells swapped to SLVT, setup WNS 16.284085256455015 ps
   [INFO DRT-0199]   Number of violations = 0.
   PASS  drc          3 of 3 items passed, 814 s
   FAIL  electrical   13 of 19 items passed, 214 s
           fail slew/func/SS: 8 pins over; worst u_retire.g_window[20].u_data_gate.u_icg/SE 0.3223 ns (at most 0.32)
           fail slew/func/FF: 25 pins over; worst _39548_/B 0.3285 ns (at most 0.32), _39406_/A1 0.3284 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 843 s
           fail drop/VDD: 0.45671 % (at most 0.4), 3.2 mV at sram_clock_buffer_1 (81.783, 62.91)
   PASS  gatesim      24 of 24 items passed, 875 s
   SIGNOFF FAIL wss_cluster (not signed off): 24 passed; failed: ir, slack, clocks, electrical

``slack`` and ``clocks`` failed only on their pending rows, which this run showed to be closed:
setup is +8.5 ps at SS (-5.0 ps in run 012) and the worst clock slew at TT is 36.6 ps
(74.6 ps). The rows were removed. The scan shift simulation flushed all four chains (1,982 to
1,983 flops, 256 bits each, none wrong), the four-state run found no unknown control output,
and SLVT is 7.0% of 40,120 cells.

Two new misses came with the SRAM clock buffers and the extracted wires. The worst drop point
is a row end beside the SRAM ``u_issue.u_table_r``, where ``sram_clock_buffer_1`` and the BUFx12
leaf ``clkbuf_5_25__f_core_clk_regs`` sit between x = 81.1 and 82.0 um, on the rail beyond the
row's last M5 strap at 80.1 um. The slew misses are small (2.3 ps at SS, 8.5 ps at FF) and lie
on nets whose global-route estimate was under the limit. Run 014 records the ECO tried for
both.

The SRAMs' clock pins are clocked 435 ps after the partition's pin at SS, 60 ps after the
registers' mean (375.6 ps). Their typical-only view makes every path through an SRAM pin an
estimate, and those paths met timing with that skew.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 (commit b826d2f)
     - this run (commit f84ee87)
   * - setup slack at SS
     - -5.0 ps
     - +8.5 ps
   * - hold slack
     - +3.6 ps
     - +4.6 ps
   * - clock slew at TT, worst
     - 74.6 ps, 2 pins over
     - 36.6 ps
   * - port register skew at SS
     - 17 ps
     - 16.0 ps (limit 55.6)
   * - IR drop, worst rail
     - 0.186%
     - 0.457% (VDD), 0.300% (VSS)
   * - slew misses
     - none
     - 8 pins at SS, 25 at FF
   * - power
     - 20.9 mW
     - 20.9 mW
   * - cell area
     - 5,992.6 um2
     - 5,984.7 um2 (40,120 cells)
   * - detailed route
     - 33 min, 10 threads
     - 51 min, 14 threads
