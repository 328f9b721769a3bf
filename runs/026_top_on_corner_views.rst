Both levels on the SRAM corner views: the top rebuilt on run 025's partition
============================================================================

The top was rebuilt from synthesis on the partition of run record 025 (SRAM corner views,
closed by the final stage's ECO), and both levels were judged by ``make signoff``. This run
records the figures of that pass in ``runs/signoff.csv``; it is not the untouched run of
release 1.0, since the partition's database was copied in from run 025's build.

How it ran
----------

Folder ``/var/cache`` ``t6``, 2026-12-24 from 09:00 UTC: a clean clone of commit 99825d1, run
025's signed-off partition (``final.odb``, DEF, SPEF, netlist, GDS and views) copied into its
empty build folder, then::

    taskset -c 0-7 make -j2 -o build/wss_cluster/final.odb signoff THREADS=7 SIGNOFF_ARGS=--record

The top's flow: synthesis 09:01, placement 09:30, tree 09:32, global route 09:37 (setup -6.2
ps and hold +0.2 ps on the flow's timer after repair), detailed route to about 10:55 beside the
partition's signoff run. The final ECO ended at setup +13.6 ps and flow hold -1.9 ps at
``pp_desc_ready[17]`` into ``u_cluster_4``; signoff reads that path at +2.8 ps hold at FF.

Result
------

.. code-block:: text

   SIGNOFF PASS wss_cluster   27 checks   setup +2.1 ps SS, hold +2.3 ps FF, 21.07 mW
   SIGNOFF PASS wss_top       28 checks   setup +48.5 ps SS, hold +2.8 ps FF, 172.29 mW
   PASS scan_sim, xcheck, vt at both levels; steal_latency; flat_timing; port_skew_levels;
        ir_sum; levels_faults
   FAIL views_wss_top (2)

.. list-table::
   :header-rows: 1

   * - figure
     - wss_cluster
     - wss_top
   * - setup, func SS
     - +2.1 ps
     - +48.5 ps
   * - hold, func FF (TT, SS)
     - +2.3 ps (+12.9, +21.4)
     - +2.8 ps (+7.8, +10.5)
   * - setup, shift SS
     - +3.0 ns
     - +3.2 ns
   * - power, peak workload window
     - 21.07 mW
     - 172.29 mW with the eight partitions
   * - static drop at 1.0 times power
     - 0.182% (1.28 mV)
     - 0.327% (2.29 mV)
   * - die, cell area, placed cells
     - 13,183.8 um2, 5,995.4 um2, 40,870
     - 190,813.7 um2, 5,450.7 um2, 36,742
   * - synthesis cells (logic cells)
     - 32,079 (29,742)
     - 24,656 (21,621)
   * - wire length
     - 239,496 um
     - 907,930 um
   * - mutants, all and control
     - 96.7%, 95.0%
     - 86.7%, 100%

Across both levels (``make flat-timing port-skew-levels ir-sum``, inside the run): flat setup
+2.2 ps at SS (``egr_ready[7]`` into ``u_cluster_7``'s egress register), flat hold +2.8 ps at
FF, +7.8 ps at TT and +10.5 ps at SS, in all three modes, no failing endpoint; port register
skew across the eight partitions 24.0 ps against 55.6 ps; summed static drop at 1.25 times
power 4.46 mV on VDD and 4.23 mV on VSS against 19 mV.

The failed step
---------------

``views_wss_top`` runs ``make top-views`` in a make of its own. The ``-o`` option of the
command line applies only to the outer make, so the inner one found the partition's synthesis
older than the kit that the clean clone had just built, ran the partition's synthesis and final
stage again in the build folder while the levels' checks read it, and ended in the hold ECO's
detailed route (its log stops at 11:35), with status 2 for the step; the partition's
``final.odb`` was no longer in the folder afterwards. The signoff run of the partition had
copied its layout at 09:01, before this, and judged run 025's database. The top's views were
written afterwards from the same top database by ``make -o build/wss_top/final.odb -o
build/wss_top/views.hash top-views`` (15:05 to 15:10), and the partition's final files were
copied again from run 025's build, for the hand-off pages below. A run without ``-o`` does not
meet this: the step is judged again in the untouched run of release 1.0.

Hand-off pages from this build
------------------------------

``make handoff HANDOFF_RECORD=026`` and ``make handoff-reports REPORT_RECORD=026`` (commit
99825d1's scripts) wrote the package (64 files, manifest in ``doc/handoff_manifest.txt``), the
IR maps at 1.25 times power (``doc/ir_maps.rst``), the timing of every mode and corner
(``doc/timing_modes.rst``) and the processors' clock alignment (``doc/clock_alignment.rst``).
They stand until the release build replaces them.
