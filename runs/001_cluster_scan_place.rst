Cluster partition: scan insertion and placement
===============================================

The placed partition was rebuilt from the floorplan with scan. After the floorplan every
DFFHQN flop became the SDFH flop of the same drive and flavour, and after global placement
the flops on ``core_clk`` were stitched into four chains ordered by placement, with their
ports on the south edge.

.. code-block:: text

   scan: 7929 flops replaced by scan flops, 0 left plain
   scan: chain 0 on core_clk, 1982 flops, u_steal_request.sample[31]$_DFFE_PP_ to u_dispatch.bin_work[1]$_DFFE_PP_
   scan: chain 3 on core_clk, 1983 flops, u_retire.u_cx_in.entry[1][2]$_DFFE_PP_ to u_retire.u_cx_in.entry[1][38]$_DFFE_PP_
   scan: 4 chains, 7929 flops, 112 clock gates on scan_en

The functional constraints held ``scan_en`` and ``test_mode`` at 0 by case analysis, so the
paths from each flop into the next flop's scan input were never timed and would have had no
hold repair. The flow now reads its own constraints (``constraints/wss_cluster.flow.sdc``),
which source the functional ones with both test inputs free and a false path from them.
Signoff's modes still hold both by case analysis.

.. list-table::
   :header-rows: 1

   * - placed partition
     - without scan
     - with scan
   * - cells
     - 31,826
     - 32,038
   * - cell area (um2)
     - 4,611.6
     - 5,212.2
   * - utilization
     - 49.2%
     - 53.9%
   * - setup WNS at SS (ps)
     - +44.5
     - +15.6

The scan flops cost 600 um2 (13% of the cell area) and 29 ps of setup slack on the worst
path, ``pp_desc_ready[1]`` into the output buffer of processor port 1. Utilization after
scan is 53.9% against the 54% that sized the outline. The scan shift simulation was not run
on this database.
