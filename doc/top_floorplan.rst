Top level floorplan, power grid and constraints
===============================================

The top (``wss_top``) holds eight instances of the hardened partition ``wss_cluster`` in two
rows of four, with the shared logic in a spine between the rows. Clusters 0 to 3 form the north
row in orientation R0. Clusters 4 to 7 form the south row, mirrored (MX), so that the processor
and egress pins of every partition face the nearest die edge and its spine ports face the
spine. The flow scripts are ``flow/wss_top/floorplan.tcl`` and ``flow/wss_top/pdn.tcl``, and
every size below is computed there from the partition's abstract.

.. image:: wss_top_place.png
   :alt: placed top, placement density of the spine between the two rows of partitions

Die
---

The spine is as tall as the steal and completion buses need on M6. The crossbars sit in the
middle of the spine, so four partitions on each side bring all their ``stl_`` and ``cx_`` pins
along it. The partition has 347 such pins, which gives 1,388 wires at the centre line. M6 has a
pitch of 0.064 um and the buses may take 80% of its tracks, so the spine needs 111.04 um. It is
rounded up to 111.24 um, so that the die height is a whole number of row pairs.

A band of 10 rows (2.7 um) along the north and south edges holds the buffers of the processor
and egress ports, 532 for each partition. The die height is then twice the partition height,
plus the spine and both bands, and the width is twice the height.

=====================================  ===================
quantity                               value (um)
=====================================  ===================
partition outline (from its LEF)       137.160 x 96.120
spine                                  111.240
band at the north and south edges      2.700
die                                    617.760 x 308.880
channel between partitions             11.976
margin at the west edge                 16.560
core inset from the die edge           0.540
=====================================  ===================

The partitions' pins are on M5, so each partition's left edge lies on the M5 track grid
(0.048 um), and its pins then lie on the top's tracks. The column pitch is the largest multiple
of that pitch within the partition's width plus 12 um, which leaves channels of 11.976 um. Off
the grid, the router found no access point to some partition pins. Four partitions and three
channels take 584.568 um, and the rest of the width is shared by the west and east margins,
which hold taps and some spine logic. The die follows the partition's
outline; the table gives the floorplan of run record 018, built on the outline fixed at RTL
freeze (commit 7485068). The planned partitions of
121 x 80 um and a 100 um spine gave about 518 x 259 um. The spine is taller here because the
batch and completion buses carry 25-bit tags (1,388 wires in place of about 1,230).

Pins
----

Each processor and egress port is placed on the die edge that its partition faces, directly
above or below the partition pin that it connects to, on the nearest free M5 track. The other
ports are on the west edge on M4, within the spine's height and ordered outwards from its
centre line. ``core_clk`` is on the centre line.

===================================================  ===============  =======
ports                                                edge             layer
===================================================  ===============  =======
``pp_`` and ``egr_`` of clusters 0 to 3              north            M5
``pp_`` and ``egr_`` of clusters 4 to 7              south            M5
``core_clk``                                         west, centre     M4
``cls_``, ``core_rst_n``, ``ahb_``, ``hclk``,        west, above the  M4
``hresetn``                                          centre line
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,      west, below the  M4
``scan_``, ``test_mode``                             centre line
===================================================  ===============  =======

``scripts/check_top_floorplan.py`` holds a database to these rules, to the 2:1 die, the
channels, the orientation of both rows, the spine height and the routing layers.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry power only. The partition's grid ends in horizontal
M6 straps, which are its supply pins. The steal and completion buses run along the spine on M6,
so the top has no M6 strap. Its standard cells are fed from M7 through short M4 straps that run
between the rails, so that M6 holds only the landings of the M4 to M7 vias.

=======  ==========  ===========  =================  ===========================================
layer    direction   width (um)   pitch a rail (um)  use
=======  ==========  ===========  =================  ===========================================
M1, M2   horizontal  0.018        0.54               rails of the top's rows
M3       vertical    0.09         5.4                rails to M4, in the spine, channels and bands
M4       horizontal  0.12         5.4                M3 to M7, in the middle of a row
M7       vertical    0.288        5.4                whole die, onto the partitions' M6 pins
M8       horizontal  2.0          6.0                mesh, the layer's widest strap
M9       vertical    4.0          10.0               mesh, a pair centred under each bump column
=======  ==========  ===========  =================  ===========================================

M6 to M7 and M4 to M7 vias use a cut pitch of 0.078 um and M8 to M9 vias one of 0.114 um,
since the kit's default via arrays break its cut spacing rules. Every channel, 9.8 um wide
between the row halos, holds at least one M7 strap of each rail.

The bumps form a 50 um array over the whole die, centred, 12 columns by 6 rows. The rails
alternate like a checkerboard, so each rail has 36 bumps and each bump feeds about 5,340 um2.
The M9 straps are placed so that two straps of the bump's own rail lie under its pad, taken as
16 um wide. ``scripts/top_power_sources.py`` reads the floorplan's DEF and writes a point on
each of these straps at the bump's centre into ``signoff/wss_top.toml``, as the sources of the
drop analysis.

Drop budget
-----------

Static drop is linear in current, so the 19 mV allowed at 1.25 times the peak workload's power
is 15.2 mV at the workload's power, which is 2.17% of the 0.7 V typical supply at which the drop
is measured. The partition has 0.40% of it and the top 1.75% (12.25 mV).

The M8 and M9 straps were sized by a drop run of the grid alone on this floorplan
(``make top-grid-ir``), before any cell is placed. Each partition draws 4.4 W/mm2 over its
outline, SRAMs included (58.6 mW), and the top's own logic 1.0 W/mm2, spread evenly over its
rows by load cells (82.3 mW). This is twice the density that 18,000 cells would draw at the
partition's power per cell, since the crossbars switch on most cycles. Run record 005 (Top: grid-only drop run that sized M8 and M9)
gives the figures.

Constraints
-----------

The three clocks (``core_clk`` 1,111 ps, ``hclk`` 2,000 ps, ``tck`` 20,000 ps) are asynchronous.
The register handshake between ``hclk`` and ``core_clk`` and the BIST control between ``tck``
and ``core_clk`` are bounded by one ``core_clk`` period in each direction and have no hold
check. The reset pins are bounded to their first register by one period of their own domain.
Port budgets count from the mean clock arrival at the registers: the top's own when the top is
timed with the partition's views, and every register in the flat design. The processors are to
be clocked at the partitions' port flops (see the clock tree below).

The scan ports are budgeted at 45% of the period in shift mode, as the intake. At speed the tester
samples no scan port, so there they keep a fifth of the period, since a partition's chain ends up
to 500 um from the west edge. The ports of chain 35 are timed on ``hclk``, whose flops it holds.

=============================================  ===========  ========================
ports                                          clock        input and output delay
=============================================  ===========  ========================
``pp_``, ``egr_``                              core_clk     720 ps
``cls_``                                       core_clk     500 ps
``scan_in``, ``scan_out`` 0 to 34              core_clk     223 ps (4,500 ps in shift)
``scan_in[35]``, ``scan_out[35]``              hclk         400 ps (4,500 ps in shift)
``ahb_``                                       hclk         1,000 ps
``tms``, ``tdi`` (from the falling edge)       tck          2,000 ps
``tdo`` (to the rising edge)                   tck          2,000 ps
=============================================  ===========  ========================

In shift mode every clock runs at 10 ns, with ``scan_en`` and ``test_mode`` at 1, and every
budget keeps its share of the period.

Clock tree
----------

The core clock enters on the west edge at the spine's centre line. The clock stage
(``flow/wss_top/clock.tcl``) builds a trunk of BUFx12 repeaters, at most 160 um apart, along the
centre line to the middle of the four partition columns, where it splits in a balanced binary
tree to the four column points. Each column point drives a BUFx12 beside the clock pin of the
partition above it and of the one below it, and the root of the register tree for its share of
the spine. The trunk's nets are routed at twice the spacing; at twice the width as well, their
wide wires left notches at three pins that the router could not mend (run record 015). The tree builder is then
given only the register roots, the nets behind the clock gates, ``hclk`` and ``tck``, so it
builds the register trees and leaves the trunk as it is.

Each repeater stage with its wire takes about 50 ps at SS, so the 590 um from the pin to the far
column reach the partition clock pins at 316 ps at SS, not the 150 ps that the plan assumed.
The partitions' port flops sit 195.6 ps behind their clock pin, 511.7 ps after the top's pin on
average, and the top's registers average 492.8 ps (run record 019). After the tree, the
registers clocked more than 25 ps before the mean get a BUFx4 ahead of their clock pins
(124 buffers in run record 018), which took the top's port register skew from 86.2 to 28.2 ps.
The port budgets count from the mean arrival at the registers, so the processors are to be
clocked at the partitions' port flops. In the flat timing of both levels the budget's register
lies inside a partition, behind a clock gate, and takes the late derate over its whole clock
path, which costs the ready inputs 13.2 ps of setup that the top timed with the partition's
view does not see (run record 019).
