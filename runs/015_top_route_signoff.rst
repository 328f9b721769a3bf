Top: detailed route, GDS and the first whole signoff run
========================================================

The top was built from synthesis on commit 91eb299 with the partition views of run 013, 8
threads for the stages and 14 for the router, then rebuilt from its clock tree on commit
be40a70 after the first detailed route stalled. Its signoff ran whole on commit fb051e7.

First route: trunk at double width
----------------------------------

The first detailed route came down to 24 violations by its eighth pass and stayed there for
the next two, at two to four minutes a pass, with 54 of its 64 passes still to go. Every marker
was on a net of the clock trunk, which had a non-default rule of twice the width and spacing:

.. code-block:: text

   violation type: Rect Only
	srcs: net:core_clk_trunk_1_out
	bbox = (306.1440, 155.3440) - (306.1680, 155.3920) on Layer M5
   violation type: Rect Only
	srcs: net:core_clk
	bbox = (0.1320, 154.9800) - (0.1560, 155.0160) on Layer M4
   violation type: Rect Only
	srcs: net:u_cluster_1_clock_out
	bbox = (235.1640, 210.0840) - (235.1880, 210.1200) on Layer M4

The double-width wires left notches where they met the pins of the clock port, one repeater
and one partition clock buffer. The run was stopped, the rule was cut to double spacing at
the default width, and the router was limited to 24 passes, since no pass after the eighth had
mended anything. The narrower trunk is slower, which moved the hold window (below).

Second route and final stage
----------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12892.
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:27:43, elapsed time = 00:46:23, memory = 19160.52 (MB), peak = 24038.43 (MB)
   final eco: 0 cells swapped to SLVT, setup WNS 9.70590278696338 ps

The final ECO swapped nothing to SLVT, because no path was under its 15 ps margin, and its
RVT hold swaps left the hold misses on the ready inputs. These are the paths from a processor
ready port through one buffer to a partition pin, whose hold time in the partition's fast view
is 89 ps: the top's reference register is clocked 20 to 30 ps ahead of the partitions' port
flops at FF, and a delay there costs the same paths' setup at SS.

Signoff
-------

.. code-block:: text

   PASS  sdc          31 of 31 items passed, 1113 s
   OPEN  slack        48 of 54 items passed, 364 s
           fail hold/func/FF: -0.021441 ns (at least 0), pp_desc_ready[0] to u_cluster_0/pp_desc_ready[0]; 54 of 15196 endpoints miss
   OPEN  clocks       29 of 33 items passed, 1105 s
           fail port_skew/func/SS/core_clk: 0.086177 ns (at most 0.05555), u_intake.west_skid_valid$_SDFF_PN0_/CLK at 0.432, mean 0.5182; 3 of 136 port registers over
   OPEN  electrical   10 of 19 items passed, 363 s
           fail slew/func/SS: 373 pins over; worst u_tap.fail_hold[45]$_DFF_PN0_/SETN 1.87 ns (at most 0.32)
   OPEN  gatesim      0 of 24 items passed, 390 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: wss_input_buffer.sv:58: Assertion failed in wss_tb.dut.u_u_cluster_0.u_dispatch.g_port[0].u_cpl
   OPEN  structure    5 of 6 items passed, 58 s
   OPEN  crossings    2 of 4 items passed, 319 s
   FAIL  drc          3 of 4 items passed, 3113 s
           note: the deck ran on 385 of the die's 1922 windows; --seed draws others
           note: 406209 markers lie in 19 rules that stock blocks break too, and are not judged
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wss_top: run once with --record, and commit it
   SIGNOFF FAIL wss_top (not signed off): 9 passed; failed: size, equiv, rtl, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, record; open: gatesim, structure, crossings, slack, clocks, electrical, levels

Thirteen checks (size, placement, equiv, grid, macros, parasitics, corners, power, rtl, lvs,
ir, routing, drc) failed only on their pending rows from the placed top, which this run showed
to be closed, and the rows were removed. The DRC deck ran on a sample of 385 windows of the
die, as signoff draws them, in 52 minutes; its markers all lie in rules that stock blocks break
too. The top's figures were not recorded, since that takes a whole run with ``--record``. ``structure`` and ``crossings`` then passed in
``signoff run --only crossings,structure`` once the configuration listed the top's crossings
with their schemes and the 23 AHB inputs that no register reads.

The open items:

* Hold on the processor ready inputs, and in the flat timing setup as well (run 016).
* The gate-level runs simulate the partition as its RTL, and its assertions fire at the first
  clock edge, where the top's reset synchronizer, which has no reset, starts at the
  simulator's random or all-ones value and the partition's reset input reads 1. The
  assertions must wait until a reset has been seen.
* Slew: one TIEHI cell drives the asynchronous set pins of 75 TAP flops across the TAP's area,
  since the flow has no tie fanout repair, and INVx2 crossbar outputs drive wires across the
  spine to the partition pins at up to 530 ps, which the repair at global route did not see.
* The intake's three west-edge skid registers are clocked 86 ps before the mean of the top's
  port registers.

The scan shift simulation flushed all 36 chains through both final netlists (256 bits each,
none wrong), the four-state run found no unknown control output, SLVT is 8.8% of the top's
cells, and the bench's steal run took 10 cycles in both uncontended cases.

.. list-table::
   :header-rows: 1

   * - figure
     - first route (commit 91eb299)
     - second route (commit be40a70)
   * - clock at the partition pins, SS (cts estimate)
     - 340.7 ps
     - 406.5 ps
   * - setup / hold at global route
     - -1.4 / -4.6 ps
     - -7.3 / -19.7 ps
   * - detailed route
     - 24 violations from the eighth pass on, stopped
     - 0 violations in 46 minutes
   * - setup / hold after extraction (flow)
     -
     - +7.1 / -14.0 ps
   * - clock at the partition pins, SS (extracted)
     -
     - 341.2 ps
   * - hold at FF (signoff)
     -
     - -21.4 ps, 54 endpoints
   * - setup at SS (signoff, partition views)
     -
     - +17.3 ps
   * - static drop, worst rail
     -
     - 0.345% (2.41 mV on VDD)
   * - clock slew at TT, worst
     -
     - 59.3 ps (limit 60)
   * - power, TT, workload window
     -
     - 170.4 mW
   * - cells, cell area
     - 36,188 at the tree, 5,003.1 um2
     - 37,684, 5,122.6 um2
