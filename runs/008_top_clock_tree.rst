Top: first clock tree, partition branch too late
================================================

The top's clock stage (``make top-cts``) takes the eight partition clock pins off the clock
before the tree builder runs, builds the register tree of the spine from the west pin, and then
hangs each partition pin on a BUFx12 beside it, fed from the root with repeaters on the long
wires. The run failed in repair.

.. code-block:: text

   slow     all registers      5563    438.3    452.4    525.4     87.1
   slow     macro clock pins      8   1097.1   1198.2   1280.8    183.7
   [INFO RSZ-0048] Inserted 14 buffers in 4 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 9077 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's registers come out at 452 ps at SS, near the 400 ps at which the processors are
aligned with the partitions' port flops. The partition clock pins, which need about 150 ps,
arrive at 1,198 ps: the repeaters that ``repair_clock_nets`` added on the 600 um run along the
spine left its delay far above a tree's. The partitions' outputs then missed setup by 752 ps at
the processor ports and their inputs missed hold by 870 ps, which hold repair cannot mend.

The partition branch needs a tree of its own with a latency target, built like the register
tree from the west pin (a trunk along the spine's centre line with a tap under each partition's
clock pin), and the register tree about 50 ps less insertion. A second call of the tree builder
on the partition branch alone (``-clk_nets``, with or without ``-distance_between_buffers
100``) stopped in its characterization:

.. code-block:: text

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

so that trunk has to be placed by the script itself, its buffers at fixed points along the
spine. Not run yet: that trunk, and timing after it.

.. list-table::
   :header-rows: 1

   * - top
     - placed, ideal clocks
     - after the tree, before repair
   * - register arrival at SS (ps)
     - 0
     - 452 mean
   * - partition clock pins at SS (ps)
     - 0
     - 1,198 mean
   * - setup WNS at SS (ps)
     - +56.9
     - -752
