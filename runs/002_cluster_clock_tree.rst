Cluster partition: clock tree
=============================

The tree is built from the ``core_clk`` pin in the middle of the south edge with BUFx4 to
BUFx12 in LVT, clock wires estimated on M5. The twelve SRAM clock pins (``wclk``, ``rclk``)
are taken off the clock net before the tree and then put on the nearest leaf net of the
ungated register tree, between 2 and 16 um from its buffer. The constraints are read again
once the tree exists, so the port budgets count from the mean arrival at the registers.

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 112 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 3153 sinks.
   [INFO RSZ-0046] Found 5121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5882 hold buffers.

The 112 macro sinks are the clock gates. Hold repair keeps 10 ps of margin everywhere and
25 ps more at the SRAM inputs, whose view asks 50 ps of hold from a typical-only model, by a
hold uncertainty of 33 ps on the SRAM clock pins. Most hold buffers went to the SRAM data and
mask inputs and to the scan paths between flops on different leaves.

Clock arrival, source latency of 150 ps included (``cts_arrival.txt``):

.. code-block:: text

   corner   group             count      min     mean      max   spread
   fast     macro clock pins     12    302.9    310.4    316.2     13.3
   fast     port registers     1685    283.3    287.1    294.9     11.6
   slow     all registers      7929    374.5    389.1    424.4     50.0
   slow     macro clock pins     12    416.2    425.5    433.0     16.8
   slow     port registers     1685    379.0    383.8    393.6     14.6

The port registers are clocked 234 ps after the partition's pin at the slow corner (137 ps at
the fast corner), against the 250 ps that the top's budget allows inside the partition.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree and repair
   * - cells
     - 32,038
     - 39,673
   * - cell area (um2)
     - 5,212.2
     - 5,950.6
   * - utilization
     - 53.9%
     - 59.6%
   * - setup WNS / TNS at SS (ps)
     - +15.6 / 0
     - -2.9 / -5.9
   * - hold WNS (ps)
     - not repaired
     - +4.5

The remaining setup miss is ``pp_desc_ready[1]`` into the 64 load enables of the port's
output buffer, a port path with 371 ps between pin and flop.
