Untouched make signoff of 222fd0e: the partition signs off, and global-route hold buffers in rounds
======================================================================================================

This run was to be the untouched ``make signoff`` of release 1.0. Every one of its 14 steps
passed, both levels signed off inside it with the record check judged, and no step was started by
hand; but its clone was moved to a later commit during the run (below), and it took 4 hours 59
minutes, chiefly because the partition's hold ECO routed the whole block a second time. Commit
8b63409 aims to remove that second route on the same tree (section Hold buffers at global route
in rounds).

How it ran
----------

Folder ``/var/cache`` ``rel7``: a clean clone of commit 7b617ee with an empty build folder, from
15:04 UTC on 2026-12-24::

    make -j2 signoff THREADS=12 ROUTE_THREADS=12

A first start one minute earlier with ``THREADS=7`` was stopped in synthesis and its build folder
removed. At 15:55:55, while the partition was in detailed routing, the clone was fast-forwarded to
222fd0e, which changes ``flow/wss_cluster/hold_eco.tcl`` (comments) and
``flow/wss_cluster/hold_eco_route.tcl``, read only by the final stage, which had not started; the
stage hashes of synthesis to detailed routing are the same at both commits. The run is therefore
that of 222fd0e in every stage that read a changed file, but it is not a clean clone of one
commit from start to end, and it does not close the untouched run.

The partition
-------------

.. code-block:: text

   synth 15:05  floorplan 15:05  place 15:09  cts 15:11  grt 15:15     (end times)
   grt:    setup +2.0 ps, hold +3.0 ps (flow timer), one buffer at port 0's out_data[53]
   route:  15:15 to 16:23, 66 min at 12 threads, violations 15446, 2587, 1923, 44, 7, 7, 0
   final_eco:  setup +7.8 ps, hold +3.0 ps after the swaps
   hold_eco:   1 flop under 6 ps: u_dispatch.g_port[0].u_desc.out_data[6]/D, on hold_eco_013110
   hold_eco_route (attempt 1): wires of 41058 signal nets removed, routed within the saved
               guides, 16:32 to 17:27, 58 min, violations 15376, 2649, 1850, 73, 9, 9, 0
   final_eco_after_hold: setup +12.1 ps, hold +6.5 ps (flow timer)
   SIGNOFF PASS wss_cluster: 28 passed, record 19 of 19 against runs/signoff.csv

Signoff of the partition (``build/signoff/wss_cluster``, inside ``make signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 026 (run 025's partition)
     - this run
   * - setup, func SS
     - +2.1 ps
     - +12.8 ps
   * - hold, func FF (TT, SS)
     - +2.3 ps (+12.9, +21.4)
     - +3.3 ps (+12.3, +21.7)
   * - setup, shift SS
     - +3.0 ns
     - +3.0 ns
   * - power, peak workload window
     - 21.07 mW
     - 21.07 mW
   * - static drop, VDD
     - 0.182% (1.28 mV)
     - 0.182% (1.27 mV)
   * - cell area, placed cells
     - 5,995.4 um2, 40,870
     - 5,998.3 um2, 40,908
   * - wire length
     - 239,496 um
     - 239,579 um
   * - port register skew, SS; clock slew at registers, TT
     - 21.2 ps; 49.8 ps
     - 21.2 ps; 50.5 ps

Scan shift through the four chains (``SCAN SHIFT PASS``), the four-state run (``XCHECK PASS``) and
the SLVT share (6.4%) pass on its final database, inside the same ``make signoff``.

The stages are the same at any thread count
-------------------------------------------

Folder ``b6`` holds the same partition flow built at ``THREADS=7`` (its synthesis to tree copied
from an earlier build of the same scripts). Its ``cts.odb`` and ``route.odb`` are byte for byte
those of this run at 12 threads, and its final stage chose the same flop and the same buffer
name. A later clean run of the same commit therefore rebuilds these databases exactly, and the
record check judges it against the same figures.

The hold ECO's detailed route
-----------------------------

Commit 7b617ee ran the hold ECO's detailed route from the saved global route with every
untouched wire kept. On ``b6`` its first attempt stopped after about 6 minutes on DRT-1231 at
``u_retire.g_window[0].data[4]/SE`` (net ``net5349``); the second, with that net's wires removed,
read 751, 731 and 729 violations after three iterations (231 metal spacing on M1, 498 on M2)
and was stopped: with its old wires, the router recomputes the pins' access and cannot clear
what it finds beside them. Commit 222fd0e removes every signal wire before that route, as run
025's second attempt had by accident; in this run that route needed one attempt and converged
in 58 minutes.

Hold buffers at global route in rounds
--------------------------------------

The flop that took the hold ECO, port 0's ``out_data[6]``, read +3.0 ps hold and +13.2 ps setup
at the end of the global route stage (this run's ``grt.odb``, read again with the stage's own
parasitics). The stage had chosen its hold buffers once, before the repair that follows them, and
that repair took ``out_data[6]`` under the 6 ps target; its 13.2 ps of setup was also under the
15 ps that the stage asked for a buffer. Commit 8b63409 chooses the ends again after each repair,
up to three rounds, with 10 ps of setup (the buffer's 8 ps at signoff and 2 ps for the detailed
route's wires). On this run's tree (folder ``b6``, same ``cts.odb``):

.. code-block:: text

   round 1: u_dispatch.g_port[0].u_desc.out_data[53] on grt_hold_013019
            (port 1's out_data[38] and out_data[50] left: setup 8.7 and 8.2 ps)
   round 2: port 0's out_data[6], port 2's out_data[36], [34], [40]
   round 3: none under 6 ps
   grt:     setup +1.9 ps, hold +7.6 ps (flow timer; before: +2.0 ps, +3.0 ps)

The detailed route of that tree was started at 17:00, and stopped by the kernel's OOM killer at
about 17:33 while this run's signoff and the top's floorplan ran beside it (16.7 GB); it was
started again at 17:51 at lower priority, with 6 threads, and stopped by the OOM killer again
at iteration 0 beside the top's detailed route of this run (about 19 GB). Whether the hold ECO
still fires after this tree's detailed route is therefore not known from this session; a clean
run of 8b63409 rebuilds the same tree and answers it.

The top
-------

The top was built on this partition's views inside the same ``make signoff``:

.. code-block:: text

   synth 17:32  floorplan 17:38  place 17:54  cts 17:56  grt 18:01     (end times)
   place:  setup +71.6 ps, hold -8.9 ps;  cts: setup +3.3 ps, hold +4.9 ps
   grt:    setup +5.7 ps, hold +3.4 ps (run 026: -6.2 ps, +0.2 ps)
   route:  18:01 to 18:53, 50 min of routing at 12 threads, 23.2 GB at peak,
           violations 12845, 2239, 1642, 119, 0
   final_eco: 0 cells to SLVT, setup +16.3 ps, hold +3.2 ps (flow timer; run 026: +13.6, -1.9)
   36,660 cells, 5,436.3 um2 of cells, 9.2% SLVT, 58.4% utilization

Its ``signoff run`` ran from 18:56 to 19:39 (43 minutes at ``-j 12``, DRC the longest at 2,604 s):

.. code-block:: text

   SIGNOFF PASS wss_top: 29 passed, record 20 of 20 against runs/signoff.csv

.. list-table::
   :header-rows: 1

   * - figure
     - run 026
     - this run
   * - setup, func SS
     - +48.5 ps
     - +57.7 ps
   * - hold, func FF (TT, SS)
     - +2.8 ps (+7.8, +10.5)
     - +3.2 ps (+11.1, +13.0)
   * - setup, shift SS
     - +3.2 ns
     - +3.2 ns
   * - power, peak workload window, with the eight partitions
     - 172.29 mW
     - 172.22 mW
   * - static drop, VDD
     - 0.327% (2.29 mV)
     - 0.336% (2.35 mV)
   * - cell area, placed cells
     - 5,450.7 um2, 36,742
     - 5,436.3 um2, 36,660
   * - wire length
     - 907,930 um
     - 905,887 um
   * - port register skew, SS; clock slew at registers, TT
     - (not read)
     - 37.5 ps; 33.9 ps

Scan shift through the 36 chains from the top's ports, the four-state run, the SLVT share, the
steal loop latency and the top's views (``views_wss_top``, which this time rebuilt nothing) ran
beside it inside the same ``make signoff``.

Across both levels, inside the same run: flat setup +17.0 ps at SS (``pp_cpl_data[90]`` into
``u_cluster_0``), flat hold +3.2 ps at FF, +11.1 ps at TT and +13.0 ps at SS, in all three modes,
no failing endpoint; port register skew across the eight partitions 18.4 ps (spread of their
means 7.7 ps) against 55.6 ps; summed static drop at 1.25 times power 4.53 mV on VDD and 4.43 mV
on VSS against 19 mV; the levels' fault cases refused.

.. code-block:: text

   PASS signoff_wss_cluster   PASS scan_sim_wss_cluster  PASS xcheck_wss_cluster  PASS vt_wss_cluster
   PASS signoff_wss_top       PASS scan_sim_wss_top      PASS xcheck_wss_top      PASS vt_wss_top
   PASS steal_latency         PASS views_wss_top         PASS flat_timing         PASS port_skew_levels
   PASS ir_sum                PASS levels_faults
   make signoff: every step passed                        (20:03, 4 h 59 min after the start)

So every step of ``make signoff`` passed, with no step started by hand and the record check judged
at both levels. What keeps this run from closing the untouched run of release 1.0 is the
fast-forward during the run, and that the closing commit's global route (8b63409) differs from
the one that built this partition.

Signoff's release bars on run 026's build
-----------------------------------------

To learn whether ``make signoff`` can run with ``--release`` (``make release``), the partition of
run 026's build (folder ``t6``) was judged with ``signoff run signoff/wss_cluster.toml --release``
from 16:37: SIGNOFF PASS, 28 checks, the record check 19 of 19. The project's own row
``cells_limit`` in ``signoff/pending`` is not signoff's and does not stop it. The top's
``--release`` run on the same build, started at 17:25 at low priority beside this run, had passed
every check that it had finished (mutants at 6,022 s) when it was stopped at 20:04 without a
verdict, to leave the machine to the hand-off of this build.

Hand-off pages from this build
------------------------------

After the run, ``make handoff HANDOFF_RECORD=027`` and ``make handoff-reports REPORT_RECORD=027``
(20:04 onwards, scripts of 222fd0e) wrote the package (64 files, manifest in
``doc/handoff_manifest.txt``), the IR maps at 1.25 times power, the timing of every mode and
corner and the processors' clock alignment, which replace run 026's in ``doc/``.
