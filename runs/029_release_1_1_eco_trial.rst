Run 029: release 1.1 ECO, checked on a placed top
=================================================

Release 1.1 adds the per-SRAM BIST result registers as an ECO on release 1.0's routed top
(interface specification, section Register map). This run built the patches, the patched
bench and the ECO stage, and checked the ECO's logic and placement on a placed top. It did not
reach release 1.0's routed top, so the ECO's route, its final swaps and the signoff run of
``wss_top_eco1`` are still to be run.

Release 1.0 rebuilt on this machine
-----------------------------------

``make top-gds THREADS=12 ROUTE_THREADS=12`` was started on commit 5921842 with an empty build
folder, to give the ECO its start database. The partition came out exactly as in run 028:

.. code-block:: text

   route violations  15441, 2656, 1974, 86, 12, 10, 10, 0      (run 028: the same)
   hold eco: 0 flop data pins under 6 ps of hold
   stage final: cells 40950, cell_area_um2 6001.4, slvt_pct 6.3, wns_ps 8.8, hold_wns_ps 6.2

It took much longer. Synthesis to views ran from 08:28 to 11:53 UTC (3 h 25 min, against
77 minutes in run 028), 2 h 50 min of it in detailed routing (58 minutes in run 028). In its
first two hours the machine was shared with the CI timing runs and a mutant run, at a load of 15
to 19 on 15 cores. The top's detailed route could not end within the session, so the ECO was
tried on a placed top instead.

The ECO on a placed top
-----------------------

A top was synthesized and placed in a scratch folder on views of the partition written from its
placed database (as CI's ``ci-cluster-views`` does), and fill was put into every gap so that the
start looked like a final database. ``eco/place.tcl`` ran on it:

.. code-block:: text

   eco: 77 cells added
   eco: 66 fill cells under new cells removed, 114 put back (8.08 um2 of new cells)
   eco: new cells placed within 3.12 um of the read data flops' centre
   eco: wires of 167 nets removed

The first attempt named each new net as its cell, and yosys stopped reading the netlist that
signoff wrote (``Cannot add cell `\eco_address_0' because a signal with the same name was
already created``). Nets now take the prefix ``eco_net_``. The script as committed in f274787 (its logic as on
the second attempt, its fill handling as on the third) was then checked: a copy of
``signoff/wss_top_eco1.toml`` pointed at the scratch databases gave, with ``--only equiv`` and
``--only frozen``::

    PASS  equiv        6 of 6 items passed, 58 s
    PASS  frozen       6 of 6 items passed, 105 s
    cells_added 77, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0

So the hand-written logic (address decode, 32 fail terms and 32 gates into the read data flops,
with the ID's two changed bits) is equivalent to the synthesis of the patched RTL, register by
register, and signoff's frozen figures do not count fill: 66 fill cells taken out and 45 put into
the gaps left read as no cell removed. The goal of ``wss_top_eco1`` bounds ``cells_added`` at
120, the plan's upper estimate.

The patched synthesis of the whole top has 236 cells more than release 1.0's (24,664 to 24,900
on the stand-in views), because ABC maps the read multiplexer anew and moves some mapping
elsewhere. The ECO does not copy that netlist. It adds the 77 cells of the change to release
1.0's layout, and the equivalence check is what ties the two.

What the ECO's route will meet
------------------------------

Run record 027 found that a detailed route with the untouched wires kept left 729 violations
on M1 and M2 after three passes in the partition. ``eco/route.tcl`` tries that route for six
passes on the ECO's nets, keeps it only with no violation, and otherwise routes every signal net
again within its guides.

Its first form was tried on the partition of this run's rebuild, which is routed: the wires of
the 167 signal nets nearest the partition's centre were removed, as the ECO removes those of its
167 nets, every net was given guides, and the trial attempt ran at 8 threads. It stopped after
15 minutes, 20% into its first pass, on a net that it had not been asked to route::

    [ERROR DRT-1231] Pin u_dispatch.g_local\[0\].value\[60\]$_DFF_P_/SE does not have access point
    Error: route.tcl, 37 DRT-1231

This is the stop that the partition's hold ECO already handles (run records 014 and 025). The
route stage now does the same: the pin's net is listed, the stage ends with status 3, and make
runs the same attempt again with that net's wires removed too, up to five times; a net that stops
the route twice is an error. The changed stage was run the same way, with the tries as make makes
them::

    try 1 status 3 after 886 s at 12:46
    eco route: no access point at u_dispatch.g_local\[0\].value\[60\]$_DFF_P_/SE, net net5367 listed for the next attempt
    eco route: net net5367 stopped an earlier attempt, its wires removed
        Completing 30% with 359 violations.
        Completing 60% with 596 violations.
        Completing 70% with 596 violations.      (13:18, 32 minutes into try 2)

The second try passed the pin, but its first pass was building up violations around the kept
wires, as in run record 027, and it was stopped there at the end of the session. So on the top
the trial is expected to fall back to the route within the guides, and its six passes cost about
as long as a first pass of a full route at this machine's speed. Whether to shorten the trial
is left to the first ECO run on the top, which will measure it.

CI
--

``mk/ci.mk`` now runs its steps side by side in two phases (the kit and the partition's
placement beside the lock, bench, mutant and coverage steps of both levels and of the patched
copy, then the steps that read the placement). Clean clones with an empty HOME and build folder,
at 8 threads in all while the 12-thread route shared the machine:

.. list-table::
   :header-rows: 1

   * - run
     - time
     - result
   * - ``bash .ci/run``, first
     - 20 min 1 s
     - 8 of 9 (the patched copy's step had no committed files yet)
   * - ``bash .ci/run``, final ``mk/ci.mk``
     - 20 min 0 s
     - 8 of 9 (as above)
   * - ``make ci`` with the default threads, without the two top lock steps
     - 18 min 26 s
     - 7 of 7
   * - ``bash .ci/run`` on a clean clone of e244028, default threads
     - 17 min 37 s
     - 9 of 9

The patched copy's step passed on its own in 827 s at 4 threads. The eight steps one after
another took about 31 minutes in run 028; the critical path is now the partition's placement
followed by the top's early check. The last row ran with the default of 15 threads beside an 8-thread route test; the default was
not timed on an idle machine. Its steps: the patched copy's lock, bench, mutant and coverage
step 900 s, the partition's 920 s and the top's 937 s, beside the placement, then the early
checks of the partition (338 s) and the top (441 s).

Not run
-------

Release 1.0's routed top, the ECO's route (neither attempt), fill, extraction and final swaps
on it, the ECO's GDS and views, ``signoff run signoff/wss_top_eco1.toml`` in full and with
``--record`` (so ``runs/signoff.csv`` has no row for ``wss_top_eco1`` yet), the own checks on the
ECO'd top, ``make signoff`` with the ECO, and release 1.1's ``make release``.
