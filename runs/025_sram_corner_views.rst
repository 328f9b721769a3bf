Partition: SRAM corner views, the SRAM clock moved up the tree, and closure by ECO
===================================================================================

The kit's SRAM view is typical only, and both levels had timed it at SS and FF from that view
with a 10% derate. Slow and fast views are now derived from it by the kit's own rising-edge
flip-flops' SS/TT and FF/TT ratios (Nene-WSS design plan, section SRAM corner views): clock to
read data 345 ps at SS and 148 ps at FF against 218 ps typical, setup 83 ps at SS, hold
unchanged. The 10% derate stays on the SRAM instances.

Timed with the slow view on the signed-off partition of run 024, the SRAM read paths missed
setup by 96.8 ps. The SRAM was clocked 105 ps after the flops that read it: its two clock pins
hung on a BUFx4 beside the nearest leaf, which drove 50 fF with a 162 ps slew. Paths into the
SRAM kept 203 ps or more. The SRAM's clock buffer is now a BUFx12 fed one level above the
nearest leaf, so that the SRAM is clocked 18 ps ahead of the registers' mean (372 ps against
390 ps at SS after the tree).

Worst paths through the SRAM pins (``make sram-paths``, signoff's layout and parasitics of each
build, func mode):

.. list-table::
   :header-rows: 1

   * - path, check
     - run 024, typical view
     - run 024, derived views
     - this run, derived views
   * - SRAM read data to a flop, setup at SS
     - +44.4 ps
     - -96.8 ps
     - +40.8 ps
   * - flop to SRAM input, setup at SS
     - +236.1 ps
     - +203.0 ps
     - +91.7 ps
   * - SRAM read data to SRAM input, setup at SS
     - +293.0 ps
     - +118.7 ps
     - +67.4 ps
   * - SRAM read data to a flop, hold at FF
     - +215.1 ps
     - +151.2 ps
     - +111.1 ps
   * - flop to SRAM input, hold at FF
     - +17.5 ps
     - +17.5 ps
     - +12.1 ps

The partition was rebuilt from synthesis in a clean clone of commit a15c6b7 (``make -j 2
signoff THREADS=7 SIGNOFF_ARGS=--record``, from 02:58 UTC). The SRAM paths met with room, but
the processor ready inputs of port 0 did not: signoff read setup -15.7 ps on five
``u_desc.out_data`` flops and hold -2.3 ps on ``out_data[53]`` at FF. The final ECO had
undone all its SLVT swaps at once because hold went negative somewhere, and its hold pass had
then moved the input buffer ``input364`` and ``place4862`` to RVT, which the setup paths
share with the hold path.

.. code-block:: text

   final eco: setup swaps undone, hold WNS would be negative
   final eco: 3 cells swapped to RVT, hold WNS 2.67 ps      (flow timer)
   func SS setup  -15.7 ps  pp_desc_ready[0] -> u_dispatch.g_port[0].u_desc.out_data[61]/D   (signoff)
   func FF hold    -2.3 ps  pp_desc_ready[0] -> u_dispatch.g_port[0].u_desc.out_data[53]/D   (signoff)

The final ECO now keeps each swap only where the paths through the cell keep their other side,
and a new stage (``hold_eco.tcl``, part of ``make final``) gives a remaining hold miss a buffer
at the flop's data pin and routes it on the final database. On this build the swaps gave
+9.4 ps setup and left -4.4 ps hold on ``out_data[53]`` (its own branch had +17.3 ps setup), so
one buffer was inserted.

The buffer's route took the whole block through detailed routing again (05:41 to 07:15 at 7
threads, the first attempt stopped by DRT-1231 on ``u_dispatch.g_local[0].value[60]/SE``, a
scan enable net that the stage then routed again), because ``insert_buffer`` crashed with an
incremental global route open and a full global route gives every net new guides. The timer
crashed after the new extraction, so the stage now reports in a session of its own. Signoff
then read hold +6.0 ps and setup -8.3 ps on ``out_data[53]``: the BUFx2 costs 27 ps at SS. The
flavour swaps, run again on that database, moved the two cells of that flop's setup-only
branch (``_39953_``, ``hold7859``) and 22 others to SLVT and four to RVT. The flow now runs the
swaps again after the hold ECO as part of ``make final``.

The stages after routing were run by hand in a copy of the build (``/var/cache`` folder
``eco``, with the scripts of commits 24d7920 and 44a069c) while they were being written:
``final_eco.tcl``, ``hold_eco.tcl``, ``final_eco.tcl`` again, the views, the GDS and the
partition's ``signoff run --record``. Synthesis to detailed routing is that of the clean clone
of a15c6b7, whose flow up to routing equals the current one.

Result: ``signoff run signoff/wss_cluster.toml --record`` on that database, 07:28 to 07:42.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  goals        1 of 1 items passed          (die_area_um2 13,183.8 of at most 13,184)
   PASS  mutants      2 of 2 items passed          (29 of 30, 19 of 20)
   SIGNOFF PASS wss_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - this run
   * - setup, func SS
     - +6.5 ps
     - +2.1 ps
   * - hold, func FF (TT, SS)
     - +3.2 ps
     - +2.3 ps (+12.9, +21.4)
   * - setup, shift SS
     - +3.0 ns
     - +3.0 ns
   * - port register skew, SS
     - 13.2 ps
     - 21.2 ps (limit 55.6)
   * - clock slew at registers, TT
     - 47.4 ps
     - 49.8 ps (limit 60)
   * - worst slew, SS
     - 291.7 ps
     - 253.3 ps
   * - power, peak window
     - 20.9 mW
     - 21.1 mW
   * - static drop VDD, VSS
     - 0.211%, 0.187%
     - 0.182%, 0.170%
   * - cell area, placed cells
     - 6,014.1 um2, 41,122
     - 5,995.4 um2, 40,870
   * - SLVT share
     - 5.8%
     - 6.5%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Own checks on the final database: scan shift through the four chains (``SCAN SHIFT PASS``),
the four-state run (``XCHECK PASS``), SLVT share 6.5%. The first build's own checks, inside
``make signoff``, had stopped at the four-state run, whose Icarus build refused the SRAM
model's ``getc`` (fixed in 8877b75, the Verilator runs unchanged).

Not run on this pass: the top, flat timing (now with hold at TT), the port skew across the
partitions, the summed drop, and ``make signoff`` untouched from a clean clone. The record
check was not judged, since the run recorded (``--record``). The top signoff started on run
024's top layout with this partition (``--only timing``) was stopped to give its cores to the
partition's second signoff run, and gave no result.

The top was not rebuilt in this pass. Its global route stopped on GRT-0232 at the end of the
incremental route after repair (85 hold buffers), which the stage had allowed only at its
start; the option is now given at both ends. The second attempt was stopped after 27 minutes
in setup repair (1,240 endpoints, worst -44.0 ps against the flow's margins), since it read the
partition's views from before the ECO, whose port 0 ready input missed setup.
