Top: synthesis and placement
============================

The top was synthesized at SS with the partition as a black box from its slow view, placed on
its floorplan (619.92 x 309.96 um, ``make top-place``) and timed at SS with placement
parasitics and ideal clocks. The partition's views were those of its placed database at this
commit's RTL.

Port buffering and repair added most of the cells. 4,457 ports got a buffer in the north and
south bands or at the west edge, and 1,586 long wires along the spine got repeaters.

.. code-block:: text

   [INFO RSZ-0027] Inserted 1741 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 2716 BUFx2_ASAP7_75t_L output buffers.
   [INFO RSZ-0037] Found 1586 long wires.
   [INFO RSZ-0038] Inserted 4064 buffers in 1937 nets.
   [INFO GPL-0041] Total routing overflow: 913.1131
   [INFO GPL-0042] Number of overflowed tiles: 9007 (1.53%)

The worst paths are the processor and egress inputs into the partitions, whose 720 ps budgets
leave 57 ps after the port buffer, the wire across the band and the partition's own setup at its
pin. The top's own logic has 214 ps or more (intake first, then the completion and batch
crossbars).

.. code-block:: text

   worst setup slack (ps) by unit of the endpoint
   wss_top                            56.9        0
   wss_intake                        213.9        0
   port                              229.7        0
   wss_cpl_xbar                      266.4        0
   wss_batch_xbar                    276.3        0

.. list-table::
   :header-rows: 1

   * - top
     - synthesized
     - placed
   * - cells
     - 24,351
     - 30,821
   * - cell area (um2)
     - 3,505.0
     - 4,053.3
   * - SLVT share
     - 17.7%
     - 7.3%
   * - setup WNS at SS (ps)
     - +82.4
     - +56.9
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS (ps)
     - -14.5
     - +7.6

Not checked here: timing with a built clock tree (the port budgets then count from the mean
arrival at the top's registers), global routing (the placer's estimate puts 1.5% of its tiles
over capacity, around the crossbars), and scan, which the top does not insert yet.
