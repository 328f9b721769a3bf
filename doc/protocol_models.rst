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
the home. The home's retire unit takes one completion at a time, retires a
head completion or fills the window entry, and retires in order with chained
retires ahead of held head completions.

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
retire register, a queue of held head completions and the refused flow of
each class. In each cycle the environment chooses an intake descriptor, a
steal grant, which completion in flight arrives, and the egress ready.

The model has only the stalls and bypasses that the plan states:

* Stage 2 takes D from the previous cycle's D write and R from the R writes
  of the current and the previous cycle.
* Stage 1 picks only when the free window entries, less one for an occupied
  stage 2, leave at least one.
* A refusal flushes the pick of the same queue in stage 1 and blocks a local
  queue on (bucket, issue sequence) until R is written with that sequence. A
  batch descriptor refused to the thief is issued locally, and the batch pick
  behind it turns local, when both passed the class check at their picks
  (dispatcher credits are left out, as for local issue); otherwise the refusal
  only ends the batch.
* Each class remembers a refused flow (bucket, D owner and D sequence) when
  stage 2 finds a batch descriptor of that class not at its head and owned by
  another cluster than the thief, whether it is then refused or issued
  locally. The sequence follows every take of the bucket. The flow is
  forgotten at the end of the cycle in which R is written with that sequence
  or the bucket is taken at its head.
* A batch pick whose queue head is the refused flow of its class, with an
  owner other than the thief, is not made. The batch ends without a table
  read (with an empty reply if it has no beat), and stage 1 makes the local
  pick of that cycle. The design compares only a head held in the queue's
  head register. The model has no queue read latency and compares every
  head, which includes those cases.
* The retire of (b, s) writes R, searches the window for (b, s + 1) and also
  matches a reservation of (b, s + 1) made by stage 2 in the same cycle.
* One completion retires per cycle, a ready window entry ahead of a held head
  completion, and a non-head completion fills its entry in any cycle.
* The egress port holds the retire register while it is not ready.

The design review's R3 alignment (retire of (b, s) in the cycle of stage 2 of
(b, s + 1)) and R7 collision (chained retire against a head completion) are
cover points that the run must reach. So are a grant and a later batch pick
ended by a refused flow, a local pick in that cycle, a refused flow forgotten
at its R write and at a take at its head, and a grant ended in the cycle in
which the refused flow's last retire writes R.

The state is stored in a canonical form, so that states that behave alike are
stored once. A field that is not in use is undefined, and the checker reports
any read of it as an error. This applies to the following fields:

* the stage-2 register and the retire register while they are empty
* entries beyond the count in the class queues, in the held completions and
  in the list of descriptors whose completions have not arrived
* a free window entry, and the completion fields of a reserved one
* the wait bucket and sequence of a queue that is not blocked
* the batch class and beat count outside a batch, and the local check of a
  pick that is not a batch pick
* the owner in D of a bucket with no work in flight
* the bucket, owner and sequence of a class's refused flow while none is
  remembered
* the D write and R write of the previous cycle, unless stage 2 holds a pick
  of their bucket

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
window entries                            every reserved entry waits for exactly one descriptor in flight
blocked queue waits on work in flight     a blocked queue's sequence lies between R (exclusive) and D
oldest window entry is ready              the entry of a flow's oldest descriptor is marked ready
refused flow (assertion)                  a batch pick ended by a refused flow is not at its head and
                                          is owned by another cluster than the thief, in D and R as
                                          stage 1 reads them in that cycle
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

==========================  ===========================  ===========================
size                        message model                pipeline model
==========================  ===========================  ===========================
clusters                    1 home, 2 thieves            1 home, thief as environment
buckets, classes            2, 2 (one or two queues)     2, 2 (one or two queues)
queue depth                 2                            2
window entries              2                            2
batch, batch buffers        2, 1 per thief               2
processor ports             home 2, thief 1              any completion order
held head completions       1                            1
sequence modulus            4                            4
==========================  ===========================  ===========================

The messages model ran with 4 threads. The pipeline model ran with 3 threads on a machine of 15
cores shared with a layout run on 12 threads. Stored without its canonical form, the pipeline model
did not finish within 30 minutes on the same machine, by when it had explored 32.5 million states.

================  ===========  =============  ========  ==========
model             states       rules fired    time      result
================  ===========  =============  ========  ==========
wss_messages      5,045,056    21,552,496     168 s     no error
wss_pipeline      190,520      2,272,808      66 s      no error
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
M8     refused flow kept     kept refused flow is in flight         d0 and d1 of a flow enter and d0 is issued locally. The
       with the sequence                                            first pick of a grant takes d1, which stage 2 finds
       after a refused                                              owned by the home and refuses, since a lower class has
       descriptor                                                   work. The kept sequence is one past d1, which no take
                                                                    reaches, so the flow would stay kept after its work
                                                                    has retired and later grants would end at its head.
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

M9. A refused flow is forgotten at the end of the cycle of the R write that
reaches its sequence, so stage 1 still reads it in that cycle. A grant that
meets the flow at the queue head in that cycle ends, although stage 2 would
have found the flow at its head. This costs a steal but never breaks
flow order, so the refused flow assertion takes D and R as stage 1 reads them,
before the writes of the cycle, and a cover point shows the case. A kept flow
always has work in flight and the D word that D holds (invariant "kept
refused flow is in flight"), so stage 2 finds it at its head only through the
R bypass, in the cycle of the R write that drops it. The release at a take at
the head therefore never acts alone, and the model without it stores the same
190,520 states. A memory that does not follow the sequence through takes
forgets the flow early, which is also safe (230,933 states, no error).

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
* A stage-2 refusal and the wake-up of the same queue cannot meet in one
  cycle, because stage 1 skips a blocked queue.

What the models leave out
-------------------------

The message model leaves out other homes and a home that steals itself, the
second batch buffer, tracking FIFOs deeper than one, the crossbar's latency
and back-pressure beyond one register per thief, load levels (the arbiter may
grant whenever a thief waits) and all pipeline timing.

The pipeline model leaves out the dispatcher credits and the local FIFO
(processors take every descriptor), stage 3, the thief's side (any completion
in flight can arrive next), the head register's reload after a rewind (it is
immediate), crossbar arbitration (one arrival per cycle from any source), the
initialization sweep and reset. Neither model covers the steal time of rule 5.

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
