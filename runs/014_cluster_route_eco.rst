Partition: route ECO for the slew and drop misses, stopped in detailed route
============================================================================

``flow/wss_cluster/route_eco.tcl`` was run twice on a copy of the final database of run 013
(4 threads, 6 for the router, then 3 and 4). It reads the extracted parasitics at both corners,
removes the fill, moves clock buffers that lie on a row's rail beyond the row's last M5 strap so
that they are centred on that strap, runs ``repair_design`` with a 10% slew and capacitance
margin, legalizes, and routes again the nets of the cells that changed. In its first form it
moved every such buffer and rerouted only the changed cells' nets; the committed form is the
second one.

.. code-block:: text

   route eco: 40 clock buffers moved onto their row's last strap
   route eco: moved sram_clock_buffer_1 81.783 to 80.112 um
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   route eco: 105 cells new, resized or moved, 211 nets routed again
       Completing 70% with 877 violations.
   [ERROR DRT-1231] Pin u_retire.g_window\[21\].key\[8\]$_DFF_P_/SE does not have access point
       Completing 90% with 1275 violations.
   Error: route_eco.tcl, 117 DRT-1231

The rule moved 40 clock buffers, not only the two at the worst drop point, and legalization
pushed their neighbours aside, so 105 cells changed and 211 nets lost their wires. The router's
first pass over them left 1,275 violations and stopped after 14 minutes on a scan flop's SE pin
that had no access point next to a moved buffer, a net that was not among those routed again.

A second attempt moved only the clock buffers among the cells that signoff's drop map puts
more than 0.35% below VDD, and routed again the nets of every cell within 2 um of a changed
one, so that no neighbour keeps a wire to a pin whose access has moved.

.. code-block:: text

   route eco: 6 cells more than 0.35% below VDD
   route eco: 2 clock buffers moved onto their row's last strap
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   route eco: 12 cells new, resized or moved, 395 cells near them, 506 nets routed again
   [ERROR DRT-1231] Pin u_retire.g_window\[21\].key\[8\]$_DFF_P_/SE does not have access point

It stopped on the same pin. That flop's SE pin is on the ``scan_en`` net that
``repair_design`` splits in both attempts, so the pin loses its wire in both and the router
then finds no access point for it beside the new buffer. The slew repair therefore needs the
buffer placed away from that flop, or the flop's pin access checked before routing, and has
not been retried.

The ECO is not part of ``make``, and the partition's signoff figures remain those of run 013.

The script was removed from the flow library in the pass that derived the SRAM's corner views,
since no stage of ``make`` ran it. Its steps, in the committed second form, were these (the
whole script is in the repository's history at commit a15c6b7):

.. code-block:: tcl

   open_block final
   foreach role {slow fast} {
     read_spef -corner $role [stage_path final.spef]
   }
   remove_fillers
   global_route -start_incremental
   # clock buffers among the cells more than ECO_DROP_PCT below VDD in signoff's drop map,
   # beyond the last M5 strap of their row, moved onto that strap
   $inst setLocation $target [$box yMin]
   repair_design -slew_margin 10 -cap_margin 10
   detailed_placement
   # wires of every new, resized or moved cell's nets, and of cells within 2 um of one
   odb::dbWire_destroy [$net getWire]
   global_route -end_incremental
   detailed_route -droute_end_iter $route_iterations
   filler_placement $fillers
   save_block final

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - first attempt
     - second attempt
   * - cells changed, nets rerouted
     -
     - 105, 211
     - 12 (and 395 near them), 506
   * - detailed route
     - 0 violations
     - stopped, 1,275 violations at 90% of the first pass
     - stopped on the same pin
