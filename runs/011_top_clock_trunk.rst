Top: clock trunk along the spine
================================

The top's clock stage now builds its own trunk before the tree builder runs. The core clock pin
on the west edge feeds a chain of BUFx12 repeaters along the spine's centre line to the middle
of the four partition columns, where a balanced binary tree splits to the column points. Each
column point drives a BUFx12 beside the clock pin of the partition above and below it, and the
root of the register tree for its share of the spine. The tree builder is then given only the
register roots, the nets behind clock gates, hclk and tck (``-clk_nets``), so the trunk stays as
built. The trunk nets are routed at twice the width and spacing.

These runs share one placement of the top with scan (30,838 cells, +13.4 ps, chains 32 to 35
stitched), read with the views of the partition's signoff database of commit 4741571.

.. code-block:: text

   slow     macro clock pins      8    336.9    340.5    346.2      9.3
   slow     all registers      5563    426.7    524.1    548.7    122.0
   slow     port registers      139    427.8    480.2    530.5    102.7

Repeaters every 100 um reached the partitions at 420 ps at SS. Each BUFx12 stage with its wire
costs about 50 ps at SS, so the plan's 150 ps from the pin to the partitions cannot be met over
the 590 um from the west edge to the far column. Repeaters every 160 um, with the wider wires,
reach them at 337 to 346 ps. The partitions' port flops sit about 217 ps inside their clock pin,
near 555 ps in all.

The register trees first took a chain of delay buffers from their column point, so that the
spine's registers met the partitions' port flops. With the registers at that point (561 ps mean),
the processor ports into the partitions missed setup by 27.6 ps at global route
(``pp_desc_ready`` and ``egr_ready``, which reach the output registers' load enables inside the
partition). The input budget counts from the registers' mean arrival, which takes the late derate,
while the partition's clock pin takes the early one: 5% of the top's latency on each side is
about 45 ps that the partition's own budget does not hold. Without the delay chain the registers
sit about 30 ps ahead of the partitions' port flops. Those ports then pass setup by 0.5 ps and
miss hold at FF by up to 7.1 ps, and the spine's own paths keep over 50 ps.

.. list-table::
   :header-rows: 1

   * - run
     - partition pins at SS
     - register mean at SS
     - setup WNS at global route
     - hold WNS
   * - repeaters every 100 um, four delay buffers (before repair)
     - 420 ps
     - 716 ps
     - -192.6 ps
     -
   * - every 160 um, two delay buffers (after repair, at the tree)
     - 403 ps
     - 650 ps
     - -56.7 ps
     - +9.7 ps
   * - every 160 um, double-width trunk, one delay buffer
     - 337 ps
     - 561 ps
     - -27.6 ps
     - +10.0 ps
   * - every 160 um, double-width trunk, no delay buffer
     - 341 ps
     - 524 ps
     - +0.5 ps on the processor ports
     - -7.1 ps

Two constraint faults showed up on the way. The hclk chain's ports (``scan_in[35]``,
``scan_out[35]``) were budgeted on the core clock, and now take the fabric clock. The partitions'
chain ends reach the top's scan outputs on the west edge over up to 500 um, which the intake's
45% of the core period does not leave room for at speed (-47.2 ps); at speed the scan ports
now keep a fifth of the period, and shift mode keeps 45%.

The first detailed route of this top stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_cluster_0/bist_done (wss_cluster).

The partitions' left edges were on the placement site grid but off the M5 track grid, so their M5
pins lay between the top's tracks. The column pitch and side margin are now multiples of the M5
pitch (channel 11.964 um in place of 11.988 um).

Open: the processor ports' window at the partition boundary (setup +0.5 ps against hold -7.1 ps)
needs margin inside the partition; the port registers of the top spread over 102.7 ps at SS.
