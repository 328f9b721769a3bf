Partition: second pass on the frozen RTL, with the ready inputs' budget, row-end keep-out and repair margins
============================================================================================================

The partition was rebuilt from synthesis on commit 70aae41 (``make gds views``, 8 threads, the
detailed route with 14) and signed off whole with ``make signoff-cluster own-checks
SIGNOFF_ARGS=--record``. Its views are the ones that the top of run 018 was built and signed
off with. The changes against run 013, each from a figure of runs 013 to 016:

* RTL (commit 7485068, the RTL freeze): the assertions wait until a reset has been seen.
* Constraints: the processor and completion inputs are budgeted 775 ps late (740 before) and
  -35 ps early (0 before), for the derate of the top's tree ahead of the pin that the flat
  timing sees (run 016).
* Floorplan: no cells on the row ends that lie more than half a strap pitch (1.08 um) past the
  last M5 strap of either supply (``flow/lib/strap_keepout.tcl``): 1,095 zones, 152.1 um2,
  the widest five (0.57 to 0.97 um) at the SRAMs' sides across the SRAM row and one of 0.78 um
  along the core's east edge. The final stage removes them before the fillers.
* Placement: one tie cell for each load (``repair_tie_fanout``); electrical repair at
  placement and global route keeps 10% of slew and capacitance in hand.

The first try of this pass, with the early side at -50 ps, stopped the clock tree stage's hold
repair at -27.3 ps (``RSZ-0064``, 842 cells resized, no buffer placed): the ready input reaches
the descriptor buffer's 64 data flops through one enable tree, whose paths at FF needed 27 ps
more while the same paths at SS kept 26 ps of setup, about what that delay costs there. At
-35 ps, the top's signoff miss (21.4 ps) with 14 ps in hand, the stage ended at -7.6 ps and
global route at +9.5 ps. A second try stopped in placement on the placer's row check
(``DPL-0004``, 1,095 end caps under keep-out blockages), after which the zones were cut around
fixed cells.

.. code-block:: text

   outline_um       137.160 x 96.120
   core_um          135.000 x 93.960
   cell_area_um2    5147.9 (flops as scan flops)
   final eco: 26 cells swapped to SLVT, setup WNS 14.968915056228893 ps
   [INFO DRT-0199]   Number of violations = 0.
   PASS  slack        54 of 54 items passed, 435 s
   FAIL  ir           2 of 3 items passed, 643 s
           fail pending/*: nothing fails under the pending row wss_cluster:ir: remove the row
   PASS  gatesim      24 of 24 items passed, 683 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  clocks       15 of 15 items passed, 756 s
           fail slew/func/FF: 8 pins over; worst _32743_/A 0.3228 ns (at most 0.32), _32744_/A1 0.3226 ns (at most 0.32)
   SIGNOFF FAIL wss_cluster (not signed off): 25 passed; failed: ir; open: electrical

``ir`` failed only on its pending row, which the run showed to be closed, and the row was
removed. The one miss left is slew at FF: 8 loads of ``net5118``, a BUFx10 (``place5126``) with
79 loads and 81 fF behind the register ``u_dispatch.batch_read[4]``. The buffer's own output
slew is 16 ps at FF; the 323 ps lies at the far loads of the routed wire, and SS (310.5 ps) and
TT (309.7 ps) pass on the same pins. It is not mended in this pass: any change moves the views
that the top was built with.

The scan shift simulation flushed all four chains (1,982 to 1,983 flops, 256 bits each, none
wrong), the four-state run found no unknown control output, and SLVT is 5.7% of 41,090 cells
(``check-vt``). Bench, coverage (100% of lines and branches, the steal timer's two points excluded) and
mutants (29 of 30 and 19 of 20, the same two survivors as run 013) pass on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013 (commit f84ee87)
     - this run (commit 70aae41)
   * - outline
     - 137.70 x 96.66 um
     - 137.16 x 96.12 um
   * - setup slack at SS
     - +8.5 ps
     - +5.6 ps (``pp_desc_ready[2]`` into the descriptor buffer)
   * - hold slack at FF
     - +4.6 ps
     - +3.4 ps
   * - port register skew at SS
     - 16.0 ps
     - 13.7 ps (limit 55.6)
   * - clock slew at TT, worst
     - 36.6 ps
     - 41.7 ps (limit 60)
   * - IR drop, VDD / VSS
     - 0.457% / 0.300%
     - 0.211% / 0.187% (limit 0.40%)
   * - slew misses
     - 8 pins at SS, 25 at FF
     - 8 pins at FF (322.8 ps), none at SS and TT
   * - power
     - 20.9 mW
     - 20.9 mW
   * - cells, buffers and ties aside / all
     - 29,619 / 40,120
     - 29,742 / 41,090
   * - SLVT share
     - 7.0%
     - 5.7%
