Protocol models
===============

The flow-order protocol keeps every flow on one cluster at a time and retires
its completions in issue order at the flow's home. It is checked by two Murphi
models in ``model/murphi``, which ``make model`` translates with rumur,
compiles (``-O2 -mcx16``) and runs outside CI, and it is described at
transaction level by the reference model ``model/wss_model.py``. The models
use the names of the *Nene-WSS design plan*: issue table D (owner and issue
sequence per bucket), retire table R (next retire sequence), the in-flight
count D - R, and the reorder window.

Message model
-------------

``wss_messages.m`` has one home cluster with intake and two thieves. Every
unit acts in one atomic step, and the steps interleave freely. The home issues
locally or into a batch, under the ownership rule, and reserves a window entry
for every descriptor that is not the oldest in flight of its flow. A thief
requests a steal, the arbiter grants it, the home sends a batch that ends at
the first refusal, when the queue runs empty or when the window is full after
the first beat, and the thief serves its batch and returns each completion to
the home. The home's retire unit takes one completion at a time (the design
takes up to two a cycle, see the pipeline model), retires a head completion or
fills the window entry, and retires in order with chained retires ahead of
held head completions.

A message that its receiver does not expect is an error: a batch beat at a
thief with no steal outstanding or with a full buffer, a completion from a
cluster that does not own its flow, a head completion whose sequence is not
R, a completion for a window entry that is free or reserved for another
descriptor, and two window entries for one sequence.

Pipeline model
--------------

``wss_pipeline.m`` is one home cluster, one rule firing per core cycle. It
holds the class queues with read pointers committed at stage 2, tables D and
R with the read in stage 1 and the write at the end of stage 2 or of the
retire, the stage-2 register with the words read, the D write and R write of
the previous cycle, the window with its free count, the blocked queues, the
retire register, a queue of held head completions, and the state that stage 1
applies the ownership rule from: the in-flight flag of each bucket, the owner
entries and the head flags. In each cycle the environment chooses an intake
descriptor, a steal grant and the thief it is for (one of two), which
completion in flight arrives, and the egress ready.

The model has only the stalls and bypasses that the plan states:

* Stage 2 takes D from the previous cycle's D write and R from the R writes
  of the current and the previous cycle.
* Stage 1 picks only when the free window entries, less one for an occupied
  stage 2, leave at least one.
* A refusal in stage 2 flushes the pick of the same queue in stage 1 and
  blocks the queue on (bucket, issue sequence) until R is written with that
  sequence. Stage 2 refuses only local picks.
* The in-flight flag of a bucket is a state bit of its own, not derived from D
  and R. Every take in stage 2 sets it. A retire clears it when the window
  holds no entry for (b, s + 1), including an entry reserved in the cycle
  before, which the design finds in its reservation register. A set in the
  same cycle wins.
* A thief's take of a flow at its head writes an owner entry (bucket, thief):
  the flow's own entry, else a free one, else the oldest. The entry is dropped
  at the retire that clears the flag and when the home takes the flow at its
  head. The model has one owner entry where the design has four, so that two
  flows taken by thieves already replace it.
* The head flags are the flag and the kept owner of the head that the batch
  meets in the next cycle. They are formed at the end of each cycle as the
  design forms them, from the flags and entries at the start of the cycle with
  that cycle's take and retire, and are not read back from the updated state.
* The thief may take the head when the head flags show the flow idle or keep
  the thief as its owner. A pick of the same bucket in stage 2 is not yet in
  the flags: when it is the batch's previous pick the thief may take the
  head, and any other makes the first pick wait one cycle while the flags
  would let the thief take the flow, else the pick is refused. The first pick
  also waits one cycle while stage 2 holds a local pick of the batch's queue
  and local issue would pick another queue. A grant waits at most once for
  these two reasons, and when the first meets it again the pick is refused.
  A refused pick is not made, the batch ends (with an empty reply if it has
  no beat), and local issue picks in the same cycle, as it does in every
  cycle without a batch pick. The first pick also waits for a free window
  entry, and a later pick that finds none ends the batch.
* The design picks only from the head register, whose flags it registers from
  the bucket that the register loads next. The model has no queue read latency
  and picks a queued descriptor at once, so its head flags are formed from the
  queue itself.
* The retire of (b, s) writes R, searches the window for (b, s + 1) and also
  matches a reservation of (b, s + 1) made by stage 2 in the same cycle.
* One completion retires per cycle, a ready window entry ahead of a held head
  completion, and a non-head completion fills its entry in any cycle.
* One completion arrives per cycle. The design takes up to two, a head
  completion and another one from different sources, and retires an arrival
  straight from its arrival register when the slot is free; neither is in the
  model, whose retire order they do not change. The bench's scoreboard checks
  the order of every retired completion, and the order run's
  ``stolen_completions_out_of_order`` case drives both lanes at once.
* The egress port holds the retire register while it is not ready.

The design review's R3 alignment (retire of (b, s) in the cycle of stage 2 of
(b, s + 1)) and R7 collision (chained retire against a head completion) are
cover points that the run must reach. So are a thief's take of a flow that it
owns in flight, a batch pick behind its own pick of the flow, a first pick
that waits on another pick of its flow in stage 2, a first pick that waits on
a local pick of its queue, a grant refused at the head with an empty reply, a
grant refused after its one wait, a batch ended at a refused flow after its
first pick, a local pick in the cycle of a refusal, a flow refused for another
thief, the two conservative refusals (in the cycle of the flow's last retire
and after its owner entry was replaced), an owner entry replaced, dropped at
the flag clear and dropped at a local take at the head, a retire that finds
the reservation of the cycle before, and a local refusal that flushes the
first pick of a batch.

The state is stored in a canonical form, so that states that behave alike are
stored once. A field that is not in use is undefined, and the checker reports
any read of it as an error. This applies to the following fields:

* the stage-2 register and the retire register while they are empty
* entries beyond the count in the class queues, in the held completions and
  in the list of descriptors whose completions have not arrived
* a free window entry, and the completion fields of a reserved one
* the wait bucket and sequence of a queue that is not blocked
* the batch class, thief, pick count and wait mark outside a batch
* the owner in D of a bucket with no work in flight, and the thief field of
  an owner or a target that is the home
* an owner entry that is not in use
* the head flags outside a batch or with no head to pick, and their kept
  owner unless the flag is set and an owner is kept
* the D write and R write of the previous cycle, unless stage 2 holds a pick
  of their bucket

The two thieves are a scalarset, so states that differ only by an exchange of
the thieves are stored once.

Sequences are compared only as differences modulo 4 within one bucket. At the
end of every cycle each sequence of a bucket is therefore stored less the
bucket's R, which keeps R at 0, and error traces show sequences relative to R.
The descriptors whose completions have not arrived are kept in order of bucket
and sequence, because any of them can arrive next. A change to the model that
uses the absolute value of a sequence, or compares sequences of two buckets,
must remove the call of ``rebase``.

Properties
----------

========================================  ============================================================
property                                  holds when
========================================  ============================================================
ownership                                 all work in flight of a bucket (issued, not yet retired) is
                                          on the owner that D records
in-flight count                           the work in flight of a bucket equals D - R (modulo)
in-flight flag                            the flag of every bucket is set when D differs from R, else clear
window entries                            every reserved entry waits for exactly one descriptor in flight
blocked queue waits on work in flight     a blocked queue's sequence lies between R (exclusive) and D
oldest window entry is ready              the entry of a flow's oldest descriptor is marked ready
owner entry is the owner in D             the flow of an owner entry has work in flight and D records
                                          the entry's thief as its owner, and no bucket has two entries
head flags follow the flow                the head flags' flag equals D differing from R for their
                                          bucket, and a kept owner is the owner that D records
batch pick (assertion)                    stage 2 never refuses a batch pick
thief's own flow (assertion)              a batch pick of a flow that D records as the thief's is
                                          refused only when no owner entry names the flow
local wait (assertion)                    a local refusal flushes a first batch pick only in a cycle
                                          in which local issue would not pick another queue
order and data (assertions)               a retire carries sequence R and the completion of the
                                          descriptor that has it, and issue follows intake order
drained (liveness)                        from every state, a state with every queue empty and
                                          unblocked and every window entry free can be reached
========================================  ============================================================

Drained is checked as reachability, so it finds deadlock but not every lost
wake-up. A queue blocked on a sequence that R has already passed wakes again
once R wraps, when thieves keep taking the flow. The two wake-up invariants
therefore state the condition directly.

Sizes and results
-----------------

The sizes are the smallest at which the requests collide. Sequences are
modulo 4, which exceeds the largest in-flight count of one head and two
window entries. The full design needs 1,024 to exceed 1 + 32 in the same way.

==========================  ===========================  ================================
size                        message model                pipeline model
==========================  ===========================  ================================
clusters                    1 home, 2 thieves            1 home, 2 thieves as environment
buckets, classes            2, 2 (one or two queues)     2, 2 (one or two queues)
queue depth                 2                            2
window entries              2                            2
batch, batch buffers        2, 1 per thief               2
processor ports             home 2, thief 1              any completion order
held head completions       1                            1
owner entries               none                         1
sequence modulus            4                            4
==========================  ===========================  ================================

The messages model ran with 4 threads. The pipeline model ran with 3 threads on a machine of 15
cores shared with other runs (load average 13 to 20). Its search took 51 s, and the rest of its time
is the proof of the liveness property, which runs on one thread.

================  ===========  =============  ========  ==========
model             states       rules fired    time      result
================  ===========  =============  ========  ==========
wss_messages      5,045,056    21,552,496     168 s     no error
wss_pipeline      342,970      5,057,984      162 s     no error
================  ===========  =============  ========  ==========

Counterexamples
---------------

``make model-fault`` applies each patch in ``tests/cases/wss_*_fault_*.patch``
to a copy of its model and requires the checker to report the error named in
the patch. Each run ends in under a second with a trace of four to seven steps.
The length can vary between runs, because the checker's threads explore in a
different order.

=====  ====================  =====================================  ========================================================
id     fault                 error reported                         step sequence
=====  ====================  =====================================  ========================================================
M1     no R bypass of the    oldest window entry is ready           Descriptors d0 and d1 of one flow enter on consecutive
       current cycle, no                                            cycles. d0 is issued as head, completes and enters the
       reservation match                                            retire register while stage 1 reads R for d1. In the
                                                                    next cycle d0 retires and writes R, while stage 2 of d1
                                                                    sees the old R, counts one in flight and reserves an
                                                                    entry that the search of that cycle missed.
M2     no R bypass of the    blocked queue waits on work in flight  A thief steals d0 and d1 of a flow. d0 retires, and d1
       current cycle                                                retires as a chain in the cycle in which stage 2 holds
                                                                    the local pick of d2. Stage 2 sees R = 1 and the thief
                                                                    as owner, refuses d2 and blocks its queue on sequence 2,
                                                                    which R reached in that same cycle. The match on the
                                                                    reservation does not help here.
M3     no bypass of the      descriptor issued out of intake order  d0 and d1 of one flow enter on consecutive cycles. Stage
       previous D write                                             1 reads D for d1 in the cycle in which stage 2 writes it
                                                                    for d0, and d1 is issued with d0's sequence.
M4     batch issue without   ownership                              d0 of a flow is issued to a home processor. A thief is
       the ownership rule                                           granted a steal and the batch takes d1 of the same flow
                                                                    while d0 is still in service at the home.
M10    batch pick decided    stage 2 refuses a batch pick           d0 and d1 of a flow enter on consecutive cycles, and
       on the head flags                                            local issue picks d0 in the cycle of a grant. In the
       alone, with no wait                                          next cycle the first pick of the batch takes d1 on
       or refusal for                                               flags that show the flow idle, while stage 2 issues d0
       another pick of the                                          at its head to the home. Stage 2 then finds d1 behind
       flow in stage 2                                              d0, which the home owns.
M11    head flags keep the   head flags follow the flow             A thief takes d0 of a flow at its head, and the owner
       entry's thief when                                           entry names it. d0 completes and enters the retire
       the home takes the                                           register while local issue picks d1. In the next cycle
       flow at its head                                             d0 retires, stage 2 issues d1 to the home at its head
                                                                    and the entry is dropped, but the head flags formed for
                                                                    a new grant of the same thief still name it as owner.
                                                                    With the invariant removed, that grant takes d2 while
                                                                    d1 is in service at the home, and stage 2 refuses it.
M12    retire that ignores   in-flight flag                         d0 and d1 of a flow enter on consecutive cycles and
       the reservation of                                           are issued to the home. d0 completes in the cycle in
       the cycle before                                             which stage 2 reserves the entry of d1, and retires in
                                                                    the next cycle, when that reservation is only in the
                                                                    reservation register. The retire takes the flow as
                                                                    idle and clears its flag while d1 is in flight.
M13    any kept owner lets   stage 2 refuses a batch pick           Thief A takes d0 and d1 of a flow, d0 at its head, and
       a thief take the                                             the owner entry names A. A grant for thief B follows
       flow                                                         while d0 waits to retire. The head flags show the flow
                                                                    in flight with owner A, B takes d2, and stage 2 finds
                                                                    the flow owned by A.
=====  ====================  =====================================  ========================================================

Findings for the specification
------------------------------

M5. With the R bypass of the current cycle, the retire search's match on a
reservation of the same cycle is never used: stage 2 then counts (b, s + 1)
as the head and reserves nothing. The model asserts this over every state
(invariant "reservation match unused"). M2 shows that the bypass is the
necessary half of the R3 fix. An implementation that writes a reserved entry
into the window one or more cycles after stage 2 must instead match those
pending reservations, and for it the match is needed.

M6. Beats of a batch are in consecutive cycles, so a batch cannot wait for a
window entry after its first beat. The models end the batch there, as they do
at a refusal, and the first pick of a batch waits for an entry. The
*Nene-WSS interface specification* (section "Steal control") names only the
refusal and the empty queue as early ends, so a batch shorter than eight with
no refusal and work left in its queue is also legal when the home's window is
full.

M7. A lost wake-up of a blocked queue clears in the design only after the
flow's sequence wraps (1,024 retires, and only while thieves take the flow),
so a testbench that only waits for drain can miss it. The testbench should
assert that a blocked class queue is served again within a bound after the
last earlier descriptor of its flow leaves the egress port.

M9. The decision differs from the tables only by refusing a descriptor that
the tables would give the thief. The head flags are formed before the retire
of the pick's cycle, so a flow whose last work retires in that cycle is still
refused unless the thief is its kept owner, and a flow that the thief owns is
refused once its owner entry was replaced. Both cost a steal but never break
flow order, and both are cover points. The model asserts that a flow which D
records as the thief's is refused only when no entry names it (property
"thief's own flow"), so a refused grant never meets a flow whose entry names
the thief. The plan's third case, a flow that meets the same-flow wait a
second time, needs the flow's descriptors in two classes, which the model does
not have. A cover point for a second meeting with flags that let the thief
take the flow is not reached.

M14. Three terms of the design never decide in a state that the model reaches.
A take that is not at the head needs D to differ from R, so the flag that it
sets is already set. A local take at the head of a flow that has an owner
entry needs the R write of the same cycle to reach D, and that retire drops
the entry as well. The model with either term removed stores the same 342,970
states and finds no error. The refusal for another pick of the same flow in
stage 2 acts only at a second meeting, after the one-cycle wait. By then the
flags hold the take of the pick that caused the wait, which refuses the thief
as well, or that pick was refused and the pick behind it in its queue was
flushed. The model that decides such a pick on the flags alone stores 342,734
states, since it is more conservative behind the batch's own pick, and finds
no error. None of these can be a fault case, so fault case M10 removes the
wait as well.

M15. The wait on a local pick of the batch's queue (design review P2) guards a
case that two buckets cannot reach. The refused local pick and the batch pick
behind it must be of two flows in one queue while another queue has work, and
with two buckets a queue that holds two flows is the only one. The model
without that wait stores 341,352 states and finds no error. With three
buckets, one in class 0 and two in class 1, it fails the local wait assertion
in 6 s with a trace of ten steps. A thief owns one flow of class 1, and the
home's local pick of that flow is refused in stage 2 in the cycle in which a
new grant makes its first pick, of the other flow behind it, while local issue
would pick a descriptor of class 0. With the wait, the three-bucket model
found no error in 25 minutes on 3 threads, by when it had explored 7.58
million states without finishing. This run is not part of ``make model``.

Decisions taken in the models
-----------------------------

* A read of D or R in stage 1 returns the word from before the write of the
  same cycle, as the SRAM does on a collision.
* The retire slot takes any window entry that holds its completion and is
  marked ready (the lowest index first) before a held head completion. An
  entry marked ready before its completion arrives retires after arrival.
* A head completion that cannot retire waits in the held queue. Only a head
  completion stalls the completion input, and only while that queue is full.
* While the egress port is not ready the retire register holds, and its R
  write, search and wake-up take place in the cycle in which the word is
  taken.
* A batch takes the fullest queue even when that queue is blocked for local
  issue, because a block concerns only local picks. The models show this to
  be safe.
* In the pipeline model a batch pick counts as a beat when it is made, since
  stage 2 never refuses it, and the batch ends in the cycle of its last pick.
  A new grant arrives in the next cycle at the earliest and picks in the cycle
  after, so its first pick never meets a pick of the earlier batch in stage 2.
* A stage-2 refusal and the wake-up of the same queue cannot meet in one
  cycle, because stage 1 skips a blocked queue.

What the models leave out
-------------------------

The message model leaves out other homes and a home that steals itself, the
second batch buffer, tracking FIFOs deeper than one, the crossbar's latency
and back-pressure beyond one register per thief, load levels (the arbiter may
grant whenever a thief waits) and all pipeline timing.

The pipeline model leaves out the dispatcher credits and the local FIFO
(processors take every descriptor), stage 3 with the reply's last and empty
marks, the thief's side (any completion in flight can arrive next), the queue
SRAM's read latency and the head register's reload after a rewind (a queued
descriptor can be picked at once), a flow whose descriptors are in two
classes, a third thief, the order of replacement among several owner entries,
crossbar arbitration (one arrival per cycle from any source), the
initialization sweep and reset. Neither model covers the
steal time of rule 5.

Directed scenarios
------------------

Each counterexample and review alignment is a directed testbench scenario at
the top's ports. A flow f has home H, and T is an idle cluster. STEAL_LOW = 1
and STEAL_HIGH = 2 make H a victim with two queued descriptors.

=====  =====================================================================  ==============================================
id     scenario                                                               check
=====  =====================================================================  ==============================================
M1     d0 then d1 of f with an intake gap g, H's processors ready and         every completion of f leaves with sequences
       returning after a fixed delay. g is swept over 0 to 16 cycles so       0, 1 in order, and after 40 repeats H still
       that the retire of d0 meets stage 2 of d1 in one of the runs.          dispatches a non-head descriptor
M2     H's processors not ready and its dispatcher full of other flows.       d2 leaves with sequence 2, and later
       d0 and d1 of f queued, T steals both. d2 of f arrives, H's             descriptors of f's class are served again
       processors become ready, and T returns d0 and d1 with a delay k        within a bound after d1 leaves the egress port
       swept over 0 to 16 cycles so that d1 retires as stage 2 refuses or
       accepts d2.
M3     Eight descriptors of f on consecutive intake cycles, H's processors    sequences 0 to 7 at H's egress port, no
       ready.                                                                 repeat and no gap
M4     d0 of f presented at H, whose processor holds the completion for 50    no descriptor of f on T, the batch is an empty
       cycles. d1 and d2 of f queued at H, T requests a steal.                reply, d1 and d2 run on H without waiting for
                                                                              d0 (status counter 4 does not count)
M8     d0 of f is presented at H and completes after 200 cycles. H's ports    d1 and d2 are presented on a thief once d0
       then wait with its dispatcher full of other flows, and d1 and d2 of    has completed, and the thieves raised at
       f are H's only queued descriptors while the idle clusters request      least eight requests meanwhile
       steals, which are refused until d0 completes.
R3     as M1, with d1 arriving in the cycle after d0 is presented and the     as M1
       processor delay swept instead of the gap
R7     d0 and d1 of f on two ports of H, d1 returned first. d0's completion   every word of f and g in flow order, at most
       is returned, and a head completion of flow g arrives in the cycle      one retire per cycle, g one cycle after f's
       of d1's chained retire.                                                chained retire
=====  =====================================================================  ==============================================

Reference model
---------------

``model/wss_model.py`` is a transaction-level model of the whole scheduler
for Python 3.11. Each call of ``Scheduler.step`` is one core cycle: the intake
descriptor is steered by its home field into the class queue, the steal
arbiter makes one victim choice from the load levels (or a forced grant),
every cluster issues one descriptor, a granted batch first, then the lowest
unblocked class, under the ownership rule with D, R and the window, every
cluster dispatches one descriptor, batch buffers first, over its ready ports,
processors return completions in the order they accepted descriptors, and
every cluster retires one completion, a ready window entry first. ``run``
feeds a descriptor stream and per-cycle processor events (ready, done,
forced grants) until every descriptor has left, and returns the ordered port
events and each cluster's egress words.

The model has no pipeline latency, so it defines the words at each egress
port and their order within each flow, but not their cycle. It does not
model the crossbar's delay, the batch timing of rule 5 or resets.

``tests/test_model.py`` checks rules 1 to 3 of the interface specification
(section "Ordering and delivery rules") from the port events alone, on random
streams that force stealing and refusals, checks the one-per-cycle intake and
dispatch of rule 4, and plants two faults that the checks must catch: a
missing ownership check (rule 3 fails) and a retire search that never marks
the next entry (the stream never drains).
