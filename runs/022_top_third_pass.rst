Top: third pass on the signed-off partition, with split clock leaves, the electrical ECO and the ready inputs' flow budget
=======================================================================================================================

The top was rebuilt from synthesis in the clean clone of commit ee86674 by ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``, on the partition views of run 021. Its detailed route was
killed once by the kernel's OOM killer beside run 020's router (run 020), and ``make signoff``
was started again in the same folder, which took the top on from its detailed route (60
minutes at 8 threads, peak 22.7 GB). The changes against run 018, each from one of its misses:

* Clock tree: after the tree builder, each leaf whose sinks spread over more than 100 um
  (width plus height) gets a twin buffer of the same cell on the same parent net, which takes
  the sinks beyond the widest gap; every sink keeps its depth (``reports/cts_leaves.txt``).
  Four leaves were split, two of them ``hclk``'s (160.8 and 159.4 um wide), two ``core_clk``'s.
  The register balancing that follows put 121 delay buffers (124 in run 018).
* Final ECO: the driver of each net with a slew or capacitance miss takes the SLVT cell of its
  footprint (``flow/lib/electrical_eco.tcl``): 37 RVT INVx1 crossbar outputs, none left.
* The top's flow constraints (not signoff's) repair the processor ready inputs against 45 ps
  more than their 720 ps budget, for the derate that flat timing puts on both levels' trees
  (run 019). At global route the ready inputs were 6.7 ps short of that, each on its input
  buffer alone (a BUFx6f SLVT); no hold buffer stands on them any more.

.. code-block:: text

   clock: 4 clock leaves split
   clock: 121 delay buffers ahead of early registers
   final eco: 37 drivers swapped to SLVT for 37 slew or capacitance misses (0 pin names not found), 0 misses left (0 not found)
   [INFO DRT-0199]   Number of violations = 0.
   (signoff run inside make signoff)
   FAIL  electrical   19 of 20 items passed, 286 s
           fail pending/*: nothing fails under the pending row wss_top:electrical: remove the row
   PASS  clocks       33 of 33 items passed, 873 s
   (second whole run, with the pending rows removed, at the time of this record)
   PASS  electrical, slack, clocks (33 of 33), ir, gatesim (24 of 24), lvs, routing, mutants, coverage (5 of 5)
   drc, levels, record: not finished

The signoff run inside ``make signoff`` had passed every check but ``drc`` and ``levels``
when it was stopped by hand in its DRC step: ``electrical`` had failed only on its pending
row, which the run showed closed. The rows ``wss_top:electrical``, ``wss_top:clocks`` and
``wss_top:levels`` were removed, and the top was signed off whole again on the same build
(``signoff run signoff/wss_top.toml --record -j 6 --out build/signoff/wss_top_rerun``).
The checks across both levels (run 023) read the first run's outputs; that they equal the
second run's was not compared. The second run had not finished its DRC, ``levels`` and
``record`` checks when this record was written, so the top's verdict is not yet known, and
``make top-views`` (added in commit 5dcfb75) was not run on this build.

Figures of the second run (``timing/*/sta.tsv`` and the checks' lines), against run 018:

.. list-table::
   :header-rows: 1

   * - figure
     - run 018 (commit 70aae41)
     - this run (commit ee86674)
   * - setup slack at SS (func, mbist), with partition views
     - +29.9 ps
     - +43.5 ps (TT +115.7, FF +148.9)
   * - hold slack
     - +0.6 ps at FF
     - +5.4 ps at FF (SS +15.8, TT +11.1)
   * - clock slew at TT
     - 77.5 ps on 5 hclk pins
     - within 60 ps (``clocks`` 33 of 33)
   * - slew at SS, worst
     - 386.1 ps, 38 pins over
     - 319.8 ps, none over
   * - static drop, VDD / VSS (from the ``ir`` outputs, run 023's sum)
     - 0.317% / 0.299%
     - 2.02 mV (0.29%) / 2.10 mV (0.30%)
   * - cells, cell area
     - 36,152, 5,409.4 um2
     - 36,275, 5,434.2 um2
   * - SLVT share
     - 9.0%
     - 9.2% (flow's final summary)
