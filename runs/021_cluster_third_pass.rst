Partition: third pass, electrical repair at 20% margin and the electrical step of the final ECO
==============================================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean clone of commit ee86674 rebuilt
the partition from synthesis to its views (8 threads; the detailed route took 60 minutes of
the 75, next to run 020 on six other cores). The changes against run 017, each from its miss:

* Electrical repair at placement and global route keeps 20% of slew and capacitance in hand
  (10% before), as the top does: eight far loads of one BUFx10 enable net had reached
  322.8 ps at FF in run 017.
* The final ECO (``flow/lib/electrical_eco.tcl``, called by ``final_eco.tcl``) gives the driver
  of each net with a slew or capacitance miss at any of the three corners the SLVT cell of its
  footprint, and undoes all of them if hold would go negative. Tried on run 017's routed
  database, it took the worst pin from 322.8 to 320.4 ps (1 driver), not enough alone. In
  this pass the flow's own extraction found no miss, so it swapped nothing.

The first ``signoff run`` of this pass (inside ``make signoff``) passed every check and failed
only on the pending row ``wss_cluster:electrical``, which it showed closed. The row was removed
(commit 5dcfb75) and the partition was signed off again on the same build with ``make
signoff-cluster THREADS=6 SIGNOFF_ARGS=--record``:

.. code-block:: text

   final eco: 41 cells swapped to SLVT, setup WNS 15.45608092138103 ps
   final eco: 0 drivers swapped to SLVT for 0 slew or capacitance misses (0 pin names not found), 0 misses left (0 not found)
   FAIL  electrical   19 of 20 items passed, 144 s
           fail pending/*: nothing fails under the pending row wss_cluster:electrical: remove the row
   (again, after the row's removal)
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  slack        54 of 54 items passed, 557 s
   PASS  clocks       15 of 15 items passed, 1000 s
   SIGNOFF PASS wss_cluster: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The worst slew is now 296.2 ps at FF (``_41638_/A``; 291.7 at SS, 285.7 at TT). Setup gained
1 ps, hold lost 0.2 ps, and 32 cells were added (41,122). The scan shift simulation flushed
all four chains, the four-state run passed, and SLVT is 5.8% (``check-vt``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (commit 70aae41)
     - this run (commit ee86674)
   * - verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS
   * - setup slack at SS (func, mbist)
     - +5.6 ps
     - +6.5 ps (``pp_cpl_data[53]`` to a completion entry)
   * - hold slack at FF
     - +3.4 ps
     - +3.2 ps (``pp_desc_ready[1]`` to the descriptor buffer)
   * - worst slew
     - 322.8 ps at FF, 8 pins over
     - 296.2 ps at FF, none over
   * - clock slew at TT, port register skew at SS
     - 41.7 ps, 13.7 ps
     - 47.4 ps, 13.2 ps
   * - drop VDD / VSS
     - 0.211% / 0.187%
     - 0.211% / 0.187%
   * - power (peak workload window, TT)
     - 20.9 mW
     - 20.9 mW
   * - cells (logic, buffers and ties aside / all)
     - 29,742 / 41,090
     - 29,742 / 41,122
   * - cell area
     - 6,009.9 um2
     - 6,014.1 um2
   * - coverage, mutants
     - 100% / 100%; 29 of 30, 19 of 20
     - 100% / 100%; 29 of 30, 19 of 20
