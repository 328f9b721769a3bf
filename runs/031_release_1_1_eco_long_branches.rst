Run 031: release 1.1 ECO with buffered long branches
=====================================================

This run mended the slew that run record 030 left on the ECO's long branches, judged it at
global route, and built the ECO on release 1.0's routed top (the build folder of run 030, whose
``wss_top/final.odb`` is identical to run 028's) through its route, final stage, GDS and views;
then ran the signoff of ``wss_top_eco1`` with ``--record`` and the own checks on the ECO'd top.

Commands, in the build folder of run 030, from commit 3edce5a::

    make eco THREADS=12 ROUTE_THREADS=12                 19:39 UTC

The long branches, judged at global route
-----------------------------------------

Run record 030 left 21 slew misses at global route with a BUFx3 beside each source flop. They
are all at the far ends of branches from flops that stand 40 to 51 um from the read data flops:
``eco_fail_term_*/B2`` and ``/B`` (the fail flags of SRAMs 16 to 47) and ``eco_fail_term_*/A2``
(the fail flags of SRAMs 0 to 15; run record 030 read these as the selects, but A2 is the fail
flag's input and A1 the select's). Of the ten address flops, seven (bits 3 to 9) stand within
2 um of the new logic, three (bits 0 to 2) about 40 um away; all 48 fail flags stand 40 to 51 um
away. A 45 um branch read 32.6 to 37.4 fF of wire on global-route parasitics and a far-end slew of
up to 475 ps behind a BUFx3 whose own output slewed 104 ps, so the wire itself makes the slew.

Each form was run from release 1.0's ``wss_top/final.odb`` into a scratch folder (``eco/place.tcl``
or a copy with the one change, about 6 minutes each) and read on global-route parasitics:

.. code-block:: text

   one BUFx3 per source flop ...
     beside the flop (run record 030)          21 misses, far ends up to 475 ps
     0.4 of the way to the new logic            6 misses, bist_fail[42] QN net up to 364.6 ps
     0.5 of the way                             6 misses, the same net up to 424.2 ps
     0.6 of the way                           116 misses
     placed to share the wire evenly          7 misses, bist_fail[42] QN net 339.7 ps,
       between flop and buffer                  reg_addr[0] branch 327.6 ps; flop sides of
                                                the other fail flags 280 to 304 ps
   two BUFx3 on each branch longer than 30 um,
     one beside the flop, one half-way          0 misses; worst slew of the die 191.4 ps
                                                (eco_read_value_15/A, release 1.0's net into
                                                the read data flop), capacitance worst 6.4 of
                                                23 fF

With one buffer part of the way, the flop's x1 output drives its old net and the first part of
the branch; ``bist_fail[42]`` already reaches 15 um the other way (its scan output to
``u_steal_arbiter.stl_grant_valid[4]``), so no single place serves both sides. The form with two
buffers (commit 3edce5a) gives each branch longer than 30 um (3 address bits, 48 fail flags) a
BUFx3 beside its flop, which leaves release 1.0's net with one buffer input, and a second BUFx3
half-way to the new logic; the seven short address branches feed the new logic directly. 179
cells: 77 of logic and 102 buffers. The goal of ``wss_top_eco1`` now bounds ``cells_added`` at
190, with its reason.

``make eco`` placed it at 19:39 to 19:51::

   eco: 179 cells added (77 of logic, 102 buffers on 51 long branches)
   eco: 174 fill cells under new cells removed, 224 put back (17.00 um2 of new cells)
   eco: new logic placed within 3.42 um of the read data flops' centre
   eco: buffers placed within 1.54 um of their places (beside their flops, and half-way to the new logic)
   eco: wires of 269 nets removed
   eco: 0 slew or capacitance misses on global-route parasitics
   summary: setup +37.7 ps, hold -19.7 ps (input ports, as in run record 030), 36,896 cells

Worst paths through the new cells at this stage (global-route parasitics): setup at SS +314.7 ps
(``u_cluster_7`` to ``u_regfile.reg_rdata[5]`` through ``eco_read_value_5``), hold at FF +77.0 ps
(``u_bist_control.bist_failed_cluster[4]`` to ``u_regfile.reg_rdata[4]``).

A copy of ``signoff/wss_top_eco1.toml`` whose ``odb`` names the ECO's placed database, run with
``--only frozen,equiv``::

    PASS  equiv        6 of 6 items passed, 78 s
    PASS  frozen       6 of 6 items passed, 115 s
    cells_added 179, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 90

The route trial
---------------

``eco/route_attempts.sh`` ran the trial (every untouched wire kept, guides for every net, six
passes, 12 threads) from 19:51 to 21:22, on the first try::

   violations 1471, 606, 597, 2, 2, 0
   passes of 38, 32, 10 and 7 minutes, then under a minute each; 1 h 30 min, 25.3 GB at peak
   eco route: incremental attempt ends with 0 violations

So the trial converged and was kept (E1); the route within the guides did not run. With 179
cells and 269 nets unrouted, against 77 and 167 in run record 030, it took three minutes longer.

The ECO's final stage
---------------------

Fill under the ECO's own prefix, extraction, release 1.0's final swaps, the GDS and the three
views, 21:22 to 21:30::

   final eco: 59 cells swapped to SLVT, setup WNS -31.9 ps             (flow timer, flow constraints)
   final eco: 0 cells swapped to RVT, hold WNS +0.3 ps
   final eco: 0 drivers swapped to SLVT for 0 slew or capacitance misses, 0 misses left
   36,896 cells, 5,467.8 um2 of cells, 9.9% SLVT, 58.4% utilization

Run record 030's ECO had 280 slew or capacitance misses at this point and left 232; this one has
none. The 59 swaps are the same count as in run 030 and release 1.0's final stage made 102 on
its own database; the flow timer's -31.9 ps is on the flow's constraints, as release 1.0's
-32.0 ps, which its signoff judged at the limits' port budgets.

Worst paths through the new cells, the stage's own reports on extracted parasitics:

.. code-block:: text

   setup, SS:  u_cluster_7 -> eco_read_value_4 -> u_regfile.reg_rdata[4]              +67.9 ps
               (release 1.0's read path from the partition, through the new OR2)
   setup, SS:  u_ahb_slave.reg_addr[6] -> (new decode) -> u_regfile.reg_rdata[29]      +331.6 ps
   hold, FF:   u_bist_control.bist_running -> eco_read_value_8 -> u_regfile.reg_rdata[8] +109.5 ps

Signoff run of the ECO'd top, recorded
--------------------------------------

``make signoff-eco1 THREADS=12 SIGNOFF_ARGS=--record`` from 21:31 to 22:55 (1 h 24 min; ``drc``
alone 81 minutes, with the own checks, the levels checks and a run of release 1.0's top beside
it; its Python process held 16.3 GB at the highest of the samples taken)::

    SIGNOFF PASS wss_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Its figures are committed to ``runs/signoff.csv`` (commit c9c9268), so that the release run's
record check compares the ECO'd top with them (E4). Excerpts from ``report.json``:

.. code-block:: text

   frozen   6 of 6   ports, placement, clock_tree, pins, pin_order, outline: 0 changes
            cells_added 179, cells_removed 0, cells_resized 59, cells_moved 0, nets_rerouted 674
   goals    cells_added 179 (at most 190); die_area_um2 190,814 (at most 190,814);
            intake and dispatch 1000 per 1,000 cycles (at least 995)
   slack    54 of 54; func: setup +47.8 ps at SS (egr_ready[7] to u_cluster_7),
            hold +0.3 ps at FF (u_cpl_xbar to u_batch_xbar, release 1.0's pair), +19.8 ps at SS
   electrical 19 of 19; worst slew 318.2 ps at SS on _33596_/Y (release 1.0's net, 318.2 ps in
            run 028), capacitance 13.4 of 23.0 fF
   ir       VDD 0.313% (2.19 mV), VSS 0.346% (2.42 mV), at most 1.75%
   equiv 6 of 6, bench 17 of 17, gatesim 24 of 24, rtl, mutants, coverage, lvs 7 of 7,
   drc 3 of 3 (385 of 1,922 windows), routing 6 of 6, clocks 33 of 33, sdc 31 of 31

On the final database ``frozen`` counts the 59 cells that the final stage swapped to SLVT as
resized (``placement`` and ``clock_tree`` allow a swap within the footprint) and 674 nets
rerouted: the trial's passes rip up and route again the untouched nets around a violation, which
the placed database (90) did not show. The figures equal release 1.0's where the ECO does not
reach: setup +47.8 ps against +47.6 ps (run 028), hold +0.3 ps against +0.1 ps, worst slew
318.2 ps on the same net, and the drop to the hundredth of a mV.

Own checks on the ECO'd top
---------------------------

``make own-checks-eco1 THREADS=3`` beside the signoff run, 21:32 to 21:47, every step status 0:
scan shift through all 36 chains (0 of 256 bits wrong on each), and its fault case, chain 32
broken, found ("broken chain 32 found, as expected"); the four-state run ("checked 7 control
outputs for 400 cycles after reset", pass) and its fault case refused; SLVT share 9.9% (at most
32%); the steal loop latency on the patched bench, and its two fault cases refused.

Checks across both levels on the ECO'd top
------------------------------------------

The steps of ``make signoff-levels-eco1``, run as its four make calls on the outputs of the
recorded signoff runs (the partition's of run record 030 and the ECO'd top's above), 22:17 to
beside the signoff runs; each returned status 0:

.. code-block:: text

   make flat-timing       LEVELS_TOP=build/signoff/wss_top_eco1 LEVELS_OUT=build/levels_eco1
   make port-skew-levels  (the same)
   make ir-sum            (the same)
   make levels-faults     (the same)

   flat timing, wss_top with its eight partitions, propagated clocks, 5% OCV:
     func  SS setup  +5.2 ps   pp_desc_ready[28] -> u_cluster_7/u_dispatch...out_data[51]
     func  FF hold   +0.3 ps   u_cpl_xbar...skid_payload[19] -> u_batch_xbar...data_q[18]
     shift FF hold   +3.6 ps;  mbist as func; no endpoint fails in any mode or corner
     partition to top, func SS setup +63.4 ps:
                     u_cluster_7/u_status.sts_data[4] -> u_regfile.reg_rdata[4] (through the ECO's OR2)
   port register skew across the eight partitions: 24.9 ps (limit 55.6 ps), 0 of 13,456 over
   summed static drop at 1.25 times power: VDD 4.33 mV, VSS 4.51 mV (limit 19 mV)
   fault cases: the open partition clock pin and the unconstrained endpoint, the late port
   register, and the drop over the limit, the short line and the missing files, refused

Release 1.0's flat figures (run record 028): setup +4.8 ps at SS, hold +0.1 ps at FF on the same
pair, port skew 25.1 ps, summed drop 4.33 and 4.51 mV. The flat setup path of the ECO'd top is
not one that the ECO touches; the 0.4 ps between the two was not examined. The new read path
from the partition is the worst partition-to-top setup path, at +63.4 ps.

Hand-off of the ECO'd top, a trial
----------------------------------

The release's two hand-off steps, run on this build into scratch folders (the committed manifest
and pages in ``doc/`` stay release 1.0's, since the release run is to make them)::

    make handoff handoff-fault HANDOFF_RECORD=031 HANDOFF_TOP_FOLDER=eco1 \
      HANDOFF_SIGNOFF_TOP=build/signoff/wss_top_eco1 HANDOFF_OUT=<scratch> HANDOFF_MANIFEST=<scratch>
    make handoff-reports handoff-reports-fault REPORT_RECORD=031 \
      HANDOFF_REPORTS_TOP=build/signoff/wss_top_eco1 HANDOFF_REPORTS_FLAT=build/levels_eco1/flat \
      HANDOFF_REPORTS_OUT=<scratch> HANDOFF_REPORTS_DOC=<scratch>

The package held 64 files with the ECO'd top's layout (36 scan chains read from
``eco1/final.odb`` and checked against release 1.0's scan report) and the unchanged partition,
its manifest naming commit f0c745f and record 031; the manifest step refused its missing, empty
and changed files, the failed signoff run and the short chain. The report generators wrote the
IR maps, the timing table of every mode and corner (top: setup +47.8 ps at SS, hold +0.3 ps at
FF; flat: +5.2 ps and +0.3 ps) and the clock alignment, and refused every doctored input.

Release 1.0's top signoff run
-----------------------------

``signoff run signoff/wss_top.toml`` (not recorded) on the same build was started twice beside
the ECO'd top's signoff run, at a lower priority for the kernel's memory killer: the first, at
21:44, was killed by the kernel for want of memory at about 22:10 (10.7 GB resident, with the
ECO'd top's run at 16 GB and the flat timing sessions beside it); the second, from 22:17, had
passed 16 checks (lock, size, structure, placement, design, grid, equiv, macros, crossings,
coverage, parasitics, electrical, corners, slack, bench, power) when it was stopped at 22:55 to
give the machine to the ECO'd top's release-bar run below. Two top signoff runs do not fit this
machine together; run 028's passing run of release 1.0's top stands for it, on a database that
run record 030 found identical.

Signoff of the ECO'd top under the release bars
-----------------------------------------------

``signoff run signoff/wss_top_eco1.toml --release -D build=build -j 12`` with its own ``--out``,
from 22:55 to 00:13 UTC (1 h 18 min; ``drc`` 75 minutes of it, with a CI run on a clean clone of
0dfd8e1 sharing the machine from 23:28)::

    SIGNOFF PASS wss_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       20 of 20 items passed
    report.json: verdict PASS, release true

So the ECO'd top passes the release bars, with ``frozen``, ``equiv``, ``rtl``, ``bench`` and
``gatesim`` judged on the new files, and its record check compares it with the row recorded
above. The figures equal the recorded run's. This is not the release run: that is one
``make release`` from a clean clone.

CI on a clean clone of 0dfd8e1 with an empty HOME (``.ci/run``), beside this run: 9 passed,
0 failed. Its time, shared with the signoff run's 12 jobs, is not a figure for the requirement's
aim (the ninth session's 17 min 37 s stands).

What was not run
----------------

``make signoff`` as a whole with its time and peak memory, release 1.1's ``make release`` from a
clean clone, its hand-off package, IR maps, timing tables and clock alignment (tried above in
scratch folders only), and the tag v1.1.
