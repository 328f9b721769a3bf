Nene-WSS interface specification
================================

Nene-WSS takes packet descriptors from the flow classifier, steers each one by
its flow hash to one of eight clusters, and dispatches it to one of the four
packet processors of that cluster or of a cluster that steals it. Completions
return to the flow's home cluster and leave on that cluster's egress port in
flow order. This document gives what is seen at the ports and registers of the
top (``wss_top``) and of the cluster partition (``wss_cluster``), fully enough
to verify either from its ports.

All streaming ports use a valid and ready handshake. A transfer takes place at
each rising edge of ``core_clk`` at which both valid and ready are high. A
sender never lowers valid or changes its data while valid is high and ready is
low, and valid never depends on ready in the same cycle. Every ready output of
Nene-WSS comes from a register. A descriptor is presented in the first cycle in
which ``pp_desc_valid`` carries it.

Descriptor
----------

A descriptor is 64 bits.

=========  ===========  ==========================================================
bits       field        use
=========  ===========  ==========================================================
[2:0]      home         flow hash bits [2:0]: the home cluster of the flow
[10:3]     bucket       flow hash bits [10:3]: the flow bucket (256 per cluster)
[12:11]    class        ready queue of the descriptor, 0 is served first
[63:13]    payload      carried unchanged to the processor
=========  ===========  ==========================================================

A flow is the set of descriptors with one flow hash ([10:0]). Order is kept
between the descriptors of one flow that carry the same class. All
descriptors of a flow must carry the same class. Order between descriptors of
different flows, and between different classes of one hash, is free.

Completion
----------

A completion is 48 bits of processor data, which Nene-WSS does not interpret.
A processor must return exactly one completion for each descriptor that it
accepted, in the order in which it accepted the descriptors.

Ordering and delivery rules
---------------------------

These are the rules that a testbench can check at the top's ports.

1. Every descriptor accepted on ``cls_desc`` is presented, exactly once, on
   one processor port, and its completion leaves exactly once on the egress
   port of its home cluster (``egr_`` index = home field).
2. For every flow, completions leave the egress port in the order in which
   the flow's descriptors were accepted at the intake. The egress word carries
   the bucket and a retire sequence number, which advances by one (modulo
   1,024) for each completion of the bucket.
3. A descriptor of a flow is never presented on a processor port of cluster Y
   while a descriptor of the same flow that was presented on a cluster other
   than Y has not yet retired (ownership rule). A completion retires when it
   enters the home's egress stage, which holds at most two retired words, so
   at the moment of that presentation every such earlier descriptor is among
   the next two words that its home's egress port sends.
4. A cluster with queued descriptors and ready processors dispatches one
   descriptor per cycle, and the intake accepts one descriptor per cycle when
   no cluster's intake buffer is full. A full class queue stops the intake once
   that cluster's intake buffers (5 descriptors) are full.
5. A steal batch moves from victim to thief at one descriptor per cycle. The
   first descriptor of a batch is written into the thief's batch buffer at
   most 12 cycles after the thief raised its request, when the victim is
   chosen in the first arbitration cycle. The thief measures this time and
   keeps its maximum in status counter 7.

Top-level ports
---------------

Processor p of the SmartNIC is port (p mod 4) of cluster (p div 4). Bus
slices are in order of the index: processor p owns ``pp_desc_data[64p+63:64p]``
and ``pp_cpl_data[48p+47:48p]``, cluster c owns ``egr_data[66c+65:66c]``.

A processor raises ``pp_desc_ready`` when it can take a descriptor, without
waiting for ``pp_desc_valid``. The dispatcher gives a port a descriptor only in
a cycle that follows one in which its ``pp_desc_ready`` was high, so a processor
that holds ready low is given nothing. A processor that lowers ready can still
be given the descriptor picked in the cycle in which ready fell, so at most two
descriptors wait at its port, the one presented and one behind it.

=======================  =====  ======  =================  ===============================================
port                     dir    width   clock              use
=======================  =====  ======  =================  ===============================================
``core_clk``             in     1       (900 MHz)          scheduling clock
``core_rst_n``           in     1       core_clk           core reset, active low, synchronized inside
``cls_desc_data``        in     64      core_clk           descriptor from the classifier
``cls_desc_valid``       in     1       core_clk
``cls_desc_ready``       out    1       core_clk
``pp_desc_data``         out    2,048   core_clk           descriptor to processor p
``pp_desc_valid``        out    32      core_clk
``pp_desc_ready``        in     32      core_clk
``pp_cpl_data``          in     1,536   core_clk           completion from processor p
``pp_cpl_valid``         in     32      core_clk
``pp_cpl_ready``         out    32      core_clk
``egr_data``             out    528     core_clk           retired completion of cluster c
``egr_valid``            out    8       core_clk
``egr_ready``            in     8       core_clk
``hclk``                 in     1       (500 MHz)          AHB-Lite clock
``hresetn``              in     1       hclk               AHB reset, active low, synchronized inside
``ahb_hsel``             in     1       hclk               AHB-Lite slave select
``ahb_haddr``            in     12      hclk               byte address
``ahb_htrans``           in     2       hclk
``ahb_hwrite``           in     1       hclk
``ahb_hsize``            in     3       hclk
``ahb_hwdata``           in     32      hclk
``ahb_hready``           in     1       hclk               bus ready (HREADY)
``ahb_hreadyout``        out    1       hclk               slave ready (HREADYOUT)
``ahb_hrdata``           out    32      hclk
``ahb_hresp``            out    1       hclk               0 OKAY, 1 ERROR
``tck``                  in     1       (50 MHz)           JTAG clock
``trst_n``               in     1       asynchronous       JTAG reset, active low
``tms``                  in     1       tck
``tdi``                  in     1       tck
``tdo``                  out    1       tck (falling)      driven on the falling edge of tck
``scan_en``              in     1       static             scan shift enable
``test_mode``            in     1       static             1 in scan modes
``scan_in``              in     36      scan clock         chain inputs
``scan_out``             out    36      scan clock         chain outputs
=======================  =====  ======  =================  ===============================================

``tdo`` is driven in Shift-IR and Shift-DR and is 0 otherwise, since the block
has no tristate pad of its own.

Egress word
~~~~~~~~~~~

=========  ==========  =============================================
bits       field       use
=========  ==========  =============================================
[47:0]     completion  the processor's completion data, unchanged
[55:48]    bucket      flow bucket of the retired descriptor
[65:56]    sequence    retire sequence of the bucket, modulo 1,024
=========  ==========  =============================================

The home cluster is the egress port's index. The first completion of a bucket
after a core reset carries sequence 0.

Clocks, modes and resets
------------------------

``core_clk``, ``hclk`` and ``tck`` are asynchronous to each other. The only
signals that cross between them are the register handshake between ``hclk``
and ``core_clk`` and the memory BIST control between ``tck`` and ``core_clk``.

=========  ============================================  ======================================
mode       pins                                          clocks
=========  ============================================  ======================================
func       ``scan_en`` = 0, ``test_mode`` = 0            900 MHz, 500 MHz, 50 MHz
shift      ``scan_en`` = 1, ``test_mode`` = 1            ``core_clk`` and ``hclk`` at 100 MHz
mbist      ``scan_en`` = 0, ``test_mode`` = 0, BIST run  as func
=========  ============================================  ======================================

Scan shift and memory BIST destroy the contents of the queue and flow-order
SRAMs. A core reset is required after leaving either mode, before traffic.

Resets
~~~~~~

Each reset input is active low and is synchronized inside its own domain, so
it may be asserted and released at any time. The table gives what a reset of
one domain alone does and its minimum length, counted while all clocks run.

==============  ================  =====================================================================
reset           minimum length    effect
==============  ================  =====================================================================
``core_rst_n``  16 core_clk       every queue, flow-order table, window, batch buffer, tracking FIFO,
                cycles            crossbar and the register file are cleared, and all queued and
                                  in-flight work is dropped. Registers return to their reset values.
                                  After release, an initialization sweep writes zero to both
                                  flow-order tables. ``cls_desc_ready``, ``pp_cpl_ready`` and
                                  ``pp_desc_valid`` and ``egr_valid`` stay low until the sweep ends,
                                  at most 160 core_clk cycles after ``core_rst_n`` rises.
                                  ``cls_desc_ready`` and ``pp_cpl_ready`` fall one core_clk edge
                                  before the logic behind them is reset, so no port takes a transfer
                                  at an edge at which that logic is reset.
                                  An AHB transfer during a core reset or sweep gets an ERROR response.
                                  A transfer already in its data phase ends with OKAY or ERROR; the
                                  register file is reset either way.
``hresetn``     8 hclk cycles     the AHB slave returns to idle. A register access that was waiting
                                  is abandoned and is not carried out later, and a read in
                                  progress never returns stale data after the reset. Register
                                  contents are kept (they are in the core domain).
                                  ``ahb_hreadyout`` is high from the first ``hclk`` edge at which
                                  ``hresetn`` is low.
``trst_n``      20 ns, no tck     the TAP goes to Test-Logic-Reset and the instruction to IDCODE,
                edge needed       asynchronously, and the BIST request is withdrawn. A BIST run in
                                  progress stops, and the core side waits for the request to be seen
                                  low before it accepts the next one.
==============  ================  =====================================================================

The 16-cycle minimum of ``core_rst_n`` covers its two-stage synchronizer, the
two registers that carry it to each partition, and the three-stage
synchronizer that carries it into ``hclk`` (3 hclk cycles, 6 ns, below 16 core
cycles of 17.8 ns). The 8-cycle minimum of ``hresetn`` covers the three-stage
synchronizer that carries it into ``core_clk`` (about 4 ns). All resets may be
asserted together, in any order.

The processors of the SmartNIC must be reset with ``core_rst_n``: a processor
must discard all accepted descriptors and pending completions while
``core_rst_n`` is low. A completion that arrives at a port whose tracking FIFO
is empty is dropped and counted in status counter 6. A stale completion that
arrives while the FIFO holds newer work cannot be detected.

AHB-Lite slave
--------------

The slave serves single transfers of 32 bits (``ahb_hsize`` = 2) at word
addresses. A transfer is taken in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. The data phase lasts until
``ahb_hreadyout`` rises, which takes the synchronizer round trip into
``core_clk`` and back (at most 8 hclk cycles). BUSY transfers are treated as IDLE.

An ERROR response (two cycles, as the AHB-Lite protocol requires) is given to
a transfer with ``ahb_hsize`` other than 2, with ``ahb_haddr[1:0]`` not zero,
and to every transfer while the core domain is in reset or its sweep. A
transfer that gets ERROR has no effect. An address outside the map reads zero
and ignores writes, with an OKAY response.

Register map
~~~~~~~~~~~~

=======  ===================  ======  ==========  =======  ===================================================
offset   name                 access  reset       release  fields
=======  ===================  ======  ==========  =======  ===================================================
0x000    ID                   RO      0x57535302  1.1      fixed identification (0x57535301 in release 1.0)
0x004    CONTROL              RW      0x00000001  1.0      [0] steal enable
0x008    STEAL_LOW            RW      0x00000004  1.0      [9:0] queued descriptors below which a cluster
                                                           steals
0x00C    STEAL_HIGH           RW      0x00000010  1.0      [9:0] queued descriptors from which a cluster is
                                                           a victim
0x010    STATUS               RO      0           1.0      [7:0] cluster c has finished its sweep;
                                                           [8] BIST running; [9] BIST done; [10] BIST failed
0x014    COUNTER_SELECT       RW      0           1.0      [2:0] counter, [6:4] cluster
0x018    COUNTER_VALUE        RO      0           1.0      the selected counter, read at the access
0x01C    BIST_FAIL            RO      0           1.0      [7:0] cluster c has a failing SRAM in the last run
0x020    BIST_SRAM_FAIL_LOW   RO      0           1.1      [31:0] SRAM n failed in the finished run
0x024    BIST_SRAM_FAIL_HIGH  RO      0           1.1      [15:0] SRAM n + 32 failed in the finished run;
                                                           [31:16] read 0
=======  ===================  ======  ==========  =======  ===================================================

The release column gives the first release with the register as described.
Release 1.0 has neither BIST_SRAM_FAIL register, and its offsets 0x020 and
0x024 answer as addresses outside the map. From 0x028 upwards both releases
answer alike. Bits outside the fields read 0 and ignore writes. A write to a
read-only register is ignored with an OKAY response. The register file lives in the core domain, so it is reset by
``core_rst_n`` and not by ``hresetn``.

In release 1.1 the two BIST_SRAM_FAIL registers give the fail flag of each of
the 48 SRAMs. SRAM n is SRAM k = n mod 6 of cluster c = n div 6, the order of
BIST_STATUS[49:2] in the TAP. The flags are loaded when a run ends, one
``core_clk`` cycle before done rises. They are cleared whenever the BIST
request is withdrawn (BIST_CTRL written 0, Test-Logic-Reset or ``trst_n``) and
by ``core_rst_n``, but not by ``hresetn``. Like BIST_FAIL, they are valid only
while STATUS[9] reads 1. Because the halves are read by separate transfers,
software reads STATUS, BIST_SRAM_FAIL_LOW, BIST_SRAM_FAIL_HIGH and STATUS
again, and discards both halves unless both STATUS reads show done.

Status counters (32 bits, wrapping, reset to zero by ``core_rst_n``):

=====  =================================================================
index  counts
=====  =================================================================
0      descriptors accepted by this cluster's processors
1      completions that left this cluster's egress port
2      descriptors received in batches (as thief)
3      descriptors sent in batches (as victim)
4      local issues refused by the ownership rule
5      steal requests raised (as thief)
6      completions dropped because their port had no outstanding work
7      the longest steal time seen, in cycles, counting the cycle in which
       ``stl_req`` is high as 1, up to the first cycle in which the first
       descriptor is held in the batch buffer (batches with no descriptor
       aside). A request waits at the arbiter until a victim can be chosen,
       and that wait is counted. An uncontended steal reads 10.
=====  =================================================================

Steal control
~~~~~~~~~~~~~

A cluster's load level is set from its queued descriptors Q (all four class
queues): 0 when Q = 0, 1 when Q < STEAL_LOW, 2 when Q < STEAL_HIGH and 3
otherwise. With steal enabled, a cluster at level 0 or 1 with a free incoming
batch buffer and no steal outstanding raises a request. A request waits until a
victim can be chosen. With steal enabled, as after reset, an idle cluster
raises its request as soon as its sweep ends. A cluster at level 3 that is not
already serving a steal can be chosen as victim. Victims are chosen by a
round-robin pointer over the eight clusters, one choice per cycle, with one
outstanding steal per thief and per victim. Clearing CONTROL[0] stops new
requests; a request that already waits is still served when a victim appears
(a STEAL_HIGH above 512 keeps every cluster below level 3).

The victim sends a batch of up to eight descriptors taken from the head of its
class queue that holds most descriptors when the grant arrives (the lower class
on a tie). A class queue that is blocked for local issue still serves batches.
Beats are in consecutive cycles, so a batch never waits after its first beat.
It ends early at the first descriptor that the thief may not take, when the
queue runs empty, or when the home's reorder window has no free entry for the
next descriptor.

The victim applies the ownership rule to a batch descriptor before it picks it,
so a refusal never takes an issue cycle from its own work: the batch ends and
the victim's own issue picks in that cycle. A descriptor of the victim's own
flow that is refused this way goes to the victim's processors when its local
issue picks that queue. The victim keeps a flag for each bucket that is set
while the bucket has work in flight, and the owners of up to four flows that
thieves took with no work in flight, each until that flow's work has retired.
The thief may take the head descriptor when its flow has no work in flight or
when the victim holds the thief as the flow's owner, as both stood at the end
of the cycle before the pick. A flow owned by the victim, by another thief, or
by a thief whose entry was replaced while more than four flows were owned by
thieves is refused, and so is a flow whose last work retires in the cycle of
the pick, except to the thief held as its owner.

A batch with no descriptor is sent as an empty reply. The victim answers a
grant with an empty reply in two cases only:

* the queue holds no descriptor that the victim's own issue has not already
  picked when the grant arrives. A descriptor picked for local issue counts as
  taken even when the ownership rule then refuses it and returns it to the
  queue.
* the thief may not take the queue's head descriptor.

In every other case the first descriptor is waited for. This covers a full
reorder window, a head that is still being read from the queue SRAM (just
after it was written or after a local refusal returned the queue to it), and
one cycle in which issue stage 2 holds a descriptor that its outcome could
change: one of the head's flow that the victim picked for itself or for
another thief while the flags would let the thief take the flow, or the
victim's own pick from the same queue while its local issue would pick
another. A grant waits at most once for these, and when the first of them
meets a grant that has already waited, the head is refused. A grant that finds
the thief's own flow at the head of the queue therefore brings at least one
descriptor, unless the victim replaced the thief's entry for that flow or
such a second wait falls on it.

JTAG test access port
---------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary register, so EXTEST and SAMPLE are not provided.
Capture-IR loads 0b0001.

=============  ======  ==========  ==============================================================
instruction    code    DR length   data register
=============  ======  ==========  ==============================================================
IDCODE         0x1     32          0x1057E001 (bit 0 is 1). Bits 11:1 are 0, which is no JEP106
                                   code; the SmartNIC's owner sets its own code.
BIST_CTRL      0x8     1           Update-DR writes the BIST request bit; a 1 starts memory
                                   BIST of all 48 SRAMs, which then own their ports until the
                                   run ends. Capture-DR loads the request bit.
BIST_STATUS    0x9     50          Capture-DR loads [0] done, [1] running, [49:2] fail flag of
                                   SRAM 6c+k (cluster c, SRAM k)
BYPASS         0xF     1           Capture-DR loads 0
other                  1           as BYPASS
=============  ======  ==========  ==============================================================

The BIST request is carried to ``core_clk`` by a four-phase handshake. The
core side starts a run on the rising request, keeps done and the fail flags
until the request falls, and then clears them. It loads the flags one
``core_clk`` cycle before done rises and clears them one cycle after done
falls, after a withdrawn request and in a core reset alike, so a Capture-DR of
BIST_STATUS gives either done 1 with the run's fail flags or done 0 with every
flag 0. Test-Logic-Reset, entered
through ``trst_n`` or through five ``tck`` cycles with ``tms`` high, withdraws
the request, and a request withdrawn during a run stops it. A request that is
high when the core domain leaves reset is ignored until it has been seen low. The request must be written 0
before the next run. SRAM order k in each cluster: 0 to 3 class queues 0 to 3,
4 issue table D, 5 retire table R. BIST uses the March C- algorithm on every
address and data bit. Its 1,280 core_clk cycles of operations (ten on each of
the 128 words) and the handshake and flush around them bring done at most
1,295 core_clk cycles after the Update-DR that raised the request.

Cluster partition ports
-----------------------

The partition ``wss_cluster`` is instantiated eight times as
``u_cluster_0`` to ``u_cluster_7``. Every output is driven by a register and
every input is registered at its first stage.

======================  =====  ======  =========================================================
port                    dir    width   use
======================  =====  ======  =========================================================
``core_clk``            in     1       clock
``core_rst_n``          in     1       synchronized core reset, active low
``cfg_cluster_id``      in     3       this cluster's index, static
``cfg_steal_en``        in     1       CONTROL[0]
``cfg_steal_low``       in     10      STEAL_LOW
``cfg_steal_high``      in     10      STEAL_HIGH
``sts_sel``             in     3       status counter select
``sts_data``            out    32      selected counter, two cycles after ``sts_sel``
``sts_init_done``       out    1       the sweep has ended
``in_desc_data``        in     64      descriptor from intake steering
``in_desc_valid``       in     1
``in_desc_ready``       out    1
``pp_desc_data``        out    256     port k at [64k+63:64k]
``pp_desc_valid``       out    4
``pp_desc_ready``       in     4
``pp_cpl_data``         in     192     port k at [48k+47:48k]
``pp_cpl_valid``        in     4
``pp_cpl_ready``        out    4
``egr_data``            out    66      egress word
``egr_valid``           out    1
``egr_ready``           in     1
``stl_load``            out    2       load level
``stl_req``             out    1       one-cycle pulse: steal request (thief)
``stl_grant_valid``     in     1       one-cycle pulse: send a batch (victim)
``stl_grant_thief``     in     3       the thief of that batch
``stl_bout_valid``      out    1       batch beat out (victim)
``stl_bout_last``       out    1       last beat of the batch
``stl_bout_empty``      out    1       the beat carries no descriptor (empty reply, with last)
``stl_bout_data``       out    64      descriptor
``stl_bout_tag``        out    25      its tag
``stl_bin_valid``       in     1       batch beat in (thief)
``stl_bin_last``        in     1
``stl_bin_empty``       in     1
``stl_bin_home``        in     3       the victim, which is the home of the batch
``stl_bin_data``        in     64
``stl_bin_tag``         in     25
``cx_out_valid``        out    1       completion of a stolen descriptor, to its home
``cx_out_ready``        in     1
``cx_out_home``         out    3
``cx_out_tag``          out    25
``cx_out_data``         out    48
``cx_in_valid``         in     1       completion of this cluster's descriptor, from a thief
``cx_in_ready``         out    1
``cx_in_tag``           in     25
``cx_in_data``          in     48
``bist_start``          in     1       level: run memory BIST while high, from a low state
``bist_done``           out    1       the run has ended (held while ``bist_start`` is high)
``bist_fail``           out    6       SRAM k failed
``scan_en``             in     1       scan shift enable, also the clock-gate test enable
``test_mode``           in     1
``scan_in``             in     4       chain inputs
``scan_out``            out    4       chain outputs
======================  =====  ======  =========================================================

Batch beats have no ready: a thief requests only with a free batch buffer, so
it can always take a whole batch. Beats of one batch are in consecutive
cycles. The completion crossbar path (``cx_``) uses the valid and ready
handshake.

Tag
~~~

The home cluster gives each descriptor a tag when it issues it. The tag goes
with the descriptor to the processor port's tracking FIFO, and with its
completion back to the home.

=========  ========  ===================================================================
bits       field     use
=========  ========  ===================================================================
[7:0]      bucket    flow bucket
[17:8]     sequence  issue sequence of the descriptor within its bucket, modulo 1,024
[18]       head      the descriptor was the oldest in flight of its flow when issued
[24:19]    window    reorder-window entry reserved for it (0 when head)
=========  ========  ===================================================================

Where requests meet
-------------------

=====================================================  ==========================================================
case                                                   outcome
=====================================================  ==========================================================
a granted steal and local work in the same cycle       the steal is picked first when the thief may take the head
two or more classes with work                          the lowest class number whose head is loaded is picked,
                                                       unless it is blocked. Up to four picked descriptors wait
                                                       in the dispatcher and are presented in pick order,
                                                       except one given to a port in the cycle in which its
                                                       ready fell, which waits behind the descriptor presented
                                                       there while later picks can be presented on other ports.
                                                       A higher class picked earlier can be presented after a
                                                       lower class arrives
a local issue refused by the ownership rule            the class queue is blocked until the owner's work of that
                                                       bucket has retired, and other classes are served meanwhile
a batch descriptor refused by the ownership rule       the batch ends before the descriptor is picked, local issue
                                                       picks in that cycle, and the queue is not blocked
batch buffers and local work for the processor ports   batch buffer descriptors are dispatched first, oldest
                                                       buffer first
several ready processor ports                          round robin over the ports that were ready in the cycle
                                                       before and have room in their 8-entry tracking FIFO
completions from four ports and the crossbar           two round robins into the retire pipeline: each cycle
                                                       one head completion and one other completion, from
                                                       different sources
a chained retire and a head completion                 the chained retire takes the retire slot; the head
                                                       completion waits
several thieves requesting                             the arbiter serves one victim choice per cycle; the order
                                                       among waiting thieves is free
several clusters' completions for one home             round robin at the completion crossbar
a register write and read of one register              in AHB order (one access at a time)
BIST and traffic                                       BIST owns the SRAMs; traffic during BIST is not supported
                                                       and a core reset is needed afterwards
=====================================================  ==========================================================
