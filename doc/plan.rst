Nene-WSS design plan
====================

Nene-WSS schedules packet descriptors onto the 32 packet processors of a
SmartNIC. Descriptors enter at one per cycle, are steered by flow hash to one
of eight cluster partitions, wait in class ready queues, and are dispatched to
the four processors of their cluster. An idle cluster steals batches of work
from a loaded one. Completions return to the flow's home cluster and retire
there in flow order. The block is built in ASAP7 at 900 MHz as two hardened
levels. The ports, registers and ordering rules are given in the *Nene-WSS
interface specification*. This document gives the units, the pipeline, the
floorplan, the clocks and the power grid, and derives their sizes.

Levels
------

==========  ===============  =========  ==================  ======
level       module           instances  planned cells       SRAMs
==========  ===============  =========  ==================  ======
partition   ``wss_cluster``  8          30,000 each         6
top         ``wss_top``      1          22,000 of its own   0
==========  ===============  =========  ==================  ======

Every SRAM is the kit's ``fakeregfile_128x64`` (1R1W, 128 x 64, bit write mask,
8.36 x 33.6 um, every signal pin on its west edge on M4), behind the wrapper
``wss_sram_128x64``, which also holds the memory BIST collar. The kit gives
this macro a typical timing view only. Its slow and fast views are derived as
described below, so every timing figure through an SRAM pin is an estimate.

Planned cells are logic cells after synthesis, with buffers and ties counted
apart. The requirement estimated about 21,000 for the partition and 18,000 for
the top. Synthesis of the frozen RTL gives 29,742 and 21,621 (run record 024),
1.42 and 1.20 times the estimates, and the planned sizes above are these
figures rounded up. Section Size by unit shows where the cells beyond the
estimates sit. The locked limits give the partition 42,000 cells and the top
36,000, twice the estimates. They are kept unchanged, and the difference is
listed as a pending item.

SRAM corner views
-----------------

The kit's view of ``fakeregfile_128x64`` is characterized at 0.7 V and 25 C
(clock to read data 218 ps, 50 ps setup and hold on every input). Timing it
at SS and FF from that view would be optimistic at SS by tens of
picoseconds, because the kit's own flip-flops are about 1.5 times slower at
SS and 0.7 times as fast at FF. The slow and fast views are therefore scaled
from the typical view by ratios measured on the kit's Liberty files
(``make kit``, script ``scripts/sram_corner_views.py``).

The ratios are taken from every rising-edge flip-flop of the kit's SEQ
libraries in the three flavors, at every table point within the SRAM's own
slew range (9 to 227 ps) and load range (5 to 500 fF, where the kit's tables
end at 46 fF). Latches and falling-edge flops are left out, since the SRAM is
a rising-edge macro. Setup constraints are compared only where the kit's
typical value is at least half the SRAM's (25 ps), because small setup
times give ratios of noise (0.73 to 2.07 between 10 and 20 ps).

Each arc receives the ratio that is pessimistic for the check it feeds.

==============================  ================  ================
arc                             slow view (SS)    fast view (FF)
==============================  ================  ================
clock to read data              x 1.581 (345 ps)  x 0.679 (148 ps)
output transition               x 1.635           x 0.679
setup of every input            x 1.662 (83 ps)   unchanged
hold of every input             unchanged         unchanged
internal power                  zero              zero
==============================  ================  ================

The SS factors are the largest SS/TT ratios found and the FF factors the
smallest FF/TT ratios (``build/kit/fakeregfile_128x64_ratios.txt`` lists
them with the cell and table point of each). Hold is never reduced. The
internal power stays at zero so that the power check counts each SRAM once,
at 2.0 mW. The signoff configuration of both levels names the three views by
corner, and the constraints keep the 10% early and late derate on the SRAM
instances as well, because the views remain estimates and not a
characterization of the macro.

The SRAM's clock pins hang on the register tree after it is built, on a
buffer of their own one level above the nearest leaf, so that the SRAM is
clocked slightly ahead of the flops that read it.

Clocks and modes
----------------

==========  ============  ===============================================
clock       period        domain
==========  ============  ===============================================
core_clk    1.111 ns      every scheduling unit, both levels
hclk        2.0 ns        AHB-Lite slave
tck         20 ns         test access port
==========  ============  ===============================================

The three clocks are asynchronous. Two crossings exist: the register
handshake between ``hclk`` and ``core_clk``, and the memory BIST control
between ``tck`` and ``core_clk``. Both are four-phase request and acknowledge
handshakes through two-stage synchronizers, with data held stable while the
request is high. Each reset is synchronized in its own domain. Flip-flops use
synchronous reset, because the ASAP7 scan flop has none. The TAP and the
``tck`` side of the BIST control are the exception: IEEE 1149.1 requires
``trst_n`` to act without ``tck`` edges, so those flip-flops are reset
asynchronously and are kept out of the scan chains.

The modes are ``func``, ``shift`` (scan shift at 100 MHz on every clock, with
``scan_en`` and ``test_mode`` high) and ``mbist`` (the BIST engines own the
SRAM ports at core speed). Timing is signed off at SS (0.63 V, 100 C) for
setup and FF for hold, with 5% OCV derates, 33 ps setup and 8 ps hold
uncertainty.

Partition units
---------------

Class ready queues
~~~~~~~~~~~~~~~~~~

Four queues of 128 descriptors, one SRAM each. The intake writes the tail and
the issue pipeline reads the head through a short prefetch, the SRAM's output
register and a head register behind it, so that a queue can be picked in
consecutive cycles. Picks take only the head register, so the bucket that it
loads is known a cycle ahead of its pick. A queue's read pointer and free count are
committed only when issue stage 2 accepts a descriptor, so a refused pick never
frees a slot that the intake could overwrite.

Flow-order tables
~~~~~~~~~~~~~~~~~

Two SRAMs, two buckets a word, written through the bit mask so that no write
needs a read first. The issue table D holds each bucket's owner (3 bits) and
next issue sequence (10 bits). The retire table R holds the next retire
sequence (10 bits). The in-flight count of a bucket is D's sequence minus R's,
modulo 1,024. Only the issue pipeline reads the tables, so each SRAM has one
reader and one writer. After every core reset a sweep writes zero to all 128
words of both tables, and no port accepts a transfer until it ends.

Issue pipeline
~~~~~~~~~~~~~~

One descriptor leaves the queues per cycle, to the dispatcher or into an
outgoing steal batch.

=======  ===================================================================
stage    work
=======  ===================================================================
1        pick: a granted steal first when the thief may take the head,
         then the lowest class that is not blocked; a batch pick only with a
         free window entry, local work only with a free dispatcher slot (a
         credit that counts stages 1 to 3) and a free window entry; read D
         and R
2        in-flight count with bypasses (the previous stage-2 write of D; the
         R writes of the current and the previous cycle); ownership rule;
         window reservation when the count is not zero; write D; commit the
         queue pointer
3        the dispatcher's local register or the batch output register
=======  ===================================================================

Ownership rule: a descriptor of bucket b may be issued to cluster C only when
the in-flight count of b is zero or the owner of b is C. D then records C as
the owner, so all in-flight work of a flow is on its owner.

A local refusal in stage 2 flushes the picks behind it from the same queue,
rewinds the queue to the refused entry, and blocks it on the bucket and the
sequence that its work must retire to. Stage 1 skips a blocked queue until the
retire pipeline writes that sequence to R.

A batch descriptor is never refused in stage 2. Stage 1 has one table read per
cycle, so a grant may take it only for a descriptor that the thief may take,
and the ownership rule for a batch pick is applied in stage 1 from state kept
in flops:

* An in-flight flag for each of the 256 buckets, set by every take in stage 2
  and cleared by the retire that writes R with D's sequence. The retire
  pipeline tells that retire apart by finding no window entry, and no
  reservation of the cycle before, for (b, s + 1). A take and such a retire
  of one bucket in the same cycle leave the flag set, so each flag equals D's
  sequence differing from R's. The flags clear during the sweep.
* The owners of up to four flows that thieves took at their head, each with
  its bucket and thief, dropped when the flag clears or when the victim takes
  the flow at its head. A thief's take at the head writes the entry that
  holds the bucket, else a free entry, else the entry at a round-robin
  pointer, and a drop in the same cycle does not remove it. A core reset
  frees every entry.
* The flag and the kept owner of the head that a batch meets in the next
  cycle, computed in every cycle from the bucket that the head register holds
  next and from the next state of the flags and entries, and registered. One
  copy follows the queue that will be fullest, for a new grant, and one the
  batch's queue.

The thief may take the head when its flag is clear or its kept owner is the
thief, as they stood at the end of the cycle before the pick, and a batch pick
also needs a free window entry, as a local pick does. A descriptor of the same
bucket in stage 2 is not yet in these flags. When it is the batch's own
previous pick, the flow stays with the thief. Any other such descriptor makes
the first pick wait one cycle while the flags would let the thief take the
flow, since that descriptor may yet be refused. The first pick also waits one
cycle while stage 2 holds a local pick of the batch's queue and local issue
would pick another queue, since a local refusal would flush the batch pick.
A grant waits at most once for these two reasons. When the first case meets
a grant that has already waited, the pick is refused. A refused batch pick is not made: the batch
ends, with an empty reply if it has no beat, and local issue picks in the
same cycle, so a steal request never takes an issue cycle from the victim. The
queue is not blocked.

The decision differs from the tables only by refusing a descriptor that the
tables would give the thief, in three cases: the flow's last work retires in
the pick's cycle and the thief is not its kept owner, the flow's owner entry
was replaced, or the same-flow case meets a grant that has already waited (the
flow's descriptors in two classes picked locally in turn, or a local refusal
in the batch's queue that rewound it during the first wait). The flags take 256 flops,
the owners 50, the head copies 10 and the wait one.

Dispatcher
~~~~~~~~~~

Four processor ports with an 8-entry tracking FIFO of tags each, because a
processor returns completions in the order it received descriptors. Stolen
descriptors from the two incoming batch buffers go before local work. Ports
are served round robin among those that can take a descriptor.

Steal engine
~~~~~~~~~~~~

The partition reports a registered load level. A cluster below STEAL_LOW with
a free batch buffer raises a request. As victim it fills a batch of up to
eight descriptors from the head of its fullest class queue, through the issue
pipeline, and ends it at the first descriptor that the thief may not take.

Completion sequencer
~~~~~~~~~~~~~~~~~~~~

Completions from the four ports and from the completion crossbar enter the
retire pipeline, which retires one completion per cycle. Each cycle it takes
up to two arriving completions from different sources, each lane by its own
round robin: one head completion and one other completion. A completion that
only fills its window entry then does not cost the retire slot the head
completion that could retire in its place; with one grant a cycle, a victim
whose stolen work returns out of order issued only 960 per 1,000 cycles
(record *Bench coverage and mutants*, section Defect tests). A head completion
retires at once. Any other completion fills the window entry that issue
reserved for it. On each retire of (b, s) the pipeline writes s + 1 to R and
searches the window for (b, s + 1), including the entry that issue stage 2
reserves in the same cycle. An entry that holds its completion retires next;
one that does not is marked to retire on arrival, and retires straight from
the arrival register when it comes. The retire slot takes, in this order, the
chain of its own retire, a waiting chain, an arrival marked to retire, a
queued head completion and an arriving head completion; a head completion that
finds the slot taken waits in a queue of four while other arrivals keep
filling the window. The window has 24 entries.

Top units
---------

* Intake steering: west-edge input register, home decode, one descriptor bus
  broadcast along the spine with a valid and a ready for each cluster, and a
  skid buffer beside each cluster.
* Steal arbiter: registered load levels and requests, one victim choice per
  cycle by a round-robin pointer, one outstanding steal per thief and per
  victim.
* Batch crossbar (8 x 8, two register stages) and completion crossbar (8 x 8,
  two register stages, round robin for each destination, with back-pressure).
* Egress: each cluster's retire stream leaves on its own port beside its
  processor ports.
* AHB-Lite slave (``hclk``) and register file (``core_clk``), joined by the
  four-phase handshake.
* JTAG TAP, BIST control, reset synchronizers and scan ports.

Size by unit
------------

The size of each unit is measured by a second synthesis that keeps the
hierarchy (``make unit-breakdown``). It reads the same RTL, Liberty files and
constraints as the flow's synthesis and maps in the same way, but keeps one
module for each instance, so that a unit's cells are summed over its own
modules. At the top, the partition is a black box made from its RTL, where the
flow reads its slow view. The same run repeats the flow's flat synthesis,
whose totals equal those of run record 024, and counts each unit's flops in
the flat netlist by the unit's prefix in their register names.

In the tables below, cells are logic cells, flops and clock gates included,
with buffers and ties counted apart. Area is the standard-cell area, SRAMs
aside. A unit's share is its part of the cells of the hierarchical synthesis.
The storage tables list every register of the flat netlist with 64 bits or
more by its RTL name, as copies x bits, and each unit's SRAMs as instances x
words x bits.

The hierarchical synthesis counts 32,135 cells in the partition against the
flat 29,742 (8.0% more), and 23,649 at the top against 21,621 (9.4% more). Its
flops exceed the flat ones by 49 and 25. The flat synthesis optimizes across
module ports: a register or gate whose output the next module ignores is
removed, and equal registers of two modules are merged. For example, the
register file reads 10 of the 32 write data bits that the AHB slave registers,
so the flat netlist keeps 10 of those flops. ABC also maps each module of the
hierarchy on its own. A unit's figures therefore run a little high, and its
share is the better guide to its part of the flat netlist.

.. include:: unit_breakdown.rst

In the partition, the dispatcher and the retire unit hold 72% of the cells.
The queues, the issue pipeline, the status counters, the steal request, the
BIST engine and the partition's own registers take the other 28%, about 8,300
of the flat 29,742 cells. With those units as built, the estimate of 21,000
leaves about 12,700 cells for the dispatcher and the retire unit, and they
take about 21,500. These two units are where the partition exceeds the
estimate.

Both keep their storage in flops. The dispatcher holds 3,809 bits in registers
of 64 bits or more: two batch buffers of eight descriptors with their tags,
the batch input register, a tracking FIFO of eight tags for each port, the
local FIFO, two descriptor registers and two completion entries at each port,
and the buffer toward the completion crossbar. The retire unit holds 2,286
bits: the window of 24 entries, each an 18-bit key and a 48-bit completion
(1,584 bits), the queue of four head completions, the free list, and the
crossbar input and egress buffers. The rest of the partition holds 800 bits in
such registers (the four queue heads, the intake register, four descriptor
registers of the issue pipeline and the seven status counters), and the
descriptors in the queues and the flow-order tables sit in the six SRAMs
(49,152 bits). Synthesis builds the free list as 32 words of 5 bits, because
its pointers are 5 bits wide. The 8 words past the window's 24 are never
addressed, and their 40 flops and their selection logic remain in the netlist.

At the top, the completion crossbar holds 48% of the cells and the batch
crossbar 26%. The intake, the steal arbiter, the register file, the AHB slave,
the TAP, the BIST control and the reset synchronizers take the other 26%,
about 5,500 of the flat 21,621 cells, and the batch crossbar about 5,700. With
those as built, the estimate of 18,000 leaves about 6,700 cells for the
completion crossbar, and it takes about 10,400. The completion crossbar is
where the top exceeds the estimate. Both of its register stages have a skid
entry beside each register, because their ready is registered, so each
completion is held in four registers of 73 bits on its way (2,336 bits for the
eight sources and eight destinations). The batch crossbar has no back-pressure
and holds each descriptor and tag in two registers (1,424 bits).

Steal loop budget
-----------------

The requirement is 12 cycles from a thief's request to its first stolen
descriptor, without contention.

=====  ==============================================
cycle  register
=====  ==============================================
1      thief request output
2      top request input
3      victim choice
4      victim grant input
5      victim issue stage 1 (SRAM read)
6      victim issue stage 2 (check, reserve, D write)
7      victim batch output
8      crossbar stage 1
9      crossbar stage 2
10     thief batch input
11     thief batch buffer write
=====  ==============================================

Later descriptors of the batch follow one per cycle. A first pick that waits
once for stage 2 (section Issue pipeline) moves the write to cycle 12.

Floorplan
---------

The plan's outline of 121 x 80 um and spine of 100 um gave a die of about
518 x 259 um. The partition's measured area gives an outline of 137.16 x
96.12 um, and the 25-bit tags put 1,388 bus wires across the spine, which then
needs 111.24 um. The die is therefore 617.76 x 308.88 um. *Top level
floorplan, power grid and constraints* derives these sizes, and they are fixed
at RTL freeze (below).

RTL freeze
----------

The RTL is frozen at commit 7485068. The first pass of both levels through routing, GDS and
signoff (run records 013 to 016) called for one RTL change, made in that commit: the
partition's assertions wait until a reset has been seen. At the top's gate level the reset
synchronizer has no reset of its own and comes up at the simulator's value, so the partition,
simulated as its RTL, asserted at the first clock edge (0 of 24 gate-level runs passed). The
flag that the assertions wait for feeds nothing else, and synthesis drops it with them.

The second candidate, the processor ready inputs' miss in the flat timing of both levels
(setup -31.1 ps, hold -11.9 ps), was taken in the partition's constraints instead of its RTL:
its budget for these inputs now allows for the derate of the top's 345 ps of clock path on both
sides (775 ps late, -35 ps early). On the frozen RTL the flat miss fell to 13.2 ps of setup on
120 endpoints, with hold met (run record 019). What is left comes from the clock paths and the
top's hold buffer on the input, not from the RTL, so the next pass takes it in the constraints
and the flow: a larger allowance for the flat derate in the partition's budget, and no hold
buffer ahead of a ready input at the top. A clock gate on the descriptor buffer's data
register, which would take the ready's fanout off the port, stays unmade. Any later RTL change
needs a reason from a report, a review or a failing test, recorded with it.

The outline follows from the area measured at the partition's floorplan stage on the frozen
RTL, with every flop counted as its scan flop. The change moved synthesis's mapping of the
partition, and its cell area fell from 5,175.9 to 5,147.9 um2 with the same 7,929 flops:

=====================================  ===================
figure                                 um or um2
=====================================  ===================
cell area                              5,147.9
SRAM area (six macros)                 1,685.4
core area at 54% utilization           12,654.3
width minus height                     41.0
core height, to a pair of rows         93.96
core width, to the site grid           135.00
outline, with 1.08 margins             137.16 x 96.12
=====================================  ===================

The core height solves h x (h + 41) = 12,654.3 (93.84 um) and is rounded up to a pair of rows;
the width is the height plus 41 um, rounded up to the site grid. The width exceeds the height by
(2 x 100 - 3 x 12) / 4 um, which keeps the top at 2:1 with four partitions across, three 12 um
channels and a 100 um spine. The top's die is then 2 x 96.12 + 111.24 (the spine that the bus
wires need) + 2 x 2.7 (the pin bands) = 308.88 um high, and twice that, 617.76 um, wide.
