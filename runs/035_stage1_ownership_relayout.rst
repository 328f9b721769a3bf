Release 1.1 with the stage-1 ownership check: both levels laid out again
=======================================================================

A grant gave issue stage 1 to a batch pick, and to the pick behind it, before stage 2 had read
the flow's owner. The kept refused flow of each class (run record 034) ended only a grant that
repeated the last refusal of its class, so every other refusal still rewound the queue and
flushed the pick behind it: a flow's first refusal after each change of owner, a head still at
the queue SRAM's output, a second refused flow of a class, and a refusal behind the thief's own
beats. When thieves take a flow at the head of a victim's fullest queue in turn, each new owner
costs the victim two issue cycles.

Stage 1 now applies the ownership rule to a batch pick from flops, so stage 2 never refuses one
(*Nene-WSS design plan*, section Issue pipeline): an in-flight flag for each bucket, set by every
take and cleared by the retire that leaves no work of the bucket in flight (the retire unit
reports it as ``rt_wr_last``, from its window search), the owners of up to four flows that
thieves took at their head, and the flags of the head that a batch meets next, registered a cycle
ahead from the bucket that the head register loads. Queue picks take only the head register. A
refused batch pick is not made, so the batch ends and local issue picks in that cycle. The convert
path and the kept refused flow are removed. A review of the change against the requirements and
the plan alone (design review, cases P1 to P9) added two waits of the first pick, each at most
once per grant.

Refused steals
--------------

The ``refuse`` run's new case (``refused_steal_new_owner``): victim 3, one class 2 flow kept at
110 descriptors waiting and class 0 work at 40, the seven other clusters ready, latencies 1 to 3
cycles, issue counted over 1,028 cycles as the descriptors presented on the victim's ports plus
the increase of its counter 3. ``+test=refuse +seed=3`` with the bench of commit 174917f, on the
RTL before the mend (that of commit 128f21f, unchanged up to commit 78cb08d) and after it (RTL of
commit e408362):

.. list-table::
   :header-rows: 1

   * - case
     - before
     - after
     - steal disabled
   * - each thief in turn takes eight of the flow and owns it (victim 3, 1,028 cycles)
     - 972 per 1,000 (848 presented, 152 sent, 15 owner changes between thieves)
     - 1,005 per 1,000 (890 presented, 144 sent, 9 owner changes)
     - 1,000 per 1,000

The count can exceed 1,000 by a few descriptors, because the dispatcher holds up to four picked
descriptors across the window's edges and counter 3 is read a few cycles after each edge.

Partition
---------

The run is ``make views THREADS=12 ROUTE_THREADS=12`` in a clone of main at commit e408362 in
``/var/cache`` (``nene-wss/run35``), started at 15:14 UTC beside bench builds, the pipeline model
and CI. The stage-1 check added 174 um2 to the synthesized cells (5,220.7 to 5,394.7 um2 with scan
flops at the floorplan) and 224 flops to the scan chains (8,022 to 8,246), within the floorplan
check's band:

.. code-block:: text

   place   34,037 cells  5,480.3 um2  56.5% utilization  setup +9.7 ps  hold -20.6 ps
   cts     42,013 cells  6,243.5 um2                      setup +0.2 ps  hold -4.0 ps
   grt     42,312 cells  6,268.3 um2  overflow 0          setup -0.3 ps  hold +8.1 ps
   route   15:44 to 17:10, 1 h 26 min at 12 threads, violations 15308, 2436, 1527, 91, 10, 10, 0
   final   setup -2.3 ps (pp_desc_ready[3] into its port's output register), hold +6.3 ps
   final eco  267 cells to SLVT (26 kept for hold), 12 to RVT for hold: setup +9.0 ps, hold +6.3 ps

The worst setup paths at every stage are the processors' ready inputs into the output buffers'
registers, under their 66.6% port budget, as in run record 034; the issue stage's worst endpoint
is at +12.8 ps at the final stage. The hold ECO then found one net of many loads with a long wire
on setup paths under 10 ps, net5033 (``place5041/Y``, 35 loads, 51.0 ps of wire), and split it
into three groups of 11 and 12 loads, each behind its own buffer, with no hold buffer needed. The
block was then routed again within its guides, and the later stages found nothing to mend:

.. code-block:: text

   hold eco route  17:21 to 18:37, 1 h 16 min, violations 15112, 2336, 1546, 86, 4, 4, 0
   final eco       0 cells to SLVT, 2 to RVT for hold: setup +15.3 ps, hold +6.3 ps
   final           42,315 cells, 6,268.7 um2 of cells, 7.4% SLVT, 62.7% of the core
   corner eco      0 cells listed, setup +14.1 ps at SS, hold +6.3 ps at FF
   slew eco        0 pin misses on 0 nets; no slew or capacitance miss at slow, typical, fast
   views           LEF and Liberty at SS, TT and FF, each corner in a session of its own, 18:50

Partition signoff
-----------------

``make -j2 signoff-cluster own-checks top-grt SIGNOFF_ARGS=--record THREADS=12
ROUTE_THREADS=12`` in the same clone, moved to commit 8430d18 first (its RTL, constraints, flow
and sign-off configuration are those of e408362; the bench has the cases for the survivors),
started at 18:51:

.. code-block:: text

   SIGNOFF PASS wss_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run record 034
     - run record 035
   * - setup slack at SS
     - +6.1 ps
     - +14.1 ps
   * - hold slack at FF (TT)
     - +5.7 ps (+13.7 ps)
     - +6.3 ps (+14.7 ps)
   * - cells, cell area
     - 41,836, 6,112.0 um2
     - 42,315, 6,268.7 um2
   * - synthesized cells, flops
     - 32,600, 8,022
     - 33,352, 8,246
   * - power at the peak workload
     - 21.17 mW
     - 21.62 mW
   * - IR drop
     - 0.210%
     - 0.210% (1.47 mV)
   * - clock skew, port skew, clock slew
     - 35.3 ps, 9.6 ps, 34.8 ps
     - 37.6 ps, 18.5 ps, 28.3 ps
   * - mutants (all, control), coverage
     - 27 of 30, 19 of 20, 100%
     - 27 of 30, 19 of 20, 100%

The own checks passed after it in the same run: scan shift through the four chains (2,061 and
2,062 flops, 0 of 256 bits wrong on each), the four-state run, and the SLVT share (7.4%).
``runs/signoff.csv`` holds the run's figures (``--record``). The top's flow on the partition's
views started beside it (synthesis from 18:51, floorplan to 19:01, placement from 19:01). Its
placement was stopped at 19:30 with the session; the synthesized netlist and the floorplan are
saved in the clone.
