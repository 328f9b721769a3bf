Release 1.0: make release of 3507388
=====================================

This is the release run of Nene-WSS 1.0 and the untouched ``make signoff`` of release 1.0:
one command, from a clean clone of commit 3507388 with an empty build folder, with no step
started, repeated or edited by hand, and no change to the clone during the run.

How it ran
----------

Folder ``/var/cache`` ``rel8``: ``git clone`` of main at 3507388, no ``build`` folder, from
20:52:45 UTC on 2026-12-24::

    make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=028

``make release`` runs ``make signoff SIGNOFF_ARGS=--release`` (both levels from synthesis to
GDS, ``signoff run --release`` at each level without ``--record``, so that the record check
judges the figures against ``runs/signoff.csv``, and every own check), then ``make handoff
handoff-fault`` and ``make handoff-reports handoff-reports-fault`` on the same build.
Beside it ran only one read-only OpenSTA session on the top's final database (4 threads, about
two minutes, while the top's signoff ran), to read the path behind the final stage's setup figure
(section The top); it wrote nothing into the build folder.

The partition
-------------

.. code-block:: text

   synth 20:53  floorplan 20:54  place 20:56  cts 20:59  grt 21:04     (end times)
   grt:    hold buffers in rounds (8b63409):
             round 1: port 0's out_data[53] on grt_hold_013019
             round 2: port 0's out_data[6], port 2's out_data[36], [34], [40]
             round 3: none under 6 ps
           setup +1.9 ps, hold +7.6 ps (flow timer), as on run 027's tree in folder b6
   route:  21:04 to 22:04, 58 min at 12 threads, 17.6 GB at peak,
           violations 15441, 2656, 1974, 86, 12, 10, 10, 10, 0
   final_eco:  18 cells to SLVT, 13 to RVT, then 14 to SLVT; setup +8.8 ps, hold +6.2 ps
   hold_eco:   0 flop data pins under 6 ps of hold: no ECO route
   final_report: setup +8.8 ps, hold +6.2 ps (flow timer); 40,950 cells, 6.3% SLVT
   views and GDS 22:10

The global route's hold buffers in rounds, which commit 8b63409 added after run 027, buffered
port 0's ``out_data[6]``, the flop that took run 027's hold ECO, before detailed routing, and the
hold ECO found nothing to do: the partition was built in 77 minutes, against 143 in run 027.

Signoff of the partition (``build/signoff/wss_cluster``, inside ``make signoff``, with
``--release``), 22:10 to about 22:21::

    SIGNOFF PASS wss_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - this run
   * - setup, func SS
     - +12.8 ps
     - +8.5 ps
   * - hold, func FF (TT, SS)
     - +3.3 ps (+12.3, +21.7)
     - +3.8 ps (+12.1, +22.1)
   * - setup, shift SS
     - +3.0 ns
     - +3.0 ns
   * - power, peak workload window
     - 21.07 mW
     - 21.07 mW
   * - static drop, VDD
     - 0.182% (1.27 mV)
     - 0.182% (1.27 mV)
   * - cell area, placed cells
     - 5,998.3 um2, 40,908
     - 6,001.4 um2, 40,950
   * - wire length
     - 239,579 um
     - 239,628 um
   * - port register skew, SS; clock slew at registers, TT
     - 21.2 ps; 50.5 ps
     - 21.6 ps; 50.1 ps
   * - record check against ``runs/signoff.csv``
     - 19 of 19
     - 19 of 19

Scan shift through the four chains (``SCAN SHIFT PASS``, 0 of 256 bits wrong on each), the
four-state run (``XCHECK PASS``) and the SLVT share (6.3%) pass on its final database, inside the
same ``make signoff``.

The top
-------

The top was built on this partition's views inside the same ``make signoff``:

.. code-block:: text

   synth 22:11  floorplan 22:16  place 22:43  cts 22:46  grt 22:50     (end times)
   place:  setup +67.3 ps, hold -16.3 ps;  cts: setup +3.6 ps, hold +7.4 ps
   grt:    setup -1.1 ps, hold +5.3 ps (run 027: +5.7 ps, +3.4 ps)
   route:  22:50 to 23:39, 47 min at 12 threads, 23.7 GB at peak,
           violations 13002, 2338, 1855, 54, 1, 0
   final_eco: 102 cells to SLVT, setup -32.0 ps, hold +0.1 ps (flow timer, flow constraints)
   36,717 cells, 5,450.8 um2 of cells, 9.8% SLVT, 58.4% utilization

The flow's timer reads the top against ``constraints/wss_top.flow.sdc``, which holds the
processors' ready inputs and ``egr_ready`` 45 ps over their 720 ps budget (integration notes,
section Port budgets). On that, the final stage read setup -32.0 ps on ``egr_ready[7]`` into
``u_cluster_7`` (run 027: +16.3 ps), so the final ECO swapped 102 cells to SLVT, which it keeps
only while hold stays at or above zero on its timer; hold ended at +0.1 ps. Signoff, on the
720 ps budget, reads setup +47.6 ps. The ECO's rule keeps hold from going negative but lets
setup swaps take all of its margin: this run's top hold at FF is +0.1 ps, on paths between the
top's own crossbar registers (``u_cpl_xbar.g_source[1].skid_payload[19]`` to
``u_batch_xbar.g_dest[2].data_q[18]``), against +3.2 ps in run 027.

Its ``signoff run --release`` ran from 23:43 to 00:26 (43 minutes at ``-j 12``, DRC the longest at
2,518 s)::

    SIGNOFF PASS wss_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - this run
   * - setup, func SS
     - +57.7 ps
     - +47.6 ps
   * - hold, func FF (TT, SS)
     - +3.2 ps (+11.1, +13.0)
     - +0.1 ps (+9.7, +19.0)
   * - setup, shift SS
     - +3.2 ns
     - +3.2 ns
   * - power, peak workload window, with the eight partitions
     - 172.22 mW
     - 172.27 mW
   * - static drop, VDD; VSS
     - 0.336% (2.35 mV); 0.336% (2.35 mV)
     - 0.312% (2.19 mV); 0.345% (2.42 mV)
   * - cell area, placed cells
     - 5,436.3 um2, 36,660
     - 5,450.8 um2, 36,717
   * - wire length
     - 905,887 um
     - 907,018 um
   * - port register skew, SS; clock slew at registers, TT
     - 37.5 ps; 33.9 ps
     - 37.4 ps; 36.1 ps
   * - worst slew, SS (limit 320 ps)
     - 317.1 ps
     - 318.2 ps
   * - record check against ``runs/signoff.csv``
     - 20 of 20
     - 20 of 20

Scan shift through the 36 chains from the top's ports (32 of 1,982 to 1,983 flops, 3 of 1,852 to
1,853, 1 of 64, each 0 of 256 bits wrong), the four-state run, the SLVT share (9.8%), the steal
loop latency (10 cycles in both uncontended cases, limit 12) and the top's views passed inside the
same ``make signoff``.

Across both levels
------------------

Inside the same ``make signoff``, from 00:26 to 00:49:

.. code-block:: text

   flat timing of wss_top with its eight partitions, propagated clocks, 5% OCV, slack in ps
   mode   cnr side          WNS            TNS        worst path
   func   SS  setup         4.8            0.0  pass  pp_desc_ready[28] -> u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_/D
   func   SS  hold         19.0            0.0  pass  ahb_hwdata[0] -> u_ahb_slave.reg_wdata[0]$_DFF_P_/D
   func   TT  hold          9.7            0.0  pass  u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN -> u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI
   func   FF  hold          0.1            0.0  pass  u_cpl_xbar.g_source[1].skid_payload[19]$_DFF_P_/QN -> u_batch_xbar.g_dest[2].data_q[18]$_DFF_P_/SI
   shift  SS  setup      3141.4            0.0  pass  pp_desc_ready[28] -> u_cluster_7/u_dispatch.g_port[0].u_desc.out_data[51]$_DFFE_PP_/D
   shift  FF  hold          2.8            0.0  pass  u_batch_xbar.source_valid[3]$_SDFF_PN0_/QN -> u_batch_xbar.source_dest[26]$_SDFF_PP0_/SI
   mbist  SS  setup         4.8            0.0  pass  (as func)
   mbist  FF  hold          0.1            0.0  pass  (as func)

   port skew across the partitions: 25.1 ps (u_cluster_4 latest, u_cluster_7 earliest); 0 of 13456 over
   spread of the partitions' means: 22.0 ps (run 027: 18.4 ps and 7.7 ps)

   rail   partition        top        sum     scaled      limit  verdict
   VDD        1.275      2.187      3.462      4.327     19.000  pass
   VSS        1.189      2.418      3.607      4.509     19.000  pass

   PASS signoff_wss_cluster   PASS scan_sim_wss_cluster  PASS xcheck_wss_cluster  PASS vt_wss_cluster
   PASS signoff_wss_top       PASS scan_sim_wss_top      PASS xcheck_wss_top      PASS vt_wss_top
   PASS steal_latency         PASS views_wss_top         PASS flat_timing         PASS port_skew_levels
   PASS ir_sum                PASS levels_faults
   make signoff: every step passed                        (00:49, 3 h 57 min after the start)

Flat setup is +4.8 ps at SS (run 027: +17.0 ps), on the processors' ready inputs into
``u_cluster_7``, 43 ps under the top's +47.6 ps with the partition's views: the flow's constraints
hold those inputs 45 ps over their budget for that reason, and the top's final stage read them at
-32.0 ps. Flat hold equals the top's, +0.1 ps at FF, on a path that lies wholly in the top.

Hand-off package and pages
--------------------------

``make handoff handoff-fault HANDOFF_RECORD=028`` (00:49) wrote the package of both levels,
64 files (manifest ``doc/handoff_manifest.txt``, commit 3507388, record 028), read 4 chains of
the partition and 36 of the top from their final databases, and saw the manifest step refuse the
copy without ``wss_top/wss_top_SS.lib``, the empty hold report, the changed ``wss_top.func.sdc``
and the failed signoff report, and the scan step refuse the chain with one flop taken out.
``make handoff-reports handoff-reports-fault REPORT_RECORD=028`` (00:49 to 00:53) wrote the IR
maps at 1.25 times power (largest sum at a partition instance 3.36 mV on VSS at ``u_cluster_5``,
against 19 mV), the timing of every mode and corner and the clock alignment (partitions' port
registers at 544.4 ps at SS within 25.1 ps, 427.5 ps at TT within 22.0 ps, 359.4 ps at FF within
20.6 ps), and its generators refused every doctored input. The release ended at 00:53 UTC, 4 hours
1 minute after the start::

    == release: done at 00:53 UTC

The pages in ``doc/`` (``ir_maps.rst`` and its four pictures, ``timing_modes.rst``,
``clock_alignment.rst``) and ``doc/handoff_manifest.txt`` are copied from this build. The layout
pictures in ``doc/`` (``wss_cluster_place.png``, ``wss_cluster_route.png``, ``wss_top_place.png``,
``wss_top_route.png``) were drawn from it afterwards by ``make image top-image``.

SRAM paths on the release build
-------------------------------

``make sram-paths`` on this build, after the release (signoff's layout and parasitics, func mode,
derived SRAM views; run record 025 gives the same paths before the views were derived):

.. list-table::
   :header-rows: 1

   * - path, check
     - run 025
     - this run
   * - SRAM read data to a flop, setup at SS
     - +40.8 ps
     - +37.9 ps (to ``u_queues.g_queue[0].u_queue.count[5]``)
   * - flop to SRAM input, setup at SS
     - +91.7 ps
     - +88.9 ps
   * - SRAM read data to SRAM input, setup at SS
     - +67.4 ps
     - +66.4 ps
   * - SRAM read data to a flop, hold at FF
     - +111.1 ps
     - +112.4 ps
   * - flop to SRAM input, hold at FF
     - +12.1 ps
     - +11.0 ps

Fault cases on the same build, after the release
------------------------------------------------

``make scan-sim-fault SCAN_DB=build/wss_cluster/final.odb`` (chain 1 broken on purpose: "3 passed,
1 failed", ``SCAN SHIFT FAIL``, found as expected) and ``make xcheck-fault
XCHECK_NETLIST=build/wss_cluster/final.v`` (``core_rst_n`` held unknown: ``XCHECK FAIL: 3200
unknown samples``, as expected) refused their faults on the partition's final database and
netlist. The SLVT check's fault case runs in CI (``ci-vt``). The top's scan and four-state fault
cases were not run on this build.

What the run shows
------------------

From a clean clone of one commit, with nothing started, repeated or changed by hand, ``make
release`` built both levels, signed both off under signoff's release bars with the record check
judged against ``runs/signoff.csv`` (19 of 19 and 20 of 20), passed every own check across the
levels, and wrote the hand-off package and its pages. This closes the untouched ``make signoff``
of release 1.0 and makes the release.

It also shows the margins that the release stands on: hold +0.1 ps at FF at the top and flat,
+3.8 ps in the partition; flat setup +4.8 ps at SS. The top's margin was taken by its final ECO's
SLVT swaps (section The top), which keep hold only at or above zero.
