Release 1.1 with the kept refused flow: both levels laid out again
=================================================================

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
(commit 128f21f), with the bench of commit 44f43e3:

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
