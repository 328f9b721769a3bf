Bench coverage and mutants
==========================

The testbench drives ``wss_top`` through its ports in twelve runs. The partition level
(``wss_cluster``) takes the same runs through the top, which holds it eight times. Every
figure below comes from ``signoff run`` (version 1.6d) with ``--only coverage`` or
``--only mutants`` on ``signoff/wss_cluster.toml`` or ``signoff/wss_top.toml``, at the
commit named in each table.

Coverage
--------

At the start both levels were above the 90% bar. The points left open were a BIST run
withdrawn while its last reads flush, a core reset in test mode, a BIST compare mismatch,
the steal timer at its limit and, at the top only, the TAP's pause states, captures that go
straight to Exit1, and a register transfer whose address phase is taken in the last hclk
cycle before the core domain's ready falls. Stimulus was added for all of them except two
points that no input reaches:

* the steal timer saturates only after 2^32 - 1 cycles of one steal, and
* ``wss_bist_control`` has no fourth phase code, so its ``default`` item is never taken.

Both signoff configurations exclude them under ``[[coverage.exclude]]``, each with its reason.
The last column was first measured at 0df167b with the entries in a copy of each
configuration, and again with ``signoff run --only coverage`` at both levels once the entries
joined the configurations (commit be40a70), with the same result. The whole signoff runs of
commit 70aae41 (run records 017 and 018), on the frozen RTL, whose assertions wait for a first
reset, measured 100% of lines and branches in the partition (the steal timer's two points
excluded) and 99.914% of lines and 99.643% of branches at the top, whose report names as not
covered exactly the two unreachable points above (``wss_bist_control.sv:81`` and
``wss_steal_request.sv:69``): the top's two entries were no longer in its configuration. They
had stood below the marker under which ``scripts/top_power_sources.py`` writes the supply
sources, and were lost when the sources were drawn again for the smaller die (commit 5ba8d32).
Put back above the marker (commit ee86674), ``signoff run --only coverage`` on the top measured
100% of lines (1,161 of 1,161) and of branches (558 of 558), each entry matching its points (2
and 1). The mutant rows of that commit below come from the same runs. The whole signoff runs
of the fourth pass (run record 024, commit 58f06b5) measured the same at both levels: 100% of
lines and branches in the partition (758 of 758 points) and at the top (1,161 lines, 558
branches), with 29 of 30 and 19 of 20 mutants caught in the partition and 26 of 30 and 18 of
20 at the top. With the checks for the top's last two reachable survivors and the defect in one
SRAM (below), ``signoff run --only design,bench,coverage,mutants`` on the working tree after
a15c6b7 measured 100% again at both levels: 1,161 lines and 558 branches at the top, 758 lines
and 349 branches in the partition.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before (commit)
     - after (commit)
     - after, with the two exclusions
   * - wss_cluster
     - lines
     - 99.46% (732 of 736), 1143895
     - 100% (736 of 736), 34850dc
     - 100% (734 of 734)
   * - wss_cluster
     - branches
     - 98.82% (335 of 339), 1143895
     - 99.71% (338 of 339), 34850dc
     - 100% (337 of 337)
   * - wss_top
     - lines
     - 98.95% (1,128 of 1,140), 94fb2de
     - 99.91% (1,139 of 1,140), 0df167b
     - 100% (1,137 of 1,137)
   * - wss_top
     - branches
     - 96.18% (528 of 549), 94fb2de
     - 99.64% (547 of 549), 0df167b
     - 100% (546 of 546)

The top was first measured at 94fb2de, because its configuration did not exist before.

The stimulus added for coverage:

* ``bist``: an IDCODE shift and an instruction shift that wait in Pause-DR and Pause-IR
  between halves, and Capture-IR and Capture-DR that go straight to Exit1. The shifted
  IDCODE, the captured 0001 and the instruction that results are checked.
* ``reset_tap``: ``trst_n`` 1,283 and 1,284 cycles after the BIST request, which lands in the
  four flush cycles at the end of the run.
* ``reset_core``: a core reset with ``test_mode`` high, then one with it low, and fifteen
  register transfers whose address phase comes 0 to 14 ns after a core reset starts. Each
  must end OKAY or ERROR, a read that ends OKAY must return the value from before the reset,
  and no write may land.
* ``bist``: the memory model takes ``+sram_defect``, which makes bit 20 of address 127 read 1
  in every SRAM. The run expects all 48 fail flags in BIST_STATUS, STATUS[10] and BIST_FAIL
  of 0xFF, and all of them cleared once the request falls. Traffic of that run never reaches
  a queue's last address, and the flow-order tables leave bit 20 unused.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - level, seed
     - commit
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
     - survivors
   * - wss_cluster, 1
     - 1143895
     - 26 of 30
     - 18 of 20
     - 6
   * - wss_cluster, 1
     - 94fb2de
     - 29 of 30
     - 19 of 20
     - 2
   * - wss_cluster, 1
     - 34850dc
     - 29 of 30
     - 19 of 20
     - 2
   * - wss_cluster, 2
     - 7dfbb26
     - 26 of 30
     - 20 of 20
     - 4
   * - wss_cluster, 2
     - 0df167b
     - 30 of 30
     - 20 of 20
     - 0
   * - wss_top, 1
     - 0df167b
     - 25 of 30
     - 17 of 20
     - 8
   * - wss_top, 1
     - 34850dc
     - 26 of 30
     - 18 of 20
     - 6
   * - wss_cluster, 1
     - 70aae41
     - 29 of 30
     - 19 of 20
     - 2
   * - wss_top, 1
     - 70aae41
     - 26 of 30
     - 18 of 20
     - 6
   * - wss_cluster, 1
     - after a15c6b7
     - 29 of 30
     - 19 of 20
     - 2
   * - wss_top, 1
     - after a15c6b7
     - 26 of 30
     - 20 of 20
     - 4

Survivors of the first draw and what catches them now:

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - ``wss_queues.sv:132``, the compare of classes 0 and 1 inverted
     - ``directed``: cluster 0 holds 100 class 0, 4 class 1 and 30 class 2 descriptors behind
       its stalled processors while the idle clusters steal. Every stolen descriptor must be
       of class 0, and at least one full batch must leave.
   * - ``wss_queues.sv:141``, bit 6 of the lower pair's count inverted
     - ``directed``: the same with 10 class 0 and 70 class 3 descriptors, where every stolen
       descriptor must be of class 3.
   * - ``wss_queues.sv:118``, bit 7 of STEAL_LOW stuck at 0
     - ``directed``: with STEAL_LOW at 200 and about 88 descriptors queued, cluster 0 must
       raise exactly one steal request (counter 5). Waiting requests are first served by
       another victim with steal off, so that none is outstanding.
   * - ``wss_output_buffer.sv:39``, the reset of the egress write pointer lost
     - ``reset_core``: every egress port stops for 100 cycles before the first core reset,
       so every egress stage holds two words when it comes. A word left behind shows as
       ``egr_valid`` before the first descriptor after the reset.
   * - a constant bit of ``u_retire.free_list``'s reset value
     - none. It is the reset value of entry 23, which is dead: the list starts with 23
       entries in slots 0 to 22 and its write pointer at 23, and a slot is read only after
       it has been written.
   * - ``wss_dispatch.sv:161``, ``batch_complete[fill_buffer]`` stuck at 0
     - none. A buffer is marked complete only together with or after a write into it, and
       is cleared together with its count, so the fill buffer never reads complete with a
       count of zero and the term never decides ``batch_buffer_free``.

The second draw left four survivors at 7dfbb26, now caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - ``wss_status.sv:61``, bit 1 of counter 6's step left out of its enable
     - ``directed``: strays on two and on four ports of one cluster in the same cycle, then
       counter 6 against the strays sent.
   * - ``wss_cluster.sv:108``, ``bist_fail[2]`` stuck at 0
     - ``bist`` with ``+sram_defect``, which expects every fail flag.
   * - ``wss_bist_engine.sv:96``, bit 3 of the descending address stuck at 0
     - ``bist``: STATUS is read without pause during the run, and the time from running to
       done must be 1,260 to 1,340 cycles (1,280 March C- operations, the handshake and the
       flush, give or take one read). Measured: 1,296 and 1,297 cycles; with this fault
       planted, 1,037.
   * - ``wss_retire.sv:197``, bit 27 of head queue entry 1 stuck at 0
     - every run: descriptor ids now start from a base of the seed, so that the high id
       bits, which the completion data carries in bits 26 to 36, are set in some runs. Before,
       ids started at 1 in every run, so these bits were seldom set.

At the top, mutants are drawn in single instances (``u_cluster_3`` and not every cluster),
so a scenario on cluster 0 alone does not reach them. The first top draw missed the bar for
all modules by one. Two of its survivors took cluster 3's steal time away
(``sample_valid`` and ``measuring`` of ``wss_steal_request``); every run that prints the steal
counters now requires a thief that received descriptors to read at least the uncontended
10 cycles in counter 7. The others are left:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_cluster_4``, bit 25 of counter 1 stuck at 0
     - needs 2^25 completions on one egress port
   * - ``u_cluster_7``, reset value of ``queued_total`` 1
     - the load level reads 1 and not 0 for the first cycle after reset, while the sweep
       holds back every request; both levels are thief levels
   * - ``u_regfile.u_req_sync``, output taken from the first stage
     - the request is seen one core cycle earlier, well inside the hclk round trip
   * - ``u_cluster_2``, completion arbiter pointer reset to 4
     - changes only which source retires first after a reset; order between flows is free

The last two reachable survivors of that draw (numbers 99 and 102) are now caught by the
``refuse`` run, which signoff's mutant report names as the failing run for both:

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - ``wss_issue.sv:385``, ``u_cluster_7``: ``blocked[1]`` stuck at 0 in the capture of the
       refusal key, which then follows the descriptors of other classes
     - ``refuse``: a thief holds the first batch of a class 1 flow of cluster 7, whose own
       issue then meets the flow and blocks class 1 while classes 2 and 3 issue one per cycle.
       Cluster 7 must refuse exactly one local issue (counter 4) while the flow is held, and
       once the held work has left egress, the next descriptor of the flow must be presented
       within 64 cycles with classes 2 and 3 still issuing. With the fault, class 1 stays
       blocked.
   * - ``wss_issue.sv:137``, ``u_cluster_1``: bit 0 of the batch queue inverted in the first
       pick's wait for a loading head
     - ``refuse``: thief 2 owns a class 0 flow of cluster 1, the only victim, while every
       other cluster sits at level 2. Three descriptors of the flow raise cluster 1 to level 3,
       and its processors free its dispatcher 3 to 10 cycles later, so that its own issue meets
       the flow and rewinds class 0 around the grant. Each grant must bring the three
       descriptors to thief 2, which then raises exactly one request (counter 5) for the
       batch. With the fault, the grants at offsets 6 and 7, which meet the head while it is
       read again after the refusal, are answered empty, and the thief raises two requests.

The rule that this checks is now given in *Nene-WSS interface specification*, section Steal
control: a grant is answered empty only when the queue holds no descriptor that the victim's
own issue has not already picked, or when the ownership rule refuses its head for the thief.
The reference model asserts the same rule whenever it ends a batch without a descriptor.

Every new check was also seen to fail on its fault planted by hand in a copy of the RTL
outside the repository: both fullest-queue faults, the STEAL_LOW bit, the egress write
pointer, Exit2-DR leading back to Pause-DR, an ERROR from the START state without its second
cycle, counter 6's enable, BIST_FAIL bit 2, the BIST address, the head entry bit and the
steal time sample. The two checks above were planted as in the draw, in the one cluster that
the draw names (the condition taken from ``cfg_cluster_id``), under
``/var/cache/nene-wss/h_bench/rtl_mut``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``refuse`` run
   * - as in the repository
     - BENCH PASS, 6,946 cycles
   * - mutant 99 planted
     - BENCH FAIL: ``cluster 7 refused 4 local issues of flow 04f while its work was held,
       expected 1`` and ``class 1 of cluster 7 was still blocked 64 cycles after the thief's
       work of flow 04f retired``
   * - mutant 102 planted
     - BENCH FAIL: ``offset 6: thief 2 raised 2 requests for one batch of its own flow``, and
       the same at offset 7

In signoff's own mutant runs the same checks fail: mutant 99 on the 64-cycle wake-up alone,
mutant 102 at offsets 6 and 7.

The ``refuse`` run also checks the class order around refused steals. Each cluster in turn is
the victim of a batch from its class 2 queue, in which fresh flows come ahead of a flow that the
victim holds in flight. A class 0 descriptor arrives 7 to 11 cycles after the descriptor that
raises the victim to level 3 with six fresh flows ahead, and 4 cycles after it with seven, when
the held flow's descriptor is the last pick of the batch. No class 2 descriptor of the victim may
be presented after the class 0 descriptor could first have been presented and before it was.
That first cycle is its intake cycle plus the time from intake to a port that the held flow's
first descriptor took on the idle victim in the same trial. The check was written for the local
issue of a refused batch descriptor, which the stage-1 ownership check removed (run record 035);
with the RTL of commit e408362 the 48 trials still each send a batch and pass.

Defect in one SRAM
------------------

The memory model also takes ``+sram_defect=N``, which plants the same failing cell (bit 20 of
address 127) in SRAM N alone, numbered as in BIST_STATUS (6c + k). Each instance reads its
number from its own path: the cluster index after ``cluster_`` and the SRAM's name
(``g_queue[k]``, ``u_table_d`` or ``u_table_r``). Both appear in every form that gate-level
simulation uses. At the top's final netlist the partitions keep their RTL under the names
``u_u_cluster_0`` to ``u_u_cluster_7``, and in the partition's final netlist the SRAMs are
flattened to names such as ``u_u_issue.u_table_d.u_macro``. A path without a number stops
the run with an error.

The ``reset_tap`` run plants the defect in SRAM 34 (cluster 5, issue table D). Its full BIST
run must show exactly fail flag 34 in BIST_STATUS, STATUS[10] and BIST_FAIL of 0x20, and every
flag clear once the request falls. A flow-order table is chosen because the run's traffic
wraps the queues, where bit 20 is a payload bit: with the defect in every SRAM the run fails
on corrupted descriptors long before its BIST run.

.. list-table::
   :header-rows: 1

   * - design under test
     - ``reset_tap`` with ``+sram_defect=34``
   * - RTL
     - BENCH PASS, fail flags 000400000000
   * - top's final netlist, all ones and three random starts
     - BENCH PASS in all four, fail flags 000400000000
   * - partition's final netlist in every cluster, all ones and three random starts
     - BENCH PASS in all four, fail flags 000400000000
   * - RTL with the fail flags of tables D and R swapped in ``wss_cluster``
     - BENCH FAIL: ``BIST failed SRAMs 000800000000, expected 000400000000``. The ``bist``
       run, whose defect is in every SRAM, passes on this fault.
   * - memory model planting in SRAMs N and N + 1
     - BENCH FAIL: ``BIST failed SRAMs 000c00000000, expected 000400000000``
   * - memory model that looks for a name absent from the path
     - stopped by the model's error: ``no SRAM number in the instance path``

The netlist runs were built as signoff builds its gate-level benches, from the command files
under ``release_c/build/signoff/wss_top_final/gatesim/final`` and
``release_c/build/signoff/wss_cluster/gatesim/final``, with the working tree's bench and
memory model. The new ``refuse`` run passed on both netlists from the same four starts.

Run time
--------

``make sim`` at 34850dc ran the twelve runs in 18.8 s together (15.8 s at 0df167b), against
the 40 s limit, on a machine shared with other jobs (load average near 19). The longest run
is ``reset_tap`` at about 4 s and 27,500 cycles (30.5 us), below the 40 us watchdog.

With the new checks (working tree after a15c6b7) the ``refuse`` run grew from 3,639 to 6,946
cycles, and every other run kept its cycle count. ``make sim`` ran the twelve runs in 18.2 s
together (load average near 9), and signoff's bench check measured 17.1 s at the top and 18.9 s
at the partition level.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``refuse``
     - 6,946
     - 0.97
   * - ``reset_tap`` with ``+sram_defect=34``
     - 27,485
     - 3.39
   * - all twelve
     - 134,810
     - 18.2

The class check on refused steals adds 4,945 cycles to the ``refuse`` run (13,368 to 18,313).
``make sim`` ran the twelve runs in 35.0 s before it and 35.2 s to 36.1 s after it, one bench
after the other on the same machine (load average near 3), of which the ``refuse`` run took
2.7 s and 3.7 s.

Unchecked
---------

The two surviving mutants of the partition are equivalent to the design on every reachable
state, but the proof gives up after eight time frames. The top's four survivors are the four
listed above as left, for the reasons given there.

The grant sweep of the ``refuse`` run meets a head that is read again after a local refusal.
A head that is still loading just after it was written, the other case of the same rule, is
reached by no check of its own. The sweep's position depends on the current latencies from
the load level to the grant and from a free port to a returned credit. A change there leaves
the run passing but may move the refusal out of the sweep, as may a change of the
synchronizer depths for the planted BIST and reset timings (the flush window and the address
phase behind a core reset).

The class check on refused steals depends on such latencies as well. The class 0 head loads in
the cycle of the pick behind the refused descriptor at offset 9 alone, so the check on that
pick is reached at one offset for each victim. A change of the time from the intake to a loaded
head, from the load level to the grant or from a released port to a returned credit leaves the
run passing but may move that cycle out of the sweep. The earliest presentation of the class 0
descriptor is taken from the held flow's first descriptor, which assumes the same time from
intake to a port for every class and no local work left in the dispatcher when the batch ends.

The defect plant covers one address and one bit. A defect in one SRAM alone is planted in a
flow-order table only, because a queue SRAM would carry it into the payloads of any run whose
traffic wraps the queues. Both netlists are those of run record 024's build, which the frozen
RTL still matches, and signoff's own gate-level check has not yet run the changed runs.

Release 1.1 bench
-----------------

Release 1.1's per-SRAM BIST result registers are in the RTL, and the bench holds their checks
(first made as ``eco/tb.patch`` on a copy for the ECO of run records 029 to 031). The memory
model takes one defect a run, so the runs plant their defects in the SRAMs that the register
checks name, and each run checks one clearing event:

.. list-table::
   :header-rows: 1

   * - run
     - planted defect
     - checked
   * - ``registers``
     - SRAM 5
     - bit 5 alone while done reads 1; both halves 0 after the request is written 0
   * - ``bist``
     - every SRAM
     - all 48 bits; a read sequence whose halves straddle the request falling is refused by the
       second STATUS read
   * - ``reset_core``
     - SRAM 31
     - bit 31 alone; both halves 0 after ``core_rst_n`` and at the first access after it
   * - ``reset_fabric``
     - SRAM 32
     - bit 0 of the high half alone, kept through ``hresetn``; 0 after the request is written 0
   * - ``reset_tap``
     - SRAM 47 (34 in release 1.0's bench)
     - bit 15 of the high half alone; 0 after ``trst_n``
   * - ``directed``
     - SRAM 0
     - bit 0 alone; 0 after Test-Logic-Reset
   * - ``backpressure``
     - none
     - both halves 0 with done set; 0 after the request is written 0

The runs that start a BIST run also read both halves as 0 during it. ``registers`` reads the ID
as 0x57535302, writes to 0x020 and 0x024 and reads them back unchanged with OKAY, and reads from
0x028 upwards as in release 1.0.

``signoff run signoff/wss_top_eco1.toml --only design,bench,mutants,coverage`` on the tree of the
commit that adds this section: bench 12 of 12 runs (26.2 s of RTL simulation, from 18.9 s),
coverage 100% of 1,165 lines and 560 branches, mutants 27 of 30 and 20 of 20 in control logic.
The three survivors lie in release 1.0's logic (a status counter bit stuck at 0 in
``wss_status``, reset constants in ``wss_queues`` and ``wss_retire``); the draw put no mutant on
the new read multiplexer items. ``--only gatesim`` passed all twelve runs from every start on the
patched copy's synthesis. The new logic was also checked by planting faults in a scratch copy of
the patched RTL, none committed:

.. list-table::
   :header-rows: 1

   * - fault in the patched RTL
     - result
   * - halves swapped
     - six runs fail
   * - bit 5 stuck at 0
     - ``bist`` and ``registers`` fail
   * - raw cluster flags in place of the SRAM flags
     - the check during a run fails in six runs
   * - the low half also at 0x028
     - four runs fail
   * - high half [31:16] not zero
     - ``bist`` and ``reset_core`` fail
   * - release 1.0's ID
     - four runs fail
   * - flags kept until a core reset
     - the withdrawal, Test-Logic-Reset and ``trst_n`` checks fail
   * - flags kept through a core reset
     - the ``core_rst_n`` check fails
   * - STATUS done held 100 cycles
     - the straddle check fails

Two weaknesses stay. Defects in queue SRAMs (0, 31 and 32) are planted only in runs whose
traffic never reaches the queue's last address; a change of traffic makes such a run fail
loudly rather than pass. ``reset_tap`` now takes 33.2 us of its 40 us watchdog.

Defect tests
------------

Five defects of release 1.0's RTL, the refused steals that the first two mends left costly, and
the retire slot that idled while a victim's stolen completions came back out of order, have a
test each in the bench. The bench keeps the twelve runs that signoff allows, so each test runs
at the end of the run nearest to it, after that run's own checks, from a core reset of its own
where it needs a clean state. Each failed on the RTL before the mend (commit 499912e, and for the
two later ``refuse`` rows the RTL of commit d2f9c2b) and passes after it (``make sim``, 12 of 12,
on the tree of commit 1c958e5, and for the two later rows signoff's bench check in CI on a clean
clone of commit 44f43e3):

.. list-table::
   :header-rows: 1

   * - run
     - test
     - before the mend
     - after
   * - ``directed``
     - processor 3 of cluster 0 never ready, 12 descriptors of 12 buckets of home 0 one a cycle;
       port 3 must never show valid and ports 0 to 2 must present all 12; with all four ports of
       a cluster not ready at most four picks wait, and a flow is presented in order
     - ``pp_desc_valid[3]`` high in 287 of 300 cycles, 10 of 12 presented; 12 class-3
       descriptors before later class-0 ones; a flow presented out of order
     - pass
   * - ``refuse``
     - one home-0 flow always in flight, seven idle thieves with steal enabled; at least 995
       descriptors presented per 1,000 cycles over 2,000 cycles, with at least eight thief
       requests in the window
     - 625 per 1,000 (212 requests)
     - 1,000 per 1,000
   * - ``refuse``
     - cluster 2's fullest queue (127 descriptors of one class 2 flow) has at its head a flow
       that thief 1 owns with 16 descriptors held; cluster 2's processors become ready with
       about 200 class 0 and 1 descriptors queued; at least 995 presented per 1,000 over 150
       cycles, with at least eight thief requests, none of cluster 2's descriptors sent in a
       batch, and the same window giving 150 of 150 with steal disabled
     - 760 per 1,000 (21 requests)
     - 1,000 per 1,000
   * - ``refuse``
     - cluster 6's own class 2 flow always in flight while class 0 and that flow arrive in
       turn, six idle thieves; at least 995 per 1,000 over 1,000 cycles, at least 40 thief
       requests, nothing stolen, the flow in flight in all but 10 cycles at most, and 1,000
       per 1,000 with steal disabled
     - 818 per 1,000 (88 requests)
     - 1,000 per 1,000
   * - ``refuse``
     - cluster 3's class 2 flow kept at 110 descriptors waiting and class 0 work at 40, the
       other 28 processors ready, each thief in turn taking eight of the flow and owning it;
       issue (presented plus counter 3) at least 995 per 1,000 over 1,028 cycles, at least 16
       requests, descriptors of the flow stolen, at least two changes of its owner between
       thieves, and 1,028 of 1,028 presented with steal disabled
     - 972 per 1,000 (848 presented, 152 sent, 15 owner changes) on the RTL of commit 128f21f
     - 1,005 per 1,000 (890 presented, 144 sent, 9 owner changes) on the RTL of commit e408362
       (bench of commit 174917f); passed in signoff's bench check in CI on a clean clone of
       commit 174917f
   * - ``order``
     - a victim's class 2 flows F and G offered in blocks of eight while fewer than 110 class 2
       descriptors wait, class 0 work of 200 other buckets while fewer than 40 wait; the other
       28 processors ready, completing 10 to 30 cycles after accepting, the victim's in 1 to 3;
       issue (presented plus counter 3) at least 995 per 1,000 over 4,028 cycles from 200
       cycles after the victim's ports open, with at least 100 sent in batches and 100 of F and
       G presented on thieves and class 0 work waiting throughout; victims 7, 2 and 5, and
       victim 7 with thieves at 1 to 3 cycles
     - 960, 962 and 964 per 1,000, and 996 with fast thieves, on the RTL of commit e408362
       (``make sim`` with the bench of commit 840aa8a)
     - 1,000, 1,001, 1,001 and 1,000 per 1,000 on the RTL of commit 840aa8a (``make sim``, 12
       of 12 in 39.6 s)
   * - ``reset_core``
     - a descriptor and a completion offered in every cycle as ``core_rst_n`` falls, at three
       offsets after an edge; no ``cls_desc`` transfer at edge 4 or later and no ``pp_cpl``
       transfer at edge 7 or later
     - transfers at edge 4 (intake) and edge 7 (all eight flooded ports)
     - pass
   * - ``reset_fabric``
     - ``hresetn`` falls 0 to 3 cycles into a read's data phase; ``ahb_hreadyout`` high after
       every ``hclk`` edge with ``hresetn`` low
     - low after edges 1 and 2
     - pass
   * - ``registers``
     - after a finished BIST run, ``core_rst_n`` falls and Capture-DR of BIST_STATUS follows
       at once, four tck phases; done 1 with the planted flag, or done 0 with none
     - done 1 with no flag in 2 of 4 captures
     - 0 of 4


Stage-1 ownership check
-----------------------

Issue stage 1 applies the ownership rule to a batch pick from an in-flight flag per bucket, four
owner entries and registered copies of the candidate head's flags (*Nene-WSS design plan*,
section Issue pipeline). Its checks in the bench:

.. list-table::
   :header-rows: 1

   * - run
     - check
   * - every run
     - assertions in the issue stage: each in-flight flag equals D's sequence differing from R's
       (against shadows of both tables kept for the assertions), a kept owner equals D's owner
       while its flow has work in flight, stage 2 never refuses a batch pick, and no batch pick
       is flushed in a cycle in which local issue could have picked another queue
   * - ``refuse``
     - the three rate cases of the table in section Defect tests, at least 995 per 1,000 while
       grants meet flows owned by thieves or by the victim
   * - ``order``
     - with every port waiting, the first thief granted takes a batch of a flow of cluster 7
       and owns it, and the other thieves are refused the flow, which cluster 7 keeps; the
       owner's later grants must bring the rest of the flow, with the flow in flight for 200
       cycles: all 24 descriptors on the owner, once for each class
   * - ``align``
     - scenario M8 of the protocol models: a flow refused while its home owns it is stolen once
       its work has retired
   * - ``refuse``
     - the class check on refused steals: 48 trials, each of which must send a batch
   * - ``refuse``
     - the grant sweep against a local refusal (offsets 3 to 10): every grant on the thief's
       own flow brings descriptors, with one request each

Signoff's mutant draw in CI on a clean clone of commit 174917f (the stage-1 check's RTL of commit
e408362 with its bench) caught 26 of 30 and 19 of 20 in the partition and 27 of 30 and 17 of 20
at the top, each above its bar. With the cases below for three of its survivors, CI on a clean
clone of commit a5941a3 (the same RTL) caught 27 of 30 and 19 of 20 in the partition (survivors 7,
13, 14 and 95) and 27 of 30 and 19 of 20 at the top (survivors 0, 4, 25 and 109). The survivors
of the first of the two runs, and of the draw on the RTL of commit 840aa8a (the retire unit's two
arrival lanes), which signoff's lock, design, bench, mutant and coverage checks ran on the tree of
commit 840aa8a: 27 of 30 and 19 of 20 in the partition (survivors 7, 13, 14 and 95, the same
mutants as before) and 27 of 30 and 19 of 20 at the top (survivors 0, 3, 4 and 107). With the case
for top 3, CI on a clean clone of commit 6c815ac with an empty HOME (8 of 8 steps, 02:04 to 02:20
UTC on 2026-12-28, beside the top's detailed route) caught 27 of 30 and 19 of 20 in the partition
and 28 of 30 and 19 of 20 at the top (survivors 0, 4 and 107); the top's bench runs took 42 s:

.. list-table::
   :header-rows: 1

   * - survivor
     - status
   * - partition 7: ``~out_valid`` stuck at 0 in the output buffer's load
     - left: it only delays a descriptor picked as its port's ready falls, a delay that the
       specification does not bound
   * - partition 13: ``head_take && owned_match[e]`` stuck at 0 in the drop of an owner entry
     - left as equivalent, from the RTL (no proof): an entry is valid only while its flow has
       work in flight, since it is written by a take and dropped by the retire that leaves the
       flow idle. A take at the flow's head therefore meets a valid entry only in the cycle of
       that retire, which drops the entry in the same cycle, so the term never acts alone. The
       pipeline model with the term removed stores the same states with no error (*Protocol
       models*, finding M14)
   * - partition 14: bit 1 of a constant inverted in a write to ``u_retire.free_list``
     - left as equivalent, from the mutated netlist and the RTL (no proof): the write is the
       reset value of entry 23. The write pointer starts at entry 23 and the read pointer at
       entry 0, and the list is read only while more than one window entry is free, so entry 23
       is written by a freed index before any read of it
   * - partition 22: ``u_retire.pending_first[4]`` stuck at 0 in the search for a waiting chain
     - caught by the ``backpressure`` run's last case: after a core reset, 24 flows in every
       cluster each hold a second descriptor in a window entry, the egress stops while their
       completions arrive, and all 24 waiting chains must leave within 64 cycles of the egress
       running again. The mutant drops entry 4 from the search's chain, so that the entry above
       it is picked in the same cycle; no earlier run had entry 4 as the lowest of two waiting
       chains. On signoff's mutated model: ``cluster 0 retired 23 of 24 waiting chains within 64
       cycles of its egress running again``
   * - partition 95 (control): ``batch_complete[fill_buffer]`` stuck at 0 in ``u_dispatch.batch_buffer_free``
     - left as equivalent, from the RTL (no proof): ``batch_complete[b]`` is set only in a cycle in
       which ``batch_written[b]`` is nonzero or is written, and is cleared only by ``drain_done``
       in the cycle that clears ``batch_written[b]``, so a buffer with ``batch_written`` zero
       always has ``batch_complete`` clear, and the term never changes ``batch_buffer_free``
   * - top 0: bit 25 of ``u_cluster_4``'s status counter 1 stuck at 0
     - left: it needs 2^25 egress words on one cluster, at least 37 ms of simulated time, and the
       counter has no preset
   * - top 4: the reset value of ``u_cluster_7.u_queues.queued_total`` made 1
     - left as equivalent, from the RTL (no proof): the total only sets the load level, which is
       wrong for the first cycle after reset alone, while the sweep holds every cluster's request
       low and no steal is outstanding
   * - top 25: the reset value of ``u_cluster_2.u_retire.source_pointer`` made 4
     - left: it changes only which of a crossbar and a port completion retires first at the first
       arbitration after a reset, an order between two flows that the specification leaves free
   * - top 91 (control): the owner entries' replacement pointer of ``u_cluster_4`` never advances
     - caught by the ``order`` run's case on cluster 4: four flows fill the owner entries, and a
       second batch on one of two replaced flows must bring all eight descriptors to the flow's
       owner. Planted in cluster 4 of a copy of the RTL outside the repository: ``thief 1, which
       owns flow 2b4, got 4 of the 8 descriptors of the second batch``; without it, 8 of 8
   * - top 99 (control): ``u_cluster_7``'s class 1 blocking bucket captured while the class is blocked
     - caught by the ``refuse`` run's blocked-class case on cluster 7, whose class 2 and 3 traffic
       now walks all 128 of their buckets, so that only the retire of the held flow can wake class
       1, with exactly one refusal over the case. Before, one of 16 repeating flows reached the
       held sequence and woke the class within the 64-cycle bound by chance. On signoff's mutated
       model: ``class 1 of cluster 7 was still blocked 64 cycles after the thief's work of flow
       04f retired``
   * - top 3 (draw of 840aa8a): bit 7 of ``u_cluster_1``'s class 3 blocking bucket stuck at 1
     - caught by the ``refuse`` run's blocked-class case, now run for class 1 on cluster 7 and for
       class 3 on cluster 1, each on a bucket below 128 (commit 9c3ebfa): the class 3 case
       blocks cluster 1's class 3 on flow 059 (bucket 11) and must wake within 64 cycles of the
       thief's work retiring. Planted in cluster 1 of a copy of the RTL outside the repository:
       ``class 3 of cluster 1 was still blocked 64 cycles after the thief's work of flow 059
       retired``; without it the run passes. Class 3 comes after both other classes in priority,
       so their traffic starts 30 cycles after the processors open and stops when the thief's
       work is released
   * - top 107 (control, draw of 840aa8a): bit 1 of ``u_cluster_4.u_bist.flush_count`` stuck at 1
     - left, as top 109 of the earlier draw (the same mutant), below
   * - top 109 (control): bit 1 of ``u_cluster_4.u_bist.flush_count`` stuck at 1
     - left: cluster 4's engine ends its flush two cycles early, but the top's done and flags wait
       for all eight engines, so only the return of cluster 4's SRAMs to their functional ports
       moves, in a run during which the specification allows no traffic (planted in a copy:
       ``bist`` and ``registers`` pass)

The bench's twelve runs took 56 s (partition) and 63 s (top) in CI at commit 174917f, and 51 s
at both levels at commit a5941a3, beside a detailed route on 12 threads, against 34.5 s before the rate cases and the owner check (signoff
notes that over 40 s slows gatesim and mutants). The ``refuse`` run ends at 39.3 us of simulated
time, so its watchdog is 50 us; the ``order`` run, with the four out-of-order completion cases
of commit 840aa8a, ends at 45 us (40,300 cycles) and has 64 us; the other runs keep 40 us.
