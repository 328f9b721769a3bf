Top: grid-only drop run that sized M8 and M9
============================================

The top's grid was analysed alone on its floorplan (``make top-grid-ir``), before any cell is
placed, to size the M8 and M9 straps against the top's share of the drop, 1.75% of 0.7 V
(12.25 mV) at the workload's power. The analysis follows signoff's: the kit's sheet and via
resistances (0.401 ohm a square on M7 to M9), no Liberty, and sources on the M9 straps under
each bump, as ``scripts/top_power_sources.py`` writes them.

The current map is the plan's, uniform within each region: 4.4 W/mm2 over each partition's
outline (58.6 mW each), and 1.0 W/mm2 over the top's rows, drawn by a load cell every 40 sites
in every eighth row (17,821 cells, 82.3 mW). 550.9 mW in all.

.. code-block:: text

   grid drop: 550.9 mW in 8 partitions and 17821 load cells
   grid drop: VDD 6.54 mV, 0.93% of 0.70 V, at load_120_305046 (305.1000, 33.2100)
   grid drop: VSS 8.07 mV, 1.15% of 0.70 V, at load_8_604422 (604.4760, 2.7000)

The drop analysis feeds a block's current into the centre of each of its supply pin shapes. The
partition's abstract has one M6 shape for each strap across its width, so its whole current
enters at the middle column of the M7 straps, and the partitions show 19 to 20 mV there. For
sizing, the run uses a copy of the abstract whose supply shapes are cut into 5.4 um pieces
(``scripts/split_supply_pins.py``), so that the current enters along the straps as it does
through the partition's grid. Signoff reads the abstract as it is, so the partition's views
must carry their supply pins in such pieces, or signoff's drop at the top will show the same
19 to 20 mV.

Worst drop in mV by region, strap widths and pitches a rail in um:

.. list-table::
   :header-rows: 1

   * - M8
     - M9
     - partitions
     - spine
     - channels
     - bands and margins
     - worst
   * - 1.0 at 8.0
     - 2.0 at 10.0
     - 14.3
     - 15.4
     - 17.0
     - 16.5
     - 2.42%
   * - 1.6 at 8.0
     - 3.0 at 10.0
     - 9.5
     - 10.3
     - 12.2
     - 11.5
     - 1.75%
   * - 2.0 at 6.0
     - 4.0 at 10.0
     - 4.7
     - 6.4
     - 6.5
     - 8.1
     - 1.15%
   * - 2.0 at 6.0, abstract as it stands
     - 4.0 at 10.0
     - 20.0
     - 7.6
     - 6.3
     - 12.5
     - 2.86%

The widest straps were kept: 2.0 um on M8 (the layer's maximum width) at 6 um and 4.0 um on M9
at 10 um, which leave a third of the top's share for the real current map. Earlier runs on a
trial outline found two faults of the lower grid that these figures no longer show. Channels
whose 9.8 um of rows held an M7 strap of one rail only dropped 16 mV, so M7 went from 10.8 to
5.4 um a rail. The last row below each north partition lost its M3 straps, which the grid's
halo cut at that row's rail, and dropped 186 mV. The grid's halo is now half the rows' halo.

Not checked here: current density (the kit gives no limits), the drop inside the partition
(0.40%, its own run), and the sum of both levels at 1.25 times the measured power, which needs
the power workload on the final netlist.
