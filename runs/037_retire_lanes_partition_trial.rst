Retire unit's two arrival lanes: the partition's layout, stopped at the clock tree and global route
===================================================================================================

Commit 840aa8a mends the retire slot's idle cycles in the retire unit: each cycle the completion arbiter takes a
head completion and another completion from different sources, and the retire slot takes an arrival
straight from its arrival register (*Nene-WSS design plan*, section Completion sequencer). Its test,
``stolen_completions_out_of_order`` in the ``order`` run, gave 960, 962 and 964 per 1,000 on the RTL
of commit e408362 and 1,000, 1,001, 1,001 and 1,000 after the mend (record *Bench coverage and
mutants*, section Defect tests). This record is the partition's layout from that RTL. It did not
reach detailed routing: the clock tree came out later at the processor ports than the flow's port
timing allows, and two attempts were stopped. No layout carries the mend yet.

The runs were made in a clone of main in ``/var/cache`` (``nene-wss/run36``), on a new machine (15
cores, 47 GB), beside run record 036: placement at commit 840aa8a, the later stages with the clone
moved to commit 20332ff, which adds documents only.

Synthesis and placement
-----------------------

``make check-floorplan THREADS=3``, 23:08 to 23:20 UTC on 2026-12-27, beside two signoff lock runs:

.. code-block:: text

   floorplan   5,487.0 um2 of cells with scan flops (run record 036: 5,391.6), +95.4 um2
   place       34,777 cells  5,562.2 um2  57.1% utilization  setup +9.9 ps  hold -20.7 ps
   floorplan check  utilization 57.7% with scan flops, in the band of 53 to 58%: PASS
               scan chains of 2,078 to 2,079 flops (run record 036: 2,061 to 2,062)

The placement is as good as run record 036's (+9.7 ps at 56.5%).

First attempt: the flow of commit 20332ff
-----------------------------------------

``make -j2 signoff SIGNOFF_ARGS=--record THREADS=12 ROUTE_THREADS=12`` from that placement, 23:21 UTC:

.. code-block:: text

   cts   43,755 cells  6,413.8 um2  63.9%  setup -14.7 ps (TNS -236.6 ps)  hold -25.4 ps
   grt   hold buffers in rounds: 197, then 141, then 151 flop data pins under 6 ps of hold

Run record 036 at the same stage: 42,013 cells, setup +0.2 ps, hold -4.0 ps; its global route
needed no hold buffer. The tree explains the difference. The tree of the clock gates' inputs (the
tree builder's macro net, 112 sinks) has one H-tree level more than in run record 036 and two delay
buffers (five buffers from ``core_clk`` to a window entry's clock gate, against three), and the
register tree starts with two delay buffers to match it (eight buffers from ``core_clk`` to a
completion FIFO flop, against six). The clock arrival at the registers, in ps with the source
latency:

.. list-table::
   :header-rows: 1

   * - group
     - FF mean, run 036
     - FF mean, this run
     - SS mean, run 036
     - SS mean, this run
   * - all 8,246 (8,315) registers
     - 289.3
     - 307.8
     - 389.5
     - 419.8
   * - 1,688 port registers
     - 289.9
     - 316.5
     - 389.2
     - 433.2

The port budgets count from the register nearest the mean arrival of all registers, and the inputs'
early side from 35 ps before it (the partition's constraints, ``constraints/wss_cluster.func.sdc``). With the port registers 9 ps
after that mean at FF, every input needs about 9 ps more hold than in run record 036: the tree's
hold repair found 5,024 endpoints under their margin (worst -60.5 ps), inserted 7,079 hold
buffers (run record 036: 6,156) and stopped at -25.4 ps (RSZ-0064). Its worst endpoints are the
processors' completion FIFO entries (``u_dispatch.g_port[3].u_cpl.entry``), whose data pins share
the AO21 of the write enable with ``pp_cpl_valid``: the repair buffered ``pp_cpl_data[186]`` with
seven BUFx2 ahead of the AO21 for the data branch's own hold, which took its setup to -14.6 ps at SS
(the worst setup path of the stage), and then could not delay the shared valid branch. The global
route's hold buffer rounds found a new set of pins under the target after each repair and did not
converge, so the run was stopped after its third round.

Second attempt: the completion FIFO entries clocked one level higher
--------------------------------------------------------------------

A trial in the clone only (not committed): after the tree, each leaf net whose flops are all
completion FIFO entries is fed from the net ahead of its parent buffer, so that those entries are
clocked one buffer earlier. ``make grt THREADS=3 ROUTE_THREADS=3``, 23:52 UTC:

.. code-block:: text

   clock  28 leaves with 249 completion FIFO flops fed one level higher
   cts    42,840 cells  6,347.2 um2  63.3%  setup -3.2 ps  hold -33.0 ps (u_dispatch.desc_ready_q[2])
          6,164 hold buffers; port registers at FF 315.6 ps mean (spread 35.0 ps)
   grt    hold buffers in rounds: 127, then 105 flop data pins under 6 ps of hold,
          then GRT-0116: the round's incremental global route ended with congestion

The earlier leaves took the FIFO entries off the tree's worst hold list and cut the hold buffers
to run record 036's count, but the other 1,439 port registers kept their late clock: the worst
hold moved to the registered ready inputs (``desc_ready_q``), and the remaining hold misses, which
the global route's rounds buffer at the flops' data pins, packed enough buffers around the
processor ports' FIFOs to congest the global route. The attempt was stopped there.

Two tree builder options, each alone on the flow of commit 20332ff
----------------------------------------------------------------

``-balance_levels`` (the builder warns that it is obsolete, CTS-0132) and ``-delay_buffer_derate 0``
(no delay buffers for balancing the clock gates' tree against the registers) each gave the same
tree as the first attempt, cell for cell (43,755 cells, setup -14.7 ps, hold -25.4 ps, the same
arrivals), in ``make grt THREADS=3`` at 00:34 and 00:42 UTC; both runs were stopped at the start of
the global route. The delay buffers on the two trees therefore do not come from that balancing.

Cause and what a next run needs
-------------------------------

The retire unit's change moved the placement, and the tree builder answered with a tree whose
port registers sit about 9 ps (FF) and 13 ps (SS) after the mean of all registers, against none in
run record 036. The processor inputs then need more hold delay than their shared branches can
take while keeping setup. A layout that carries the mend needs the port registers' clock arrival
brought back to the mean of all registers, for all port registers and not only the completion
FIFO's, or the root delay buffers and the extra level of the register tree removed, and then the
stages from the tree on. Neither was tried in this session. The flow of main is unchanged by this
record.
