Cluster partition: detailed route and first final database
==========================================================

Detailed routing started from the global route of run 003 with eight threads and reached
zero violations in the ninth iteration, after 60 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14241.
   [INFO DRT-0199]   Number of violations = 2003.
   [INFO DRT-0199]   Number of violations = 1168.
   [INFO DRT-0199]   Number of violations = 44.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 241302 um.
   Total number of vias = 411390.

The final stage placed fillers and decaps of all three flavours, extracted the parasitics
and read them for each corner. Setup held at +12.9 ps, but hold fell to -28.1 ps on the
paths from ``scan_in[2]`` and ``scan_in[3]`` into the first flop of their chains, and the
parasitics reader warned on every scan port buffer:

.. code-block:: text

   [WARNING STA-1648] final.spef line 2268382, instance scan_in_buffer\[0\]:A not found.
   [WARNING STA-1650] final.spef line 2268386, net scan_in_buffer\[0\] not found.

The scan step had named its port buffers and chain nets ``scan_in_buffer[0]`` and so on,
which the parasitics and netlist writers take for bits of a bus. The sixteen nets on these
buffers were left without parasitics. The same names also hid a second fault: the tie net
that fed ``scan_out[0]`` kept the port's name after the port was moved to its chain, and it
still drove ``stl_bout_tag[24]``. The written netlist then read
``assign stl_bout_tag[24] = scan_out[0]``, which made that output follow the chain and gave
the tie and the chain buffer one net. Signoff found all three symptoms (run 009).

The scan step now names these objects ``scan_in_buffer_0``, ``scan_in_chain_0`` and so on,
and renames a tie net that keeps a scan output's name to ``scan_out_constant_N``. The routed
database of this run was renamed in place by a one-off script with the same rules (no cell
or wire changed), so that the layout did not have to be rebuilt from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 003)
     - detailed route
     - final, before the renaming
   * - setup WNS / TNS at SS (ps)
     - +10.3 / 0
     -
     - +12.9 / 0
   * - hold WNS (ps)
     - +9.5
     -
     - -28.1
   * - router violations
     -
     - 0
     - 0
   * - cell area (um2)
     - 5,968.9
     - 5,968.9
     - 5,968.9
