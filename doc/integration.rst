Integration notes
=================

These notes are for the chip team that places Nene-WSS in the SmartNIC. The
ports, registers and protocols are given in the *Nene-WSS interface
specification*, and the floorplan in *Top level floorplan, power grid and
constraints*.

Clock alignment of the processors
---------------------------------

The processor and egress port budgets (720 ps in and out, 65% of the core
period) count from the mean clock arrival at the port registers of the
partitions, not from the ``core_clk`` pin. The processors must be clocked at
that mean arrival, at every corner. In the routed design the partitions' port
registers are clocked 511.7 ps after the top's ``core_clk`` pin at SS: the top's
trunk takes 316.1 ps to the partition clock pins and the partition's own tree
195.6 ps more. All 13,448 port registers of the eight partitions lie within
20.7 ps of that mean, and the top's own registers average 492.8 ps (run
record 019).

A processor clocked at the pin itself would lose those 512 ps on every
descriptor and completion path, and its inputs could miss hold. The ready
inputs (``pp_desc_ready`` and ``egr_ready``) do not meet their budget yet: the
flat timing of both levels misses setup on them by 13.2 ps at SS; hold is met
at every corner (run record 019).

The classifier intake (500 ps) and the AHB-Lite port (1.0 ns on ``hclk``)
count in the same way from the mean arrival at the top's own west-edge
registers.

Resets
------

* The processors must be reset with ``core_rst_n`` and must discard every
  accepted descriptor and pending completion while it is low. A completion
  for which a port has no outstanding work is dropped and counted (status
  counter 6), but a stale completion that arrives while newer work is
  outstanding cannot be told apart.
* ``core_rst_n`` must be low for at least 16 ``core_clk`` cycles, ``hresetn``
  for 8 ``hclk`` cycles and ``trst_n`` for 20 ns. ``trst_n`` acts without
  ``tck`` edges.
* After ``core_rst_n`` rises, no port accepts a transfer until the flow-order
  sweep ends, at most 160 cycles later.
* A core reset is required after scan shift and after memory BIST, because
  both destroy the SRAM contents.

Test
----

The scan chains run on ``scan_in[35:0]`` and ``scan_out[35:0]``: chains 0 to
31 through the partitions (four each, cluster c on chains 4c to 4c + 3), 32 to
34 through the top's ``core_clk`` registers and 35 through its ``hclk``
registers. The scan flop of the kit has only an inverted output, so a pattern
is inverted at every stage of a chain. ``scan_en`` is also the test enable of
every clock gate. Memory BIST of all 48 SRAMs is started and read through the
TAP (instructions BIST_CTRL and BIST_STATUS).

Power
-----

The block is fed from a VDD/VSS bump array at a 50 um pitch, the bumps
alternating between the rails, onto an M8 and M9 mesh that carries power only.
Signals of the top use M1 to M7. The IR-drop limit of 19 mV at 1.25 times the
peak workload's power is shared as 0.40% of 0.7 V for the partition and 1.75%
for the top, at 1.0 times power.

Views
-----

``make views`` writes the partition's abstract LEF (supply pins on M6) and its
Liberty for the slow, typical and fast corners, each written in a session of
its own from constraints without a driving cell. The kit's SRAM has a typical
timing view only, so timing through SRAM pins is an estimate. ``make top-gds``
writes the top's GDS, DEF, netlist and parasitics; an abstract and Liberty of
the top are not written yet.
