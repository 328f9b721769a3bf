make signoff from a clean checkout stopped at the partition's global route
==========================================================================

From a clean checkout of commit 89408c7, ``make -j2 signoff`` stopped in the partition's global
route stage with ``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (92, 160)
usage=65531 limit=3300``, so no level was signed off. This record reproduces the stop, finds
its two causes, and gives the run of ``make -j2 signoff`` on the mended flow.

The runs were made on a new machine (15 cores, 47 GB) with empty build folders: the
reproduction in the main checkout (``make -j2 build/wss_cluster/grt.odb``, at the default of
4 threads), the trials in a copy of its partition folder (``/var/cache/nene-wss/exp``), and the
run of ``make signoff`` in a clone of main (``/var/cache/nene-wss/r44``).

Reproduction
------------

At commit 89408c7 and 4 threads, 07:16 to 07:50 UTC on 2026-12-28:

.. code-block:: text

   place   35,388 cells  5,600.6 um2  57.4%  setup +12.7 ps  hold -20.9 ps
   cts     44,084 cells  6,436.0 um2  64.0%  setup -19.9 ps (TNS -271.7 ps)  hold -21.5 ps
   grt     hold buffer rounds: 121, then 95 flop data pins under 6 ps of hold;
           round 2's setup repair (repair_timing, first move UnbufferMove, incremental route open):
           [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (92, 160) usage=65531 limit=3300

The stop and its edge are those of the report of commit 89408c7's run. Placement and the tree gave the same figures at 12
threads.

First cause: the port registers clocked after the mean
------------------------------------------------------

The port budgets count from the mean clock arrival of all registers (the partition's
constraints). The clock arrival at the registers after the tree builder, by group (4 threads,
before the tree's repair, ps with the source latency):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - SS mean
     - FF mean
   * - all
     - 8,315
     - 405.1
     - 299.0
   * - behind a clock gate
     - 4,776
     - 399.3
     - 295.1
   * - of them, clocked by the gate directly
     - 534
     - 372.6
     - 279.5
   * - on the ungated register tree
     - 3,539
     - 413.0
     - 304.2
   * - port registers (all on the ungated tree)
     - 1,690
     - 414.7
     - 305.3

The tree builder had started the ungated register tree with a delay buffer,
``delaybuf_3_core_clk`` (BUFx12, between ``core_clk`` and ``core_clk_regs``), balancing it
against its own estimate of the clock gates' trees. Every port register hangs on that tree, so
the port registers stood +8.4 ps (SS) and +5.8 ps (FF) from the mean of all registers, and every
processor input needed that much more hold delay on branches it shares with its setup path:
the tree's repair stopped at hold -21.5 ps with setup -19.9 ps on port 3's completion FIFO
(``pp_cpl_data`` into ``u_dispatch.g_port[3].u_cpl.entry``), and the global route's rounds
buffered 121 and then 95 flops.

Mend (commits 95568e0 and 4ae3c86, ``flow/wss_cluster/clock.tcl``): after the tree builder, the
port registers' offset from the mean is measured, and each delay buffer at the register tree's
root is taken out where that brings the offset nearer zero, summed over the corners, and put back
otherwise. Here it was taken out:

.. code-block:: text

   clock: port registers less all registers after the tree builder: slow +8.4 ps, fast +5.8 ps
   clock: register tree root delay buffer delaybuf_3_core_clk taken out: slow -6.7 ps, fast -3.2 ps
   cts    43,609 cells  6,401.6 um2  63.8%  setup -2.1 ps (TNS -2.7 ps)  hold -9.1 ps
          after repair: port registers 390.8 ps (SS) and 291.2 ps (FF), all registers 396.3 and 293.8

The same figures came at 4 and at 12 threads.

Second cause: buffer removal with the incremental route open
------------------------------------------------------------

With the mended tree, the global route's rounds buffered 42, then 2, then 4 flops, and round 3
stopped at its ``global_route -end_incremental`` with ``[ERROR GRT-0229] Vertical edge usage
exceeds the maximum allowed. (234, 149) usage=65535 limit=2600``, at 3 threads and at 12 alike.
Running each round in an openroad session of its own (commit 5162517), so that each session
routes in full only once, did not change it: round 3 stopped on the same edge. Its setup repair
had removed 122 buffers with the incremental route open, and so had the setup repair inside which
the reproduction stopped. Round 3 run again from the saved database of round 2 with
``-skip_buffer_removal`` on its setup repair ended without error: no overflow, setup -6.3 ps,
hold +10.0 ps, 45,380 cells.

Mend (commit 0699c01, ``flow/wss_cluster/global_route.tcl``): the rounds after the first repair
setup without buffer removal; round 0 keeps it, as in every earlier run. The rounds stay in
sessions of their own, each saving its database (``grt_round_N.odb`` with its list of flops),
run in turn by ``mk/flow.mk``.

The run of make signoff
-----------------------

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=12 ROUTE_THREADS=12`` in the clone at commit
0699c01, from 08:48 UTC (synthesis to the tree were those of the same flow at 4ae3c86, whose
stages' inputs are unchanged).

The run went through every step; ``make signoff`` ended with 4 of 14 steps failed. The
figures below are its logs and reports in ``/var/cache/nene-wss/r44_build`` (read, not
committed).

.. code-block:: text

   partition grt     round 0, then round 1 (42 flops), round 2 found 0: no overflow,
                     45,133 cells, 64.7%, setup -7.8 ps, hold +9.7 ps
   partition route   about 09:01 to 10:03 UTC, 0 violations
   partition final   setup +6.0 ps, hold +6.3 ps (flow); corner ECO check +6.2 ps SS, +6.3 ps FF;
                     hold ECO: nothing to do; slew ECO: no miss at any corner; SLVT 8.0%
   signoff wss_cluster  SIGNOFF FAIL: clocks, slew at TT 97.0 ps (limit 60 ps) at
                     u_dispatch.g_local[1].value[43]/CLK, 10 of 8,315 clock pins over, in
                     func, shift and mbist; every other check passed (setup +6.2 ps at SS,
                     hold +6.3 ps at FF, 21.91 mW, gatesim 24 of 24, port skew 26.2 ps of 55.6)
   xcheck wss_cluster   FAIL: egr_valid unknown from cycle 3 after reset, 397 unknown samples
   xcheck wss_top       FAIL (the same partition netlist)
   top grt           36,528 cells, setup +7.1 ps, hold +4.5 ps
   signoff wss_top   SIGNOFF FAIL: levels only (the partition's signoff failed); setup +48.9 ps,
                     hold +3.1 ps, 178.85 mW
   passed            scan shift at both levels, SLVT at both levels (8.0%), steal latency,
                     top views, flat timing (func SS setup +8.3 ps, FF hold +4.3 ps), port skew
                     across levels, summed drop, the checks' fault cases

Misses left open
----------------

* Clock slew at TT in the partition: 97.0 ps against 60 ps on 10 register clock pins of
  ``u_dispatch.g_local[1]``. Its cause was not found in this session (not read: the leaf's
  driver, load and wire).
* Four-state run: ``egr_valid`` is unknown after reset on the partition's final netlist. On the
  RTL of commit e408362 the same run passed (run record 036), so the retire unit's change of
  commit 840aa8a is the likely source; the register that carries the unknown was not found (a
  waveform run was started and not finished).
* The figures that the run's ``--record`` wrote into the clone's ``runs/signoff.csv`` are not
  committed, since neither level passed; main's record keeps run record 035's partition and run
  record 026's top figures, which the current RTL does not meet within the record check's
  margin (partition synthesis 34,583 cells against 33,352).

Run record 039 finds the causes of the first two misses and mends them.
