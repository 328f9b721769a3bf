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

The analysis of these paths in the session that ran them was wrong about their cause, and is
replaced by the section below.

Partition, final stage and ECOs
-------------------------------

The next session restarted the final stage from the routed database (commit ad0ec24 and after,
the stages before it kept by their content hashes) and timed its result as signoff does, one
corner a session, parasitics first and constraints after. Two faults came out.

The egress buffer's enable. The worst setup path at SS was ``egr_ready`` into
``u_retire.u_egress.out_data[29]``, -13.2 ps, and 14 such flops missed::

   33.7  1333.1 v place4970/Y (BUFx24_ASAP7_75t_SL)       65 loads, 53.7 fF
   77.6  1410.6 v _50844_/A1 (AO21x1_ASAP7_75t_SL)        wire, slew 233.5 ps
   55.9  1466.5 v _50844_/Y (AO21x1_ASAP7_75t_SL)

The BUFx24 sat at one end of its 65 loads, which span 36 um along the north edge, and the
routed net reached the far ones 77.6 ps late. The hold ECO (commit ad0ec24) now also takes a net
of 32 loads or more whose wire reaches a load on a setup path under 10 ps at least 20 ps late,
and gives each group of 16 nearby loads a BUFx6f at its centre. It split this net into five
groups of 13 and routed them with the nine hold buffers::

   hold eco: net net4962 (place4970/Y, 71.5 ps of wire to _50873_/A2): 65 loads in 5 groups
   hold eco route: 18:17 ... violations 16842, 2762, 2089, 100, 11, 10, 10, 0 (1 h 32 min)

The order of parasitics and constraints. The constraints take the port budgets' reference
register from the mean clock arrival when they are read. Every stage after the tree reads them
before its parasitics (``open_block``, then ``read_spef`` or ``estimate_parasitics``), so the
register chosen lies off the mean once the wires are annotated, and the flow's timer reads every
port path shifted. On the final database after the hold ECO:

.. list-table::
   :header-rows: 1

   * - order in the session
     - setup, SS
     - hold, FF
   * - constraints, then parasitics (the flow)
     - +7.2 ps
     - +4.9 ps
   * - parasitics, then constraints (signoff)
     - -5.3 ps
     - +7.4 ps

The 27 to 28 ps between the reference register and the capture flops that the first session
reported came from this, and the flow's timer has read these inputs some ps away from signoff
in every build. A new stage after the final one (``corner_eco.tcl``, commit 9c7b07d) times the
database in signoff's order, one corner a session: at SS it swaps cells of paths under 3 ps to
SLVT, at FF it keeps a swap only if hold through the cell stays at 3 ps or more. It swapped one
cell::

   corner eco: _52079_ to SLVT for u_dispatch.g_port[3].u_cpl.entry[0][12]$_DFFE_PP_/D
   corner eco: u_dispatch.g_port[3].u_cpl.entry[0][12]$_DFFE_PP_/D setup 10.6 ps
   corner eco: _52079_ to SLVT, hold through it 9.6 ps
   corner eco: setup WNS 7.3 ps at SS, hold WNS 7.4 ps at FF

The stages before the final one still read the constraints first. Mending that in ``open_block``
changes every stage's inputs, so it waits for the next build of both levels.

Partition signoff
-----------------

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=12 ROUTE_THREADS=12`` in the clone at commit
9c7b07d, 21:56 to 22:17 for the partition, beside the top's flow::

    SIGNOFF PASS wss_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 028)
     - this run
   * - setup, func SS
     - +8.5 ps
     - +7.3 ps
   * - hold, func FF (TT, SS)
     - +3.8 ps (+12.1, +22.1)
     - +7.4 ps (+15.0, +27.0)
   * - setup, shift SS
     - +3.0 ns
     - +3.0 ns
   * - power, peak workload window
     - 21.07 mW
     - 21.09 mW
   * - static drop, VDD
     - 0.182% (1.27 mV)
     - 0.203% (1.42 mV)
   * - cell area, placed cells
     - 6,001.4 um2, 40,950
     - 6,261.6 um2, 43,772
   * - wire length
     - 239,628 um
     - 257,343 um
   * - port register skew, SS; clock slew at registers, TT
     - 21.6 ps; 50.1 ps
     - 17.4 ps; 37.5 ps

The lock check is not applicable in a clone outside the project's folder. Mutants 28 of 30 and
19 of 20 in control logic, with the three survivors named in the record "Bench coverage and
mutants". The area grew 4.3%
over release 1.0's, most of it in the global route's 333 hold buffers and the repair around them.
Scan shift through the four chains (0 of 256 bits wrong on each), the four-state run and the SLVT
share (9.6%) passed in the same run. The figures are recorded in ``runs/signoff.csv``. The
routed partition is drawn in ``doc/wss_cluster_1_1_route.png`` by ``scripts/layout_image.py``
from its final DEF (640 pixels wide).

The top
-------

The top was built on these views inside the same ``make -j2 signoff``, beside the partition's
signoff:

.. code-block:: text

   synth 21:55  floorplan 22:07  place 22:43  cts 22:46  grt 22:51     (end times)
   place:  setup +72.9 ps, hold -8.2 ps; 32,922 cells, 58.2%
   cts:    setup +5.9 ps, hold -0.1 ps; 37,037 cells
   grt:    setup +3.4 ps, hold -1.5 ps (flow timer, flow constraints); 37,277 cells,
           5,457.4 um2, 58.4%; global route overflow 0
   route:  22:51 to 00:12, 1 h 19 min at 12 threads, 23.4 GB at peak,
           violations 13330, 2399, 1654, 79, 9, 8, 8, 0
   final_eco: setup swaps undone, since hold would have gone negative;
           setup -7.6 ps, TNS -106.7 ps, hold 0.0 ps (flow timer, flow constraints)
           37,277 cells, 5,457.4 um2 of cells, 8.8% SLVT, 58.4% utilization

Placement took 36 minutes, most of it in the placer's routability loop, which reverted to its
snapshot 28 times. Release 1.0's top (run 028) read +3.6 and +7.4 ps after the tree and -1.1 and
+5.3 ps at the global route. The flow's figures count the ready inputs 45 ps over their budget
and, as in the partition, a reference register chosen before the parasitics.

Commit 310012b adds after the top's final stage the same corner ECO as the partition's, which at
FF also slows buffers, inverters and the end flop of hold paths under 2 ps to RVT where setup at
SS keeps 3 ps. It was meant to run on this top once its final stage ended, by checking out that
commit's ``flow/wss_top/corner_eco.tcl`` and ``mk/flow_top.mk`` in the clone; the checkout failed,
since the clone had not fetched the commit, so ``make signoff-top own-checks-top`` went on with
the top of commit 9c7b07d, without the corner ECO. The top's corner ECO has been tried only on
the global-route database with estimated wires.

Top signoff
-----------

``signoff run signoff/wss_top.toml --record`` (inside ``make signoff-top``) started at 00:19.
By 01:03 these checks had ended, each passing: size, design, structure, placement, crossings,
equiv, grid, macros, bench (17 of 17), parasitics, electrical, slack (54 of 54), corners,
coverage, gatesim (24 of 24), power, rtl, mutants, lvs, exceptions, clocks (33 of 33),
constrained, sdc and ir. The checks across both levels started at 01:03, after the top's drop
analysis. An OpenSTA session of the top's final
database in signoff's order (parasitics, then the functional constraints, one corner a session,
the partition by its views) read setup +8.1 ps at SS and hold +0.8 ps at FF, the latter on a
scan input between the batch crossbar's registers. Beside it, the top's own checks passed: scan
shift through the 36 chains (0 of 256 bits wrong on each), the four-state run, the SLVT share
(8.8%) and the steal latency (10 cycles without contention, limit 12), with the steal check's
fault cases refused.

Not done in this session
------------------------

The top's routing check passed at 01:14. Its DRC and record checks, and so its verdict, the
top's views and the checks across both levels had not ended at 01:22, when they were stopped for
the session's end. Not run: ``make handoff`` with the new constraints step on this build, and the
release run. The top's corner ECO (commit 310012b) has not run on a routed top.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of 64bdfcf, beside the partition's detailed
route: 8 of 8 steps passed in 15 min 29 s. Partition mutants 28 of 30 and 19 of 20, top 27 of 30
and 19 of 20 (the credit_pair mutant in ``u_cluster_5``); coverage 100% of lines and branches at
both levels. After the bench's short-credit victim moved to cluster 5, ``bash .ci/run`` on a clean clone of
7ba28b9, beside the partition's hold ECO route: 8 of 8 steps in 17 min 1 s; partition mutants 28
of 30 and 19 of 20, top 27 of 30 and 20 of 20. After the pipeline model's canonical form and the
bench's class check on refused steals, ``bash .ci/run`` on a clean clone of 8f26307, beside the
top's placement: 8 of 8 steps in 11 min 27 s; partition mutants 28 of 30 and 19 of 20, top 27 of
30 and 20 of 20; coverage 100% at both levels; 34.5 s of RTL simulation.
