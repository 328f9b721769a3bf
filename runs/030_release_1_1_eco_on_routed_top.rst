Run 030: release 1.1 ECO on release 1.0's routed top
=====================================================

This run built release 1.0's top to its final database on this machine, on the partition that
run record 029 had rebuilt, signed the partition off again, and ran the ECO of release 1.1 on
the routed top: placement, equivalence and frozen checks on the ECO's placed database, and the
route trial that keeps the untouched wires, which converged; then the ECO's final stage, GDS and
views, and a signoff run of ``wss_top_eco1`` (not recorded). That run failed ``electrical``: the
new branches load x1 flop outputs. A buffer beside each source flop (commit of this record) was
judged at global route only; the ECO has to be routed and signed off again.

Commands, in one build folder, from commit ae1a186 (the ECO stage changes of this run are named
where they come in)::

    make eco THREADS=12 ROUTE_THREADS=12                 13:33 UTC
    make signoff-cluster own-checks THREADS=3            13:37, beside the top's placement
    make eco-src eco-synth THREADS=2                     15:09
    make signoff-top own-checks-top THREADS=3            16:30, beside the ECO's route trial

Release 1.0's top rebuilt
-------------------------

The top was built from its saved floorplan on the partition's views of run 029 and came out as
in run 028 at every stage that both report:

.. code-block:: text

   place 13:34 to 14:15   cts 14:19   grt 14:25   route 14:25 to 16:17   final 16:21  (end times)
   cts:   setup +3.6 ps, hold +7.4 ps           (run 028: the same)
   grt:   setup -1.1 ps, hold +5.3 ps            (run 028: the same)
   route: 1 h 48 min at 12 threads, 23.4 GB at peak,
          violations 13002, 2338, 1855, 54, 1, 0 (run 028: the same, in 47 minutes)
   final_eco: 102 cells to SLVT, setup -32.0 ps, hold +0.1 ps (flow timer, flow constraints)
   36,717 cells, 5,450.8 um2 of cells, 9.8% SLVT, 58.4% utilization      (run 028: the same)

The route's passes took 36, 43, 14, 7 and 7 minutes. The machine's processors (15 cores at
2.0 GHz) took 2.3 times run 028's time for the route and about 1.5 times for the placement.

Signoff and own checks on the rebuild
-------------------------------------

``signoff run signoff/wss_cluster.toml`` on the rebuilt partition, at ``-j 3`` beside the top's
placement and route, 56 minutes::

    SIGNOFF PASS wss_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

So the partition's figures equal those recorded by run 028. Scan shift through its four chains
(0 of 256 bits wrong on each), the four-state run and the SLVT share (6.3%) passed on its final
database.

On the top, the own checks passed: scan shift through all 36 chains, the four-state run, the
SLVT share (9.8%), the steal loop latency and its fault cases, and the top's views. The top's
``signoff run`` was started beside the ECO's route trial and was stopped by the kernel for want
of memory after 20 minutes (its Python process held 14.8 GB, the route 24.5 GB, on 47 GB); it
had passed lock, size, structure, placement, design, equiv, grid, crossings and macros. It was
not run again in this session. ``make signoff`` now runs the ECO's route, the top's signoff run
and the ECO'd top's signoff run one after another (commit 454c163).

The ECO's placement on the routed top
-------------------------------------

``eco/place.tcl`` on ``wss_top/final.odb`` took 45 seconds::

   eco: 77 cells added
   eco: 70 fill cells under new cells removed, 91 put back (8.08 um2 of new cells)
   eco: new cells placed within 3.42 um of the read data flops' centre
   eco: wires of 167 nets removed

Its summary read setup -269.5 ps and hold -266.6 ps. The script read the flow's constraints
without taking the clock tree as built, so the port budgets counted from an ideal clock; every
stage of release 1.0 after the tree takes it as built (``open_block``). With that set (commit
b154029), the same stage wrote a byte-identical database and read setup +37.7 ps and hold
-19.7 ps on global-route parasitics; the hold figure is on input ports (``ahb_hwdata[0]`` to
``u_ahb_slave.reg_wdata[0]``, ``scan_in[3]`` into ``u_cluster_0``), which release 1.0's grt
stage read at +5.3 ps with its own repair, and which extraction judges after the route.

The worst paths through the new cells at this stage (global-route parasitics):

.. code-block:: text

   setup, SS: u_ahb_slave.reg_addr[0] -> u_regfile.reg_rdata[7], slack +267.5 ps
   hold, FF:  u_bist_control.bist_failed_cluster[4] -> eco_read_value_4 -> u_regfile.reg_rdata[4],
              slack +77.0 ps

A copy of ``signoff/wss_top_eco1.toml`` whose ``odb`` names the ECO's placed database
(``eco1/eco_groute.odb``), run with ``--only equiv`` and ``--only frozen``::

    PASS  equiv        6 of 6 items passed, 60 s
    PASS  frozen       6 of 6 items passed, 171 s
    cells_added 77, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 90

The 90 rerouted nets are the existing nets that the new cells join: 10 address bits, 48 fail
flags and the 32 read data flops' inputs; the other 77 of the 167 are new.

The route trial
---------------

``eco/route.tcl`` with ``ECO_ROUTE=incremental`` (every untouched wire kept, guides for every
net, six passes, 12 threads) ran from 16:22 to 17:49 on the first try, without a pin lacking an
access point::

   violations 1317, 608, 605, 2, 1, 0
   passes of 39, 32, 8 and 7 minutes, then under a minute each; 1 h 27 min, 25.9 GB at peak
   eco route: incremental attempt ends with 0 violations

So the trial converged within its six passes and was kept (``route_attempt.txt``: incremental);
the route within the guides did not run. Its first pass visits the whole die and took about as
long as the first pass of release 1.0's full route (36 minutes), since the router builds every
region whether or not a net there is to be routed; the violations it left (1,317, against
13,002 in a full route's first pass) were cleared by the passes that rip up around them. Run
027's trial in the partition, which kept its wires and left 729 violations after three passes,
did not reach the passes of this schedule that cleared them here (the fourth took 605 to 2).

The stage was run by the make rule of ae1a186; ``eco/route_attempts.sh`` (commit d99582e), which
now holds the attempts and keeps a failed trial's outcome for a later run on the same start,
makes the same calls.

The ECO's final stage
---------------------

``eco/final.tcl`` (fill under the ECO's own prefix, extraction) and release 1.0's final swaps
(``flow/wss_top/final_eco.tcl``) ran from 17:53 to 17:56, the GDS and the three views after them
(to 17:58)::

   final eco: 59 cells swapped to SLVT, setup WNS -31.9 ps       (flow timer, flow constraints)
   final eco: 0 cells swapped to RVT, hold WNS +0.3 ps
   final eco: 47 drivers swapped to SLVT for 280 slew or capacitance misses, 232 misses left
   36,794 cells, 5,458.9 um2 of cells, 10.0% SLVT, 58.4% utilization

Release 1.0's final stage had 9 such misses and left none. The new ones are on the ECO's
branches: the address bits and the 48 fail flags are the QN outputs of SDFHx1 flops 42 to 51 um
from the new cells, whose nets already carry release 1.0's loads.

Worst paths through the new cells after the final swaps, on the flow's timer with the extracted
parasitics of each corner (a read-only report on ``eco1/final.odb``; the stage's own reports
``eco_new_*.txt`` were overwritten when the placement stage was run again, and the placement
now writes ``eco_place_new_*.txt``):

.. code-block:: text

   setup, SS:  u_cluster_7/sts_data[4] -> eco_read_value_4 -> u_regfile.reg_rdata[4]   +67.6 ps
   hold, FF:   u_bist_control.bist_running -> eco_read_value_8 -> u_regfile.reg_rdata[8] +107.5 ps
   hold, TT:   u_bist_control.bist_fail[31] -> eco_fail_term_31 -> eco_read_value_31
               -> u_regfile.reg_rdata[31]                                                  +141.7 ps

Signoff run of this ECO
-----------------------

``make signoff-eco1 THREADS=12 SIGNOFF_ARGS=--record`` from 18:02, with ``make own-checks-eco1``
beside it. Its figures are not committed to ``runs/signoff.csv``, since the run fails and the ECO
has changed since. By 18:31 these had ended (``ir`` passed too); ``drc`` and ``routing`` were still running when the
run was stopped at 18:45, at the end of the session, and have no result:

.. code-block:: text

   PASS lock, size, structure, equiv (6 of 6), bench (17 of 17), design, placement, crossings,
        frozen (6 of 6), parasitics, slack (54 of 54), corners, coverage, grid, gatesim (24 of 24),
        power, macros, rtl, mutants, lvs, clocks, exceptions, constrained, sdc
   FAIL electrical  1 of 19: slew at SS 230 pins over, worst eco_fail_term_3/B2 0.6805 ns
        (at most 0.32); capacitance 2 pins over, u_ahb_slave.reg_addr[0] QN 56.22 fF and
        u_bist_control.bist_fail[39] QN 48.07 fF (at most 46.08)

``frozen`` passed on the final database, after the route and the final swaps (59 cells resized
to SLVT, which ``placement`` and ``clock_tree`` allow). The own
checks on the ECO'd top: scan shift through all 36 chains passed (0 of 256 bits wrong on each);
its fault case failed as configured, since it broke chain 1, which lies in a partition ("chain 1
has no flop of this level to break"): ``make signoff`` now breaks chain 32, a chain of the top's
own flops, and that case, run by hand on the same final database, was refused as it should be
("35 passed, 1 failed", "broken chain 32 found, as expected"). The four-state run passed and refused its fault case, the SLVT share passed, and the
steal loop latency passed and refused its two fault cases.

The source buffers, judged at global route
------------------------------------------

``eco/place.tcl`` now adds a BUFx3 beside each of the 58 source flops (10 address bits, 48 fail
flags) and moves the new cells' pins onto its output, so that each flop's net keeps release
1.0's loads and one buffer input beside it. Fill near each flop gives way as near the read data
flops. Both forms were run on release 1.0's final top in scratch folders and their slew and
capacitance read on global-route parasitics:

.. code-block:: text

   without buffers:  77 cells, 167 nets unrouted; 319 slew or capacitance misses
   with buffers:    135 cells (77 of logic, 58 buffers within 1.19 um of their flops),
                    225 nets unrouted; 21 misses, all at new cells' inputs: fail_term B2 and B
                    up to 475 ps (the buffered fail flags), fail_term A2 up to 373 ps (the low
                    half's selects, eight loads on a NAND3x1)
   both:            setup +37.7 ps, hold -19.7 ps (input ports, as above)

The worst of the 21, read on the same parasitics: ``bist_fail[39]`` QN now carries 4.1 fF and
slews 55.7 ps, and its buffer ``eco_source_fail_39`` (BUFx3) drives 37.4 fF, 103.9 ps at its
output, but the far end at ``eco_fail_term_7/B2`` sees 475 ps: the branch's wire, not the driver,
makes the slew. Its global-route guides (six: two on M1, three on M2, one on M3) span 51.3 um,
so it is no detour: the read data flops stand at x of about 2 um, at the die's left edge, the
fail flags about 42 um to the right, and the branch runs that far on M2. The selects of the low
half (``eco_fail_term_*/A2``, 373 ps) have a short net (6.8 um of guides) with eight loads on a
NAND3x1. The next step is therefore a higher layer or a repeater half way for the long branches,
and a stronger or doubled select driver; neither was tried in this session.

So the buffers take the load off the flops, but the 21 misses that are left have to be mended
before the route (a stronger buffer, or more copies of the selects), and the route, the final
stage and signoff run again. The goal of ``wss_top_eco1`` now bounds ``cells_added`` at 150
(135 and room for that repair). The buffers stand beside their flops, not beside ``u_regfile``.

What was not run
----------------

The ECO with the source buffers beyond global route (route, final stage, GDS, views), a signoff
run of ``wss_top_eco1`` that passes, its recorded row in ``runs/signoff.csv`` (E4), flat timing,
port skew and summed drop across the partition and the ECO'd top, release 1.0's top signoff run
on this rebuild (stopped for memory, above), ``make signoff`` as a whole with its time and peak
memory, and release 1.1's ``make release``. At this machine's speed (partition 3 h 25 min, top
2 h 47 min from its floorplan, ECO route 1 h 27 min) one ``make release`` of release 1.1 needs
more than a session.
