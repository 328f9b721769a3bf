Integration notes
=================

Nene-WSS is delivered as the hardened top ``wss_top``, a block of 617.76 x 308.88 um that holds
eight instances of the partition ``wss_cluster`` (137.16 x 96.12 um) in two rows of four, with
the shared logic in a spine between the rows. Both sizes are fixed at RTL freeze (*Nene-WSS
design plan*, section RTL freeze) and derived in *Top level floorplan, power grid and
constraints* (section Die). The block runs ``core_clk`` at 900 MHz (1.111 ns), ``hclk`` at 500
MHz and ``tck`` at 50 MHz. Its ports, registers and protocols are defined in the *Nene-WSS
interface specification*.

Figures that depend on the build (slacks, clock arrival, drop, chain lengths) are not repeated here.
They are listed in the README's table (section Targets and measured results) and in the run
records. The generated tables that this page includes (clock alignment) and the hand-off pages
(*IR drop maps at 1.25 times peak power*, *Timing in every mode and corner*) come from the build of
release 1.0, run record 028 (*Release 1.0: make release of 3507388*), in which both levels passed
``signoff run --release`` inside one ``make release`` from a clean clone. "The release build"
on this page is that build.

Release 1.1
-----------

Release 1.1 adds two read-only registers that give each SRAM's BIST fail flag over AHB and the ID
0x57535302 (section Memory BIST below, and the *Nene-WSS interface specification*, section
Register map), and mends six defects of release 1.0 (README, section Release 1.1). Both levels
are laid out again from the RTL with the stage-1 ownership check of batch picks (run record 035),
and neither layout is signed off yet. For the level above:

* The ports of both levels, the outlines and the port budgets are release 1.0's. The pins are
  placed by the same scripts; their positions on the new layout are confirmed only once it is
  built.
* The processor ports now give a descriptor only to a port that was ready in the cycle before,
  ``cls_desc_ready`` and ``pp_cpl_ready`` fall one edge ahead of the reset of the logic behind
  them, ``ahb_hreadyout`` is high from the first ``hclk`` edge of ``hresetn``, and BIST_STATUS
  never reads done without the run's flags (interface specification; sections Resets and Memory
  BIST below).
* The package's SDC of each mode is self-contained and names each port budget's reference pin
  (section Port budgets).
* The netlists, GDS, parasitics, timing views and scan chains are new. Each partition's four
  chains hold 2,061 or 2,062 flops at the placement of run record 035, against 1,982 or 1,983 in
  release 1.0, so the top's chains through the partitions are longer.
* Firmware tells the releases apart by the ID register: 0x57535301 in release 1.0, 0x57535302 in
  release 1.1.

Views
-----

``make top-gds top-views`` writes the block's views into the build folder. The partition's own
views and GDS are built first by ``make gds views``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file in the build folder
     - contents
   * - ``wss_top/final.gds``
     - layout of the top, with the partition's GDS merged in by cell name
   * - ``wss_top/final.v``
     - netlist of the top
   * - ``wss_cluster/final.v``
     - netlist of the partition, which the top instantiates eight times
   * - ``wss_top/final.def``, ``wss_top/final.spef``
     - placed and routed top and its extracted parasitics
   * - ``wss_top/views/wss_top.lef``
     - abstract with the signal pins on M4 and M5, the supply pins on M9 and an obstruction over
       the whole block on M1 to M9
   * - ``wss_top/views/wss_top_SS.lib``, ``wss_top_TT.lib``, ``wss_top_FF.lib``
     - timing views at SS, TT and FF, each written in a session of its own
   * - ``wss_top/views/wss_top.views.sdc``
     - the functional constraints without the driving cell, from which the timing views are
       written
   * - ``wss_top/reports/scan_chains.txt``, ``wss_cluster/reports/scan_chains.txt``
     - chain reports of the top and of the partition, with the length and the inversions of every
       chain

The timing views count every arc from the clock pin, so they include the block's clock insertion
delay. The abstract's obstruction covers every layer over the whole block, so the level above
routes nothing across it. It reaches the signal pins at the die edges and the supply pins on M9
from above.

Pins
----

Each processor and egress port sits on the die edge that its partition faces, directly above or
below the partition pin that it connects to. It runs from the die pin through buffers in a band of
ten rows along that edge to a register inside the partition, with no logic on the way. Every other
port is on the west edge, within the spine's height, in name order outwards from the spine's centre
line. The floorplan stage (``flow/wss_top/floorplan.tcl``) places every pin, and the abstract
gives its exact shape.

.. list-table::
   :header-rows: 1
   :widths: 44 8 8 40

   * - ports
     - edge
     - layer
     - position
   * - ``pp_`` and ``egr_`` of clusters 0 to 3
     - north
     - M5
     - in the column of the cluster, over its pin
   * - ``pp_`` and ``egr_`` of clusters 4 to 7
     - south
     - M5
     - in the column of the cluster, under its pin
   * - ``core_clk``
     - west
     - M4
     - y = 154.428 um, the spine's centre line
   * - ``ahb_``, ``cls_``, ``core_rst_n``, ``hclk``, ``hresetn``
     - west
     - M4
     - y = 154.764 to 206.508 um, upwards
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``tck``, ``tdi``, ``tdo``, ``test_mode``,
       ``tms``, ``trst_n``
     - west
     - M4
     - y = 154.092 down to 127.884 um
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - straps over the whole die (section Supply)

The north row is placed as drawn (R0) and the south row mirrored (MX), so that the processor and
egress pins of every partition face the nearest die edge. Processor p belongs to cluster p div 4
(*Nene-WSS interface specification*, section Top-level ports), and each cluster's 532 processor and
egress pins lie within its column.

======  ==========  ================  ================
column  clusters    x from (um)       x to (um)
======  ==========  ================  ================
0       0 and 4     16.560            153.720
1       1 and 5     165.696           302.856
2       2 and 6     314.832           451.992
3       3 and 7     463.968           601.128
======  ==========  ================  ================

The columns follow from the west margin of 16.56 um and the column pitch of 149.136 um, which is
the partition's width plus the 11.976 um channel (*Top level floorplan, power grid and
constraints*, section Die). Pins on M5 are 0.024 um wide and 0.192 um deep and lie on the M5
tracks. Pins on the west edge are 0.192 um deep and 0.024 um wide, at a pitch of 0.336 um. This
pitch is the spine's 111.24 um, less 2 um, divided into 311 places (the centre line and twice the
155 ports above it, the larger of the two groups), rounded down to the M4 grid of 0.048 um.

Clock alignment of the processors
---------------------------------

The processor and egress budgets count from the mean clock arrival at the port registers of the
eight partitions, not from the ``core_clk`` pin. The processors must therefore be clocked at that
mean arrival at every corner, which is later than the ``core_clk`` pin by the block's insertion
delay. That delay is made of the top's trunk to the partitions' clock pins and the partition's own
tree (*Top level floorplan, power grid and constraints*, section Clock tree). It scales with the
corner, so a fixed delay in the processors' clock cannot match it at both SS and FF. The table
below is generated from the release build. For each corner it gives the mean arrival at the
partitions' port registers, counted from the ``core_clk`` pin, and the largest distance of a
register from that mean. Its rows for the top give the same for the top's own port registers of
each clock.

That distance is timed inside the block. Signoff holds every port register within 5% of the period
(55.6 ps) of the mean, and the port skew check across both levels holds the eight partitions to the
same limit (the README's table, row port register skew). The level above therefore accounts only for
the difference between its processors' clock and the mean. A processor clocked later than the mean
takes the difference from the setup of the top's inputs and from the hold of its own inputs. A
processor clocked earlier takes it from the setup of its own inputs and from the hold of the top's
inputs, which signoff checked with a minimum input delay of zero. The top's timing views count from
the ``core_clk`` pin, so the level above can time both sides of every port with them.

Flat timing of both levels times each processor port from its pin into the partition's register,
with the derate over the clock paths of both levels, and passes in every mode on the release build
(the README's table, row timing across both levels). The classifier intake (``cls_``) counts in the
same way from the mean arrival at the top's own port registers of ``core_clk``, the AHB-Lite port
from that of the ``hclk`` registers and the JTAG port from that of the ``tck`` registers. The
classifier, the AHB-Lite master and the test controller must be clocked at those means, which the
table's rows for the top give.

.. include:: clock_alignment.rst

Port budgets
------------

Each budget in the table is the part of the clock period left to the level above. For an input it
is the time from the aligned clock edge until the input is valid at its pin. For an output it is
the time from the pin to the next aligned edge, including the receiver's setup. The budgets are
set in the top's constraints (``constraints/wss_top.func.sdc``, and ``wss_top.shift.sdc`` for scan
shift at 10 ns), and signoff checks them against the locked limits (``signoff/wss_top.limits.toml``)
and the shift and test ports of the signoff configuration (``signoff/wss_top.toml``).

==============================================  ========  ================  ===========
ports                                           clock     func and mbist    shift
==============================================  ========  ================  ===========
``pp_`` and ``egr_``, in and out                core_clk  720 ps (64.8%)    6,481 ps
``cls_``, in and out                            core_clk  500 ps (45%)      4,500 ps
``scan_in`` and ``scan_out`` 0 to 34            core_clk  223 ps (20%)      4,500 ps
``scan_in[35]`` and ``scan_out[35]``            hclk      400 ps (20%)      4,500 ps
``ahb_``, in and out                            hclk      1,000 ps (50%)    5,000 ps
``tms`` and ``tdi``, from the falling edge      tck       2,000 ps (10%)    1,000 ps
``tdo``, to the rising edge                     tck       2,000 ps (10%)    1,000 ps
``core_rst_n``, to its first register           core_clk  1,111 ps          10,000 ps
``hresetn``, to its first register              hclk      2,000 ps          10,000 ps
``trst_n``, to the TAP                          tck       10,000 ps         5,000 ps
``scan_en`` and ``test_mode``                   static    not timed         not timed
==============================================  ========  ================  ===========

The minimum delay is zero on every port. The top's outputs therefore change no earlier than the
aligned edge, and its inputs may change at the aligned edge. The three reset rows are maximum
delays from the pin with no hold check, because each reset enters its domain through a
synchronizer or resets the TAP directly. ``scan_en`` and ``test_mode`` are held by case analysis
(0 in func and mbist, 1 in shift). The scan ports keep a fifth of the period at speed only so that
they stay timed, since no tester samples them then.

Each budget counts from the clock's arrival at one register of the level, which the package's SDC
names with ``-reference_pin``: the register whose arrival lies nearest the mean arrival of all the
level's registers on that clock, taken at SS, TT and FF together. The clocks are propagated, so the
budgets hold only in a session that reads the level's parasitics. The package holds one SDC for
each level and mode (``wss_top.func.sdc``, ``wss_top.shift.sdc``, ``wss_top.mbist.sdc`` and the
same three of ``wss_cluster``). Each is written by OpenSTA from a session of the level's netlist,
Liberty and parasitics that applies the mode's constraints as signoff does, so it sources no other
file, names every port and pin in full and gives each exception's reason in a comment above it.
Its values are in ps and fF (``set_units -time ps -capacitance fF``), the units of the ASAP7
libraries when they are read first. The partition's SDC also needs the SRAM's slow and fast views,
which are derived in the build and are not in the package.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with a load of 5 fF, so
the level above must drive each input at least as strongly and load each output no more. In
practice this calls for a buffer or a register near every pin. The budgets are met together with
a setup uncertainty of 33 ps, a hold uncertainty of 8 ps and a 5% early and late derate on cells
and wires inside the block.

The flow, though not signoff, repairs ``pp_desc_ready``, ``pp_cpl_data``, ``pp_cpl_valid`` and
``egr_ready`` against 765 ps, 45 ps over their budget (``constraints/wss_top.flow.sdc``). The
margin covers the late derate over the whole clock path to the budget's register inside a
partition, which flat timing of both levels sees and the partition's timing views do not. Signoff
and the timing views keep the 720 ps budget.

Supply
------

The block is fed from above through a bump array over the whole die. Signals use M1 to M7, and M8
and M9 carry power only. The abstract's supply pins are the M9 straps, which run the die's full
height. Below them the top's grid reaches the partitions' M6 supply pins through M7 and the
rails of its own cells through M7 and M4 (*Top level floorplan, power grid and constraints*,
section Power grid).

================  ==========================================================  ==================================
item              value                                                       defined in
================  ==========================================================  ==================================
bump pitch        50 um in both directions                                    ``flow/lib/top_bumps.tcl``
array             12 columns by 6 rows, 72 bumps, centred on the die          ``flow/lib/top_bumps.tcl``
bump columns      x = 33.88 + 50 i um, i = 0 to 11                            ``flow/lib/top_bumps.tcl``
bump rows         y = 29.44 + 50 j um, j = 0 to 5                             ``flow/lib/top_bumps.tcl``
rails             VDD where i + j is even, VSS where it is odd, 36 each       ``flow/lib/top_bumps.tcl``
pad width         16 um, as taken by the drop analysis                        ``scripts/top_power_sources.py``
M9 straps         vertical, 4.0 um wide, 10.0 um pitch a rail, 61 a rail      ``flow/wss_top/pdn.tcl``
M9 VDD centres    x = 11.38 + 10 k um, k = 0 to 60                            ``flow/wss_top/pdn.tcl``
M9 VSS centres    x = 6.38 + 10 k um, k = 0 to 60                             ``flow/wss_top/pdn.tcl``
M9 strap length   y = 0.531 to 308.349 um                                     ``flow/wss_top/pdn.tcl``
M8 straps         horizontal, 2.0 um wide, 6.0 um pitch a rail, not pins      ``flow/wss_top/pdn.tcl``
================  ==========================================================  ==================================

The south-west bump, at (33.88, 29.44) um, is VDD, and the rails alternate like a checkerboard.
Under every bump column a VDD strap lies 2.5 um west of the bump's centre and a VSS strap 2.5 um
east of it, so that every pad covers two straps of its own rail. A VDD bump covers the VDD straps
2.5 um west and 7.5 um east of its centre, and a VSS bump the VSS straps 7.5 um west and 2.5 um
east of it.

The level above must feed every one of the 72 bumps, each with the rail that the array gives it,
onto the M9 straps under its pad. The drop analysis takes its sources at these points, one
on each of the two straps under every bump (``scripts/top_power_sources.py`` writes the 72 points
of each rail into the top's signoff configuration). A feed with fewer bumps, with another pitch or
from the die edge lies outside the analysis and needs a drop run of its own.

The static drop allowed across both levels is 19 mV at 1.25 times the peak workload's power. At
the workload's own power it is shared as 0.40% of 0.7 V for the partition and 1.75% for the top
(*Top level floorplan, power grid and constraints*, section Drop budget). The maps of the top fed at
its bumps are given in *IR drop maps at 1.25 times peak power* (section Top), and the drop that a
cell of each partition sees across both levels in its section Both levels at each partition. The
README's table gives the summed figures (row static IR drop, both levels).

Resets
------

Each reset input is active low and is synchronized inside its own domain, so it may be asserted and
released at any time, and the three may be asserted together in any order. The flip-flops of the
core and ``hclk`` domains use synchronous resets, because the kit's scan flop has none, so
``core_clk`` and ``hclk`` must run while their resets are low. Only the TAP and the ``tck`` side of
the BIST control are reset asynchronously, by ``trst_n``.

A reset follows the path below into each domain. The synchronizer flops have no reset of their
own, and the raw level shifts through them.

=================================  ========  ======  ===================================================
signal                             into      stages  then
=================================  ========  ======  ===================================================
``core_rst_n``                     core_clk  2       the top's reset register, two registers to each
                                                     partition's ``core_rst_n`` pin, and the partition's
                                                     own reset register
``hresetn``                        hclk      2       the AHB slave, which enters reset through the
                                                     synchronizer and leaves it on the pin's rising edge;
                                                     the pin itself holds ``ahb_hreadyout`` high from the
                                                     first ``hclk`` edge at which it is low
``hclk`` reset, synchronized       core_clk  3       the register file's side of the register handshake
core ready (reset and sweep over)  hclk      3       the AHB slave, which answers ERROR while it is low
core reset, synchronized           tck       2       the TAP, which withdraws the BIST request
``trst_n``                         core_clk  2       the BIST control, which stops a run in progress
=================================  ========  ======  ===================================================

A change of ``core_rst_n`` reaches the top's reset register two ``core_clk`` cycles after the
synchronizer's first stage has sampled it, and each partition's reset register three cycles later.
``cls_desc_ready`` is cleared from the synchronizer's output, one edge ahead of the top's reset
register, and each partition's ``pp_cpl_ready`` from its ``core_rst_n`` pin, one edge ahead of the
partition's reset register, so neither port takes a transfer at the edge that resets the logic
behind it.
The TAP sees the core reset only while ``tck`` runs.

The reset sequence at power-up is as follows.

1. Run ``core_clk`` and ``hclk``, and hold ``scan_en`` and ``test_mode`` at 0.
2. Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles, ``hresetn`` for at least 8
   ``hclk`` cycles and ``trst_n`` for at least 20 ns (*Nene-WSS interface specification*, section
   Resets). ``trst_n`` needs no ``tck`` edge. Where JTAG is not used, ``trst_n`` is held low.
3. Release the three in any order.
4. Wait for the sweep of the flow-order tables, which ends at most 160 ``core_clk`` cycles after
   ``core_rst_n`` rises. Until then ``cls_desc_ready``, ``pp_cpl_ready``, ``pp_desc_valid`` and
   ``egr_valid`` stay low and every AHB transfer gets an ERROR response, so a host can poll STATUS
   until a read succeeds.

The processors must be reset with ``core_rst_n`` and must discard every accepted descriptor and
pending completion while it is low. A completion for which a port has no outstanding work is
dropped and counted in status counter 6, but a stale completion that arrives while newer work is
outstanding cannot be told apart. ``hresetn`` alone returns the AHB slave to idle and keeps the
register contents, which live in the core domain.

With ``test_mode`` at 1, both reset synchronizers pass their pin straight through, so that a tester
controls ``core_rst_n`` and ``hresetn`` directly in the scan modes. The registers that carry the
core reset to the partitions stay in its path. ``test_mode`` is static and untimed, and it selects
between the pin and the synchronizer's output, so it must change only while both resets are held low
or the clocks are stopped. A full reset follows before functional use.

Test
----

Scan shift
~~~~~~~~~~

Scan shift runs on ``scan_in[35:0]`` and ``scan_out[35:0]``. The chains of the partitions pass
through the top without a flop of the top's own, and the top's own flops form chains 32 to 35,
ordered by placement and stitched after global placement.

==========================  ========  =========================================================
chains                      clock     flops
==========================  ========  =========================================================
4c to 4c + 3, c = 0 to 7    core_clk  chains 0 to 3 of partition ``u_cluster_c``
32 to 34                    core_clk  the top's own ``core_clk`` flops
35                          hclk      the top's own ``hclk`` flops (AHB slave)
==========================  ========  =========================================================

The TAP and the ``tck`` side of the BIST control are not on any chain, because they are reset
asynchronously by ``trst_n``. The first stage of every synchronizer is not on a chain either. The
SRAMs are not scanned, and shift destroys their contents. ``scan_en`` is also the test enable of
every clock gate, so all gates are open during shift. The chain lengths of the release build are
in the chain reports and in the README's table (row scan).

A tester shifts as follows.

1. Set ``test_mode`` and ``scan_en`` to 1, and hold ``trst_n`` low with ``tck`` stopped.
2. Clock ``core_clk`` and ``hclk`` together at up to 100 MHz (10 ns), since chain 35 shifts on
   ``hclk``. The project's scan bench changes ``scan_in`` and samples ``scan_out`` at the falling
   edge of the shift clock. The shift column of the port budgets gives the timing that a tester
   must meet.
3. Shift all chains together. A load or unload takes as many shifts as the longest chain has
   flops, and the patterns of the shorter chains are padded at their start.
4. Leave shift with ``scan_en`` and ``test_mode`` at 0, and reset the core and ``hclk`` domains
   before traffic. Chain 35 runs through the AHB slave's registers, so ``hresetn`` is needed as
   well as ``core_rst_n``.

The kit's scan flop (``SDFHx1`` and the other drives of ``SDFH``) has only an inverted output, so
every stage of a chain inverts. The flop stores the value at its input, which equals the RTL
register's value in functional mode, and passes its complement to the next flop. A tester must allow
for this.

* A bit appears at ``scan_out`` after as many shifts as the chain has flops, complemented when the
  chain's inversion count is odd.
* To load a flop, the bit is complemented once for every inversion ahead of that flop's scan input.
  For a chain without inverting buffers this means complementing the bits meant for the 2nd, 4th
  and every even flop counted from ``scan_in``.
* On unloading, the bit of a flop reaches ``scan_out`` complemented once for every inversion from
  its output to the port, which is the flop itself and every flop after it.

The inversion count of a chain is the sum over its segments in the chain reports of both levels,
and it counts inverting buffers as well as flops. The order of the flops is in the final netlists,
where each scan input is driven from the inverted output of the flop before it. An ATPG tool that
models the scan cell as inverting handles all of this itself.

Memory BIST
~~~~~~~~~~~

Memory BIST tests all 48 SRAMs at core speed under the conditions of functional mode, with the
March C- algorithm over every address and data bit. Done rises at most 1,295 ``core_clk`` cycles
after the Update-DR that raised the request, 1,280 of them the algorithm's operations. It is
started and read through the TAP. The BIST engines own the SRAM ports during the run, so the
classifier and the processors must be idle, and a core reset must follow before traffic.

1. Reset the TAP (``trst_n`` low, or five ``tck`` cycles with ``tms`` high) and move it to
   Run-Test/Idle. The core domain must be out of reset, because a core reset withdraws the request.
2. Shift BIST_CTRL (0x8) into the instruction register, least significant bit first. Shift a 1
   into its data register and pass Update-DR. Capture-DR loads the request bit as it was, so the
   bit shifted out shows the previous request.
3. Shift BIST_STATUS (0x9) into the instruction register and read its 50 bits, bit 0 first, until
   done is 1. The TAP must not pass Test-Logic-Reset meanwhile, because that withdraws the request
   and stops the run.
4. Read the fail flags.
5. Write 0 to BIST_CTRL. Done and the fail flags clear once the core side sees the request low.
   A new request is refused until the core side's acknowledge has fallen and reached the TAP, so
   the project's testbench waits four ``tck`` cycles before the next run. The next Capture-DR of
   BIST_CTRL shows whether a request was taken.

From release 1.1 the same result can be read over AHB, without the TAP's data register. Firmware
reads STATUS, BIST_SRAM_FAIL_LOW (0x020), BIST_SRAM_FAIL_HIGH (0x024) and STATUS again between
steps 3 and 5, and keeps the two halves only if both STATUS reads show done (bit 9). Bit n of the
pair is SRAM n mod 6 of cluster n / 6, as in BIST_STATUS. The halves read 0 once the request is
withdrawn in step 5, and after ``trst_n``, Test-Logic-Reset or ``core_rst_n``, so the result must
be read before step 5 (interface specification, section Register map). Release 1.0 has neither
register and reads 0 there.

=============  =====  =========  ======================================================================
instruction    code   DR bits    data register
=============  =====  =========  ======================================================================
IDCODE         0x1    32         0x1057E001, selected after Test-Logic-Reset
BIST_CTRL      0x8    1          the BIST request bit, written at Update-DR
BIST_STATUS    0x9    50         done, running and the 48 fail flags (below)
BYPASS         0xF    1          captures 0
other                 1          as BYPASS
=============  =====  =========  ======================================================================

The instruction register has 4 bits and Capture-IR loads 0b0001. The TAP has no boundary register,
so EXTEST and SAMPLE are not provided. These codes are defined in ``rtl/wss_tap.sv`` and in the
*Nene-WSS interface specification*, section JTAG test access port.

======================  ==================  ==================================================================
register                bits                meaning
======================  ==================  ==================================================================
BIST_STATUS (TAP)       0                   done, which reads 1 only while the request is high
BIST_STATUS (TAP)       1                   running
BIST_STATUS (TAP)       2 + 6c + k          SRAM k of cluster c failed in the last run (0 while done reads 0)
STATUS (AHB, 0x010)     8, 9, 10            BIST running, BIST done, BIST failed
BIST_FAIL (AHB, 0x01C)  7 to 0              cluster c has a failing SRAM in the last run
======================  ==================  ==================================================================

In each cluster, SRAMs 0 to 3 are the class queues 0 to 3, SRAM 4 is the issue table D and SRAM 5
the retire table R. The AHB registers show the same run, but only while the core domain is out of
reset and its sweep. ``tdo`` is driven on the falling edge of ``tck`` and is 0 outside Shift-IR and
Shift-DR, since the block has no tristate pad of its own. A level above that joins several TAPs in
a daisy chain needs nothing more, but one that joins their ``tdo`` lines in parallel needs a
multiplexer of its own.

Limitations
-----------

The following limitations stand on the release build.

* The kit gives the SRAM ``fakeregfile_128x64`` a typical timing view only. Its slow and fast
  views are derived by ``scripts/sram_corner_views.py`` from the ratios of the kit's own flip-flops
  between SS and TT and between FF and TT (*Nene-WSS design plan*, section SRAM corner views). They
  remain estimates, so every timing figure through an SRAM pin is an estimate, the top's timing
  views included.
* The SRAM's internal power is set to zero, and power counts each SRAM at the 2.0 mW of the limits.
  The drop analysis uses that power.
* The kit has no layout for ``fakeregfile_128x64``, so the 48 SRAM instances in the GDS refer to an
  empty cell. The SmartNIC must merge a layout of the macro, and neither DRC nor LVS has seen one.
* DRC is judged on signoff's sample of windows at both levels, not on the whole die. The README's
  table (row DRC and LVS) gives the windows checked.
* LVS traces the metal to the cells' pins, because the kit has no LVS deck. No device-level
  comparison has been made.
* Hold at FF is met with little margin on the release build: +0.1 ps inside the top, between its
  crossbar registers, and +3.8 ps inside the partition (run record 028), with the 8 ps hold
  uncertainty already taken. Any change to the top's cells or wires needs its hold timed again.
* Scan is verified by shifting a pattern through every chain of the final netlists. No capture
  pattern set is generated, so the fault coverage of scan test is not known.
