Release 1.1 with the kept refused flow: both levels laid out again
==================================================================

The issue stage now keeps, for each class, the last flow refused to a thief, so that a later grant
that meets it costs the victim no issue cycle (README, section Release 1.1). This changes the
partition's RTL after run record 033 laid both levels out and before the top was signed off, so
both levels are laid out again from the new RTL, with every stage after the clock tree now
reading the parasitics ahead of the constraints. The run is ``make -j2 signoff
SIGNOFF_ARGS=--record THREADS=12 ROUTE_THREADS=12`` in a clone of main in ``/var/cache``
``nene-wss/run34``.

Refused steals
--------------

A grant puts stage 1 in batch mode for the batch's first pick and the pick after it. When stage 2
refused the first and the descriptor could not be issued locally, the queue was rewound and the
pick behind it flushed, so each refused grant took two cycles from local issue. The testbench's
two new cases in the ``refuse`` run, on the RTL before the mend (commit d2f9c2b) and after it
(commit 128f21f), ``make sim`` with the bench of commit 3835cda:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
     - steal disabled
   * - head flow of the fullest queue owned by a thief (cluster 2, 150 cycles)
     - 760 per 1,000
     - 1,000 per 1,000
     - 1,000 per 1,000
   * - victim's own flow in flight, class 0 ready (cluster 6, 1,000 cycles)
     - 818 per 1,000
     - 1,000 per 1,000
     - 1,000 per 1,000

The cases follow the issue's inputs with three changes. The bench takes a descriptor's class
from its bucket, so a home has 64 flows of a class, and the class 0 and 1 descriptors cycle
through them (case 1 avoids the 20 class 0 flows sent first, since a thief holds 8 of them). Case
2 starts the alternation of class 0 and the flow when the processors become ready, without the
block of 30 class 0 descriptors: with that block the victim served class 0 alone for about 100
cycles, the flow had nothing in flight and was stolen, against the case's own condition. Case 1
holds the victim below level 3 (STEAL_HIGH 1023) while the thieves' counters are read before and
after its 150-cycle window, since reading them takes about 230 cycles.

The first version compared the kept bucket with the queue head as the issue stage sees it, the
head register or the queue SRAM's output. At placement the compare on the SRAM output reached
pop and the window::

    6.9  u_queues.g_queue[1].u_queue.u_sram.u_macro/rdata_out[7] -> u_retire.free_list[29][3]$_DFFE_PP_/D
   14.0  u_queues.g_queue[1].u_queue.u_sram.u_macro/rdata_out[7] -> u_queues.g_queue[3].u_queue.read_ptr[4]$_SDFF_PN0_/D

(ideal clocks, SS). Run record 033's final database had 268 to 302 ps of setup slack from the
queue SRAMs' outputs to the tables' read address (an OpenSTA session in signoff's order). The
compare now takes the head register only (commit 128f21f), and placement read +14.8 ps, the worst
paths again at the ports (``egr_ready``, ``pp_desc_ready``), with wss_issue at +79.7 ps. The run
was restarted from synthesis.

The kept flow follows the flow's D sequence through every take and is dropped when the retire
pipeline writes that sequence to R, or when the flow is taken at its head. The pipeline model
shows the second never acts alone: a kept flow always has work in flight with the D word that D
holds (invariant "kept refused flow is in flight", 190,520 states, 66 s on 3 threads), so stage 2
finds it at its head only through the R bypass in the cycle of that R write. The RTL in the
layout keeps the term. The model also found that a grant meeting the flow in the cycle of its
last R write still ends empty (finding M9 of the protocol models), which costs a steal and never
order.

Parasitics ahead of the constraints
-----------------------------------

Run record 033 found that every stage after the clock tree read the constraints before its
parasitics, so the port budgets' reference register was chosen on unannotated wires. ``open_block``
now loads the stage's SPEF, or placement estimates where a stage has none, before it reads the
constraints (commit 6a16716). The partition's stages after the tree, against run record 033's:

.. list-table::
   :header-rows: 1

   * - stage
     - run 033 (constraints first)
     - this run (parasitics first)
   * - cts: cells, setup, hold (flow timer)
     - 42,159; -0.4 ps; -13.2 ps
     - 41,131; 0.0 ps; -4.4 ps
   * - grt: cells, area, setup, hold
     - 43,758; 6,260.2 um2; -1.7 ps; -6.4 ps
     - 41,810; 6,108.9 um2; -0.7 ps; +9.2 ps
   * - grt hold buffers, stage time
     - 333; 58 min
     - 19; 15 min

The placement is not the same (the RTL changed by 22 flops a class and their compares), so the
table shows the direction, not the size of the effect alone.

Partition
---------

.. code-block:: text

   synth 02:50  floorplan 02:51  place 02:57  cts 03:01  grt 03:16     (end times)
   place:  setup +14.8 ps, hold -20.6 ps; 33,054 cells, 54.9%
   cts:    setup 0.0 ps, hold -4.4 ps; 41,131 cells, 6,055.3 um2, 61.0%
   grt:    setup -0.7 ps (pp_cpl_data[109] into u_dispatch.g_port[2].u_cpl.entry[0][13]),
           hold +9.2 ps; 41,810 cells, 6,108.9 um2, 61.4%; overflow 0, 309,952 um
   route:  03:16 to 05:06, 1 h 45 min at 12 threads beside bench builds and CI, 18.3 GB at
           peak, violations 14720, 2318, 1477, 36, 1, 1, 0

After the detailed route the hold ECO found 10 flop data pins under its 6 ps target and two nets
of many loads with a long wire on setup paths under 10 ps, and routed the block again with their
buffers::

   hold eco: net net5080 (place5088/Y, 70.4 ps of wire to _45843_/A2): 58 loads in 4 groups
   hold eco: net net5098 (place5106/Y, 56.5 ps of wire to _43192_/B): 67 loads in 5 groups
   hold eco: 10 hold buffers and 9 buffers on long nets placed and routed globally, saved for the detailed route
   hold eco route: 05:22 to 07:07, violations 14631, 2247, 1540, 64, 3, 0 (beside two CI runs)
   final eco: first setup pass, 13 cells to SLVT, 5 kept for hold, setup WNS 9.1 ps
   final eco: hold pass, 4 cells to RVT, 0 kept for setup, hold WNS 6.2 ps
   final report: setup WNS 9.1 ps, hold WNS 6.1 ps; 41,829 cells, 6,110.9 um2, 6.8% SLVT, 61.5%
   corner eco: 0 cells listed, setup WNS 9.3 ps at SS
   corner eco: 0 cells to SLVT, hold WNS 5.7 ps at FF

With the parasitics read first, the flow's timer and the corner ECO's sessions in signoff's order
now read the final database within 0.4 ps of each other (setup 9.1 against 9.3 ps, hold 6.1
against 5.7 ps), where run record 033 read +7.2 against -5.3 ps; the corner ECO had nothing to
swap. The partition's cells are 4.4% below run record 033's (6,261.6 um2, 43,772 cells) and 1.8%
above release 1.0's (6,001.4 um2).

Checks of the new RTL
---------------------

``make sim`` passes 12 of 12 runs with the rate cases, the M8 scenario and the owner check. The
owner check runs once for each class in the ``order`` run. Planted by hand in one class's
compare at a time, signoff's survivor 4 (``batch_owner`` bit 2 stuck at 1 in the owner compare)
left the owner 8 of its 24 descriptors in that class. The two hand-made mutants of the class
check on refused steals still fail the ``refuse`` run. ``make model model-fault`` passes, with
every cover reached and every fault case refused.

CI
--

``bash .ci/run`` with an empty HOME on a clean clone of 44f43e3, beside the partition's final
stage: 8 of 8 steps in 23 min 27 s; partition mutants 26 of 30 and 19 of 20, top 27 of 30 and 20
of 20. After the owner check, on a clean clone of 3835cda beside the hold ECO route: 8 of 8 steps
in 24 min 13 s; partition mutants 27 of 30 and 19 of 20 (survivors 7, 13, 18 and 96), top 27 of
30 and 20 of 20; coverage 100% of lines and branches at both levels. The bench's twelve runs took
56 s and 63 s there, over the 40 s that signoff asks for.

Partition signoff
-----------------

``signoff run signoff/wss_cluster.toml --record`` inside the same ``make -j2 signoff`` started at
07:15, beside the top's synthesis. By 07:25 it had failed one check:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 22 pins over; worst _36358_/B 0.3287 ns (at most 0.32)
         fail slew/func/FF: 29 pins over; worst _36358_/B 0.3447 ns (at most 0.32)
   PASS  slack        54 of 54 items passed
   PASS  lvs, equiv, crossings, corners, parasitics, macros, design, structure, size, grid, placement

Every pin over the limit is a load of one net, ``net4271``, which a ``BUFx10_ASAP7_75t_SL``
(``place4279``) drives to about 109 loads: the select of class 2's head mux in the queue (head
register or queue SRAM output, 64 bits on ``AO21`` and ``NOR2`` pins). The flow's own final
report lists the same 29 pins (``final_electrical.txt``), but no stage after routing mends them:
the final ECO only swaps flavours and the driver is already SLVT, and the hold ECO splits long
nets only on setup paths. Why the repair before routing left one buffer on the net was not
examined. Release 1.0's signoff and run record 033's passed this check with the same mux.

Slew ECO
--------

The mend is a stage of its own on the final database (``flow/wss_cluster/slew_eco.tcl``, commits
6fb6b48, cde4c63 and b86faeb), after the corner ECO and ahead of the GDS and the
views. It reads the pins over a slew or capacitance limit with all three corners loaded, splits
each net that has them into groups of at most 16 loads along the longer side of their box, with a
``BUFx6f_ASAP7_75t_SL`` at each group's centre (the hold ECO's split of long nets), moves only the
new buffers, routes the block again from its global route, and then times the block one corner a
session, parasitics ahead of the constraints as signoff reads them, and fails on any pin left
over a limit. The probe on the final database before the stage (FF, one corner)::

   net4271: driver place4279 BUFx10_ASAP7_75t_SL at (93.9, 44.6) um, 108 loads over
            x 94.4..103.2 um, y 31.5..45.0 um; pins 53.6 to 96.9 fF, wire 18.6 fF
   slew 117 ps at the driver (SS), up to 345 ps at the far loads (FF), 145 to 164 ps of wire delay
   setup through the net +119.2 ps (SS), hold +61.9 ps (FF)

The far loads sit behind the resistance of a long thin wire, so no stronger driver mends them;
one more buffer level costs nothing that the path cannot pay. The stage's check, run on the final
database before the ECO (``SLEW_ECO_STEP=check SLEW_ECO_CORNER=fast``), failed as it must: 29
pins over a limit at fast, the same pins as signoff's.

The first try kept every untouched wire and routed only the eight touched nets: the router still
took every net's guides and stopped on a pin without an access point (DRT-1231, on a scan flop's
SE pin) with 327 violations half way through its first iteration. A trial in a scratch copy with
the incremental global route (``-start_incremental``, the buffers made by odb) also gave every net
guides; with the guides of the routed nets removed, the router assigned only the eight nets' wires
(161 vertical, 115 horizontal) but ran its first iteration over the whole block, slowly, beside
the two routes below, and was stopped to keep them within the machine's memory. The stage
therefore takes every signal wire off and routes from the guides, as the hold ECO does:

.. code-block:: text

   slew eco: net net4271, 29 pins over a limit: 108 loads in 7 groups (15 or 16 loads each)
   slew eco: 7 buffers on 1 nets placed and routed globally, 8 nets without wires
   slew eco route: 08:59 to 11:18, 2 h 16 min at 12 threads beside the top's placement and
                   route, 18.8 GB at peak; violations 14604, 2125, 1449, 51, 7, 7, 0
   slew eco check: no slew or capacitance miss at slow, typical and fast
   final report: setup WNS 4.7 ps, hold WNS 4.7 ps; 41,836 cells, 6,112.0 um2, 6.9% SLVT, 61.5%

The routed partition after the stage is drawn in ``doc/wss_cluster_034_route.png``
(``scripts/layout_image.py``).

The views for the top, written from the new final database, differ from those written before the
stage: the abstract is the same, the Liberty area rose from 7,760.324 to 7,761.346 um2, and of the
4,053 tables of the SS view that changed, the largest entry moved by 0.2 ps at the median, 1.9 ps
at the 95th percentile and 8.8 ps at most, since the whole block was routed again.

Partition signoff after the slew ECO
-----------------------------------

``make signoff-cluster own-checks SIGNOFF_ARGS=--record THREADS=12`` in the same clone, at 11:27,
beside the top's placement (the first two steps of ``make signoff``; the top's steps wait for its
layout):

.. code-block:: text

   SIGNOFF PASS wss_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack        setup +6.1 ps at SS (pp_desc_ready[3] to u_dispatch.g_port[3].u_desc.out_data[20]),
                hold +5.7 ps at FF (pp_desc_ready[2] to u_dispatch.g_port[2].u_desc.out_data[16]),
                hold +13.7 ps at TT; shift setup +3.01 ns; mbist as func
   electrical   0 pins over the slew limit at any corner, worst _32751_/A 286.6 ps at SS;
                capacitance worst 11.5 of 23.0 fF
   bench        15 of 15 (the runs took 54 s in all); gatesim 24 of 24; coverage 4 of 4
   mutants      27 of 30 (90%), control 19 of 20 (95%); survivors 7, 13, 18 and 96 as before
   power        21.17 mW; ir 0.210% (1.47 mV); clocks: skew 35.3 ps, port skew 9.6 ps, slew 34.8 ps
   drc          36 of 140 windows, pass; lvs, equiv, crossings, routing, sdc, constrained, exceptions pass

The partition's own checks then passed: scan shift through the four chains (0 of 256 bits wrong on
each), the four-state run (10 control outputs for 400 cycles after reset) and the SLVT share (LVT
12,733, RVT 26,234, SLVT 2,869 of 41,836 cells, 6.9%). The figures went to ``runs/signoff.csv``
(``--record``). The lock check is not applicable in the
clone, which lies outside the workspace that holds the locked limits; CI compares the lock on main.

Top
---

The top's flow started at 08:15 in the same clone, from the partition's views written before the
slew ECO, so that its placement could run beside the partition's ECO route:

.. code-block:: text

   place:  setup +63.0 ps, hold -1.5 ps; 33,006 cells, 4,993.7 um2, 58.2%
   cts:    setup +5.1 ps, hold +4.3 ps; 36,517 cells, 5,398.3 um2
   grt:    setup +8.8 ps, hold +6.5 ps; 36,667 cells, 5,435.1 um2, 9.5% SLVT; overflow 0, 976,569 um
   route:  09:21 on, violations 13454, 2386, ... (beside the partition's ECO route, 20.4 GB)

The views then changed with the ECO (section Slew ECO), and every stage of the top from synthesis
on takes them among its inputs, so the top was stopped at 11:25 in its detailed route and started
again from synthesis with the final views at 11:27; synthesis gave the same netlist, and the
floorplan was kept. On the final views:

.. code-block:: text

   synth 11:28  place 12:01  cts 12:06  grt 12:15     (end times)
   place:  setup +60.5 ps, hold -0.5 ps; 33,057 cells, 4,999.9 um2, 58.2%
   cts:    setup +4.0 ps, hold +4.5 ps; 36,560 cells, 5,406.6 um2
   grt:    setup +10.0 ps, hold +5.0 ps; 36,855 cells, 5,456.9 um2, 9.0% SLVT; overflow 0, 975,659 um
   route:  12:15 to 13:13, stopped for the session's end in its 1st iteration at 40%
           (0th iteration 12,603 violations; 22.0 GB at 12 threads)

CI after the slew ECO
---------------------

``bash .ci/run`` with an empty HOME on a clean clone of 27b4028, beside the top's tree and global
route: 8 of 8 steps in 15 min 55 s; partition mutants 27 of 30 and 19 of 20 (survivors 7, 13, 18
and 96), top 27 of 30 and 20 of 20; coverage 100% of lines and branches at both levels; the
bench's runs took 51 and 53 s.

Not done in this run
--------------------

The top's detailed route on the final views was stopped at 13:13, since it could not end within the
session; its saved stages, through global route, stay in the clone if the machine is kept. Not started: the top's signoff and own checks, the checks across both
levels (flat timing, port register arrival, summed drop and their fault cases), the hand-off
package and its reports, and the release run. The top's signoff and those checks are the rest of
``make signoff`` (``signoff-top own-checks-top signoff-levels signoff-verdict``), then ``make
handoff handoff-fault HANDOFF_RECORD=034``.
