Four-state unknown and clock leaf slew: causes, mends and two runs of make signoff
==================================================================================

Run record 038's ``make signoff`` failed 4 of its 14 steps: the four-state run at both levels
(``egr_valid`` unknown after reset), the partition's clock slew at TT (97.0 ps against 60 ps on
10 register clock pins of ``u_dispatch.g_local[1]``), and the top's ``levels`` check, which
failed only because the partition's signoff did. This record finds the two causes and mends
them (commit 91f21c7), then runs ``make -j2 signoff SIGNOFF_ARGS=--record THREADS=12
ROUTE_THREADS=12`` in a clean clone of that commit with an empty build folder (run A:
``/var/cache/nene-wss/r47``, build folder ``r47_build``, from 16:09 UTC on 2026-12-28). Run A
stopped in the partition's slew ECO on clock slew that the mended flow now sees; the clock tree
was mended again (commit 312e67a) and the same command run in a clean clone of that commit (run
B: ``/var/cache/nene-wss/r48``, from 18:10 UTC). Both ran on the same machine as run record 038
(15 cores, 47 GB).

The four-state run: the fill arrival tag without a reset
--------------------------------------------------------

The retire unit's fill arrival register ``arrival_tag`` had no reset. Since the retire slot
takes an arrival straight from that register, ``take_ready`` depends on ``arrival_ready``,
which decodes the window index from the tag, so the tag's bits reach the next state of
``retire_valid``. In the RTL ``arrival_valid`` masks them, and every real value of the bits
gives the same next state; synthesis builds the decode from gates in which a tag bit meets its
own complement, and a four-state simulation gives such a gate as unknown. ``retire_valid`` then
turned unknown at the second edge after ``core_rst_n`` rose, and ``egr_valid`` one edge later.

Mend: ``arrival_tag`` is reset with ``arrival_valid`` (``rtl/wss_retire.sv``). The test is the
four-state run on the partition's synthesized netlist, now a CI step of its own (``ci-xcheck``,
with its fault case of the reset held unknown):

.. code-block:: text

   synthesized netlist of 0699c01 (run record 038's build)
     XCHECK FAIL: 397 unknown samples   (egr_valid unknown from cycle 3 after reset)
   synthesized netlist of 91f21c7
     XCHECK PASS   (34,562 cells against 34,583)
     xcheck-fault: XCHECK FAIL: 3200 unknown samples with core_rst_n unknown, as expected

The clock slew at TT: leaf buffers away from their registers, cuts without resistance
-------------------------------------------------------------------------------------

The net of the 10 failing pins, ``clknet_3_4__leaf_u_dispatch.g_local[1].gated_clk`` in run
record 038's final database, read in sign-off's TT session with its extracted parasitics: a
BUFx12 leaf buffer at (56, 46) drives 10 SDFHx1 clock pins at x = 35 to 42 um, y = 37 to
43 um, and a dummy INVx5 beside it; 15.7 fF of wire, 3.8 kohm over 71 resistor segments. The
buffer's output slew is 14.0 ps; its registers' clock pins read 92.5 to 97.0 ps. Across the
tree built by the tree builder, the gated trees of the dispatch unit (``g_local`` and
``g_batch``) had leaf buffers up to 26 um from the centre of the registers they drive, since the
leaf buffers stand on the tree's branch points; the ungated register tree's leaves stood within
about 2 um of theirs.

The flow did not see it, for two reasons. The technology LEF gives the cuts no resistance, so
the flow's extraction took every via stack as a short, while sign-off's extraction sets each cut
(V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). And the flow's slew checks
judged Liberty's 320 ps limit only, not sign-off's 60 ps at register clock pins.

Mends (commit 91f21c7):

* ``flow/wss_cluster/clock.tcl``: each clock leaf buffer more than 5 um from the centre of its
  register clock pins is moved there, with its dummy loads, before legalisation. In this run,
  140 leaf buffers moved, the largest offset 21.0 um.
* ``flow/lib/kit.tcl`` ``kit_cut_resistances``: called before every extraction of the flow, it
  sets the cuts as sign-off's extraction does.
* ``flow/wss_cluster/slew_eco.tcl``: the check step at TT also fails on any register clock pin
  over 60 ps.

The check, with the flow's extraction of the cuts, on run record 038's final database (the bad
input) read the same pins and figure as sign-off and failed:

.. code-block:: text

   slew eco check: clock pin slew at typical at most 97.0 ps (limit 60.0 ps), 10 of 8321 pins over
   slew eco check: 0 pins over a slew or capacitance limit at typical ...; 10 clock pins over the clock slew limit

CI
--

On a clean clone of 91f21c7 with an empty HOME, niced beside this run: 9 of 9 steps
(``ci-xcheck`` 29 s); mutants 27 of 30 and 19 of 20 in the partition, 28 of 30 and 19 of 20 at
the top.

Run A: make signoff at 91f21c7
------------------------------

.. code-block:: text

   partition cts     43,456 cells, 6,392.9 um2, 63.7%, setup +0.2 ps, hold -20.2 ps
                     port registers less all registers: slow +9.4 ps, fast +6.8 ps; root delay
                     buffer taken out: -5.7 ps, -2.2 ps; 140 leaf buffers moved
   partition grt     rounds of 83, 47 and 26 flops; no overflow, 47,308 cells, 6,687.0 um2,
                     66.0%, setup -0.4 ps (TNS -0.6 ps), hold -2.2 ps
   partition route   16:50 to 17:41 UTC, 0 violations
   partition final   setup +13.5 ps at SS (corner ECO check), hold +6.1 ps; hold ECO: 0 flops
   slew ECO          29 pin misses on 10 nets at SS (Liberty's 320 ps): signal nets up to 705.1 ps
                     (place5442/A, a 2-pin net of 66 um from a BUFx3) and clock pins of
                     u_dispatch.g_batch[1].g_entry[6] up to 511.3 ps; stopped: "net net5435 has
                     2 loads; a split in groups of 16 cannot mend it"
   slew ECO check    (run by hand on the same database) TT: 22 register clock pins over 60 ps,
                     up to 505.5 ps; 18 signal pins over 320 ps. SS: 29 pins over 320 ps

The clock misses lie on gated trees of the dispatch unit's batch entries. The tree builder
builds each gated tree as an H-tree of 8 leaf buffers and hangs each register on a leaf, not
always the nearest: ``clknet_3_6__leaf_u_dispatch.g_batch[1].g_entry[6].gated_clk`` took six
registers from (15.7, 41.0) to (61.8, 49.7) um, its routed wire 47.0 fF and 10.6 kohm over 168
resistor segments (flow's extraction with the cuts), while other leaf buffers of the same tree
stood nearer to several of them. The registers of a batch entry stand beside their readers
across the block, so their trees span most of it; moving the leaf buffer to the centre (the
first mend) shortens the wire to the farthest register only where a leaf's registers lie
together. Run record 038's layout had leaves of the same kind, and there only ``g_local[1]``'s leaf
read over 60 ps; in this layout their routes came out longer.

Mend (commit 312e67a, ``flow/wss_cluster/clock.tcl``): after the tree builder, each register
on a gated tree's leaves is hung on the leaf buffer of the same tree nearest to its clock pin,
so that every register keeps the tree's depth; the leaf buffers are then centred as before.
On the same placement: 585 registers moved; the farthest register from its leaf buffer 47.0 um
before and 30.9 um after; after centring, 25.9 um at most on a gated leaf (46.2 um in run A's
tree); at most 26 registers a leaf; cts setup +0.1 ps, hold -20.3 ps.

The tree builder's own ``-sink_clustering_max_diameter`` was tried first at 20 um (at cts only,
not committed): it changed the ungated register tree and left every gated tree as it was
(farthest register 46.2 um).

The signal misses: ``place5443`` (BUFx3) drives an SRAM write data pin beside it and
``place5442`` 66 um away, both where the placement's repair put them (the two buffers stand at
the same places in the placed, global-routed and final databases); why the flow's repair at
placement and global route left that net was not found. The slew ECO split only nets of more
than 16 loads and stopped on any other, on a clock net too.

Mend (commit b8816ae, ``flow/wss_cluster/slew_eco.tcl``): in a net of 16 loads or fewer, the
loads farther from the driver than half the farthest get one buffer halfway between the driver
and their centre; a clock net is not split, and its misses stay for the check step; with no net
split the step ends without a new global route. On a copy of run A's final database, mend step
only:

.. code-block:: text

   slew eco: 29 pin misses on 10 nets
   slew eco: net net5435, 1 pins over a limit: 1 of 2 loads on slew_eco_split_019234, halfway from the driver
   slew eco: clock net clknet_3_6__leaf_u_dispatch.g_batch\[1\].g_entry\[6\].gated_clk, 3 pins over a limit: not split
   slew eco: net net6236, 13 pins over a limit: 38 loads in 3 groups
   ...
   slew eco: 11 buffers on 10 nets placed and routed globally, 20 nets without wires, saved for the detailed route

Its detailed route and check were not run on that database.

Run B: make signoff at 312e67a, with b8816ae's slew ECO
-------------------------------------------------------

The clone was made at 312e67a; at 18:17 UTC, during the partition's global route, it was moved
to commit b8816ae, which changes only documents and ``flow/wss_cluster/slew_eco.tcl``, which
no stage before the slew ECO reads.

.. code-block:: text

   partition cts     43,415 cells, 6,389.9 um2, 63.7%, setup +0.1 ps, hold -20.3 ps; 585
                     registers hung on their nearest leaf buffer, 147 leaf buffers centred
   partition grt     rounds of 170, 112 and 23 flops; no overflow, 48,029 cells, 6,751.9 um2,
                     66.5%, setup -0.3 ps (TNS -0.3 ps), hold +9.4 ps, SLVT 9.7%
   partition route   18:48 to 19:46 UTC, 0 violations
   partition final   corner ECO check setup +10.2 ps at SS, hold +6.5 ps at FF; hold ECO: 0
                     flops; final report setup +9.9 ps, hold +6.3 ps, SLVT 9.8%
   slew ECO check    (run by hand on the final database, before the slew ECO) TT: 6 register
                     clock pins over 60 ps, up to 133.9 ps (u_dispatch.g_batch[0].g_entry[4] and
                     g_batch[1].g_entry[5]); 100 signal pins over 320 ps, up to 707.0 ps
   slew ECO          125 pin misses on 13 nets at the three corners; 19 buffers on 13 nets, 32
                     nets without wires, detailed route started at 19:56 UTC

The clock misses fell from 22 pins up to 505.5 ps (run A) to 6 pins up to 133.9 ps; they are
still over the limit, and the slew ECO leaves clock nets alone, so the check after its route
would fail. The run was stopped at 19:57 UTC during the slew ECO's detailed route, before the
session's end; the partition's sign-off and every later step did not run. The signal misses
grew (100 pins at TT against 18 in run A): among them the D pins of ``value[77]`` in all 16
batch entries at 481 ps, on one net of 56 loads (``net4956``), and ``place5439`` and
``place5457`` at about 700 ps, both on 2-pin nets from the placement's repair of the kind seen
in run A. Whether the slew ECO's buffers mend them was not seen.

Left open
---------

* Clock slew at TT in the partition: 6 register clock pins up to 133.9 ps on the batch
  entries' gated trees (``signoff/pending``, row ``wss_cluster:clocks:slew/*``). Their
  registers stand across the block beside their readers, so a leaf keeps registers up to 26 um
  from its buffer even on the nearest leaf. The routed leaf wires lie on the signal layers, not
  on M4 and above as the flow's ``set_routing_layers -clock`` asks: read from the final
  databases' wires, the leaf of ``u_dispatch.g_batch[0].g_entry[4]`` with the 133.9 ps pins
  (run B) has 86.3 um of M3, 35.5 um of M2 and 6.0 um of M4, with 51 V2 cuts, for registers
  within 24 x 15 um of its buffer; run record 038's failing leaf of ``g_local[1]`` has 58.9 um
  of M3, 11.4 um of M2 and 16.7 um of M4; the ungated tree's leaves lie on M2 and M3 too, and
  only the nets between clock buffers on M4 and M5. The global router keeps the clock layers for
  those nets between buffers alone. M2 and M3 carry about twice M4's resistance a micron in the
  platform's figures (46 and 36 against 20 ohm). Not tried: a rule that keeps leaf wires on M4
  and above or makes them wider, and splitting a wide leaf with a copy of its buffer on the same
  parent net, which keeps every register at the tree's depth.
* Signal slew after extraction with the cuts: nets from the placement's repair reach 700 ps,
  and a net to the 16 batch entries 481 ps, which the flow's repair at placement and global
  route did not see; the slew ECO's new buffers are not yet judged.
* The gated trees' changes raised the global route's hold buffer rounds (170, 112 and 23 flops
  in run B, 83, 47 and 26 in run A, 42 in run record 038) and the partition's cells at global
  route (48,029 against 45,133).
* ``make signoff`` from a clean checkout that signs off both levels was not reached; the
  figures in ``runs/signoff.csv`` are still those of run records 035 and 026.
