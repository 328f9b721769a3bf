Release 1.1 with the defect fixes: both levels laid out again
=============================================================

Release 1.1's registers were taken into the RTL together with the mends of six defects of
release 1.0 (README, section Release 1.1), which change the RTL of the partition and of the top.
This run lays both levels out again from that RTL with the flow of release 1.0, in a clone of
main in ``/var/cache`` ``nene-wss/run33``, with ``THREADS=12 ROUTE_THREADS=12``.

Partition outline
-----------------

The partition's floorplan derived its outline from the synthesized area at 54% utilization. With
the mends the area grew by 1.6% (5,147.9 to 5,228.1 um2 of cells with scan flops) and the derived
outline became 137.70 x 96.66 um (13,310 um2), over the locked goal of 13,184 um2 that the top's
floorplan is built on. The requirement fixes the outline at RTL freeze, so the floorplan now takes
the frozen outline, 137.16 x 96.12 um, and the utilization moves instead (55.0% at placement,
inside the floorplan check's band of 53 to 58%). Commit b075a54.

Global route: hold buffers and the incremental route
----------------------------------------------------

The first try stopped in the global route stage::

   grt hold buffer: round 1: 185 flop data pins under 6 ps of hold
   [WARNING GRT-0304] Fail to restore routing segments from guides for net _10382_.
                      The following pins are not covered: grt_hold_12916738/A .
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: global_route.tcl, 129 GRT-0703

The stage buffers flop data pins whose hold stays under 6 ps after repair, where the flop still
has 10 ps of setup. Release 1.0's build buffered one pin in the first round and four in the
second (run record 028). Here the first round took 185: the repair had found 925 hold misses and
left many of the ports' completion and descriptor buffer flops (``u_cpl.entry``,
``u_desc.out_data``) just under the target. The buffers were routed by an incremental route that
marks only the buffers as moved; it kept the old segments of nets whose loads had moved to a
buffer (GRT-0304), and the next incremental route, around the repair, stopped on them. The stage
now routes the block again in full after the buffers (commit b0a7e2c); the hold repair that
follows sees the clock routes that this moves.

The worst hold path at the tree (``cts.odb``, placement parasitics, FF) is a processor input into
a completion buffer flop whose clock arrives 35 ps after the reference register, against the
input's early budget of -35 ps::

   -35.0  259.0 v input external delay            (reference pin at 294.0 ps)
    13.4  274.6 v input363/Y (BUFx2_ASAP7_75t_L)
    28.8  303.4 v _51998_/Y (AND3x4_ASAP7_75t_R)  (the buffer's write enable, 48 loads)
    19.9  323.3 v _52101_/Y (AO21x1_ASAP7_75t_R)
          328.8   clock at u_dispatch.g_port[3].u_cpl.entry[0][1]
           -18.4  slack (VIOLATED)

The same enable carries the input's setup path (775 ps budget), so repair can add little delay.

Partition, second try
---------------------

From commit b0a7e2c, the stages before the global route kept by their content hashes.

.. code-block:: text

   synth 15:18  floorplan 15:19  place 15:23  cts 15:28  grt 16:26     (end times)
   place:  setup +20.1 ps, hold -20.7 ps; 33,129 cells, 55.0%
   cts:    setup -0.4 ps, hold -13.2 ps; 42,159 cells
   grt:    repair found 925 hold misses (RSZ-0064 left some); hold buffers in rounds:
             round 1: 185 flop data pins, round 2: 113, round 3: 35
           setup -1.7 ps, hold -6.4 ps (flow timer); 43,758 cells, 62.6%
   route:  16:27 to 18:05, 1 h 35 min at 12 threads (two CI runs and a probe beside it),
           19.0 GB at peak, violations 16585, 2978, 2093, 102, 9, 2, 0
   final_eco:  815 cells to SLVT, 32 to RVT; setup -8.6 ps, hold -1.6 ps (flow timer)
   hold_eco:   9 flop data pins under 6 ps of hold: ECO route of the whole block from 18:17,
               violations 16771, 2798 by 19:19, stopped by hand then (before the session's end)

Release 1.0's build (run record 028) had setup +1.9 ps and hold +7.6 ps at the global route, and
+8.8 ps and +6.2 ps after the final stage. The final stage's worst paths are the processor and
egress ready inputs into their output buffers::

   -8.2  egr_ready        -> u_retire.u_egress.out_data[29]
   -2.0  pp_desc_ready[3] -> u_dispatch.g_port[3].u_desc.out_data[38]

On the second, three hold buffers sit at the flop's data pin (``hold18681``, ``hold15193``,
``hold19492``, 95 ps at SS), and both capture flops are clocked 27 to 28 ps before the reference
register of the input budget at SS::

    422.5   clock network delay at the reference register (launch of the input budget)
    394.7   clock network delay at u_dispatch.g_port[3].u_desc.out_data[38]

These inputs carry both the setup path and the hold path (early budget -35 ps) through the same
enable, into flops at the partition's outer edge whose clock arrives early at SS and late at FF
against the reference, so the hold repair's buffers on their data pins cost the setup that the
final stage cannot recover. The mends moved the clock tree and the placement little (utilization
55.0% against 54.2%), but release 1.0's partition closed these paths with under 10 ps to spare,
and here the global route's hold rounds buffered 333 pins against 5.

Not done in this session
------------------------

The rest of the partition's hold ECO route (stopped in its third pass), its views, GDS and
signoff run; the top's flow with the
partition's views, its signoff run and the checks across both levels; ``make handoff`` with the
new constraints step on a routed build. The top's RTL was synthesized and placed once, with views
of the partition taken from its placed database as CI does (``make top-place`` with
``TOP_PARTITION_VIEWS=build/ci_cluster/views``, 3 threads, 39 min): setup +21.6 ps, hold +4.4 ps,
33,486 cells, 58.2%, worst paths the egress and processor ready inputs into the partitions. Those
views estimate the partition's wires, so the figures only show that the top's RTL places.

Next: close the partition's ready inputs. The causes to work on are the capture flops' clock
arrival against the reference at the outer edge (the tree), the hold buffers that the global
route's rounds put on data pins that the ready enables also reach, and the enables' fanout
(``place4970``, 65 loads). The partition's stages up to the tree are kept by content, so the
next run restarts from the clock tree.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of 64bdfcf, beside the partition's detailed
route: 8 of 8 steps passed in 15 min 29 s. Partition mutants 28 of 30 and 19 of 20, top 27 of 30
and 19 of 20 (the credit_pair mutant in ``u_cluster_5``); coverage 100% of lines and branches at
both levels. After the bench's short-credit victim moved to cluster 5, ``bash .ci/run`` on a clean clone of
7ba28b9, beside the partition's hold ECO route: 8 of 8 steps in 17 min 1 s; partition mutants 28
of 30 and 19 of 20, top 27 of 30 and 20 of 20.
