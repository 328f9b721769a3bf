Release 1.1: make release of 5a62318
=====================================

This is the release run of Nene-WSS 1.1: one command, from a clean clone of commit 5a62318 with
an empty build folder, that builds release 1.0's partition and top from synthesis, the ECO of
release 1.1 on that top, runs ``signoff run --release`` at every level and every own check, and
writes the hand-off package of the ECO'd top with the partition.

At this machine's speed (15 cores at 2.0 GHz; run record 030 measured 2.3 times run record 028's
time for the detailed route) the run does not fit one session. It is therefore made by the same
command, in the same clone and build folder, started again in each session: every stage that
ended is kept by its content hash and is not run again, a stage that a session's end stopped
starts again from its saved input, and every signoff run and own check runs again in each start
(they are not stages). No step is run by hand, and the clone is not changed between the starts.
``make release`` appends the memory in use every 30 seconds to ``build/release_memory.txt``, with
a line at each start, so that the peak covers every start.

How it ran
----------

Folder ``/var/cache`` ``nene-wss/rel11``: ``git clone`` of main at 5a62318, no ``build`` folder.
Each start::

    make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=032

.. list-table::
   :header-rows: 1

   * - start
     - from, to (UTC)
     - what ended in it
   * - 1
     - 2026-12-26 00:27 to 05:58, 5 h 31 min; stopped by hand before the session's end
     - the partition from synthesis to its views, its signoff run and own checks; the top from
       synthesis to its final stage and GDS. Stopped in the ECO's placement and the top's scan
       shift, neither of which had written its output

The partition
-------------

.. code-block:: text

   synth 00:28  floorplan 00:29  place 00:32  cts 00:36  grt 00:45     (end times)
   grt:    setup +1.9 ps, hold +7.6 ps (flow timer), as in run record 028
   route:  00:45 to 02:44, 1 h 56 min at 12 threads, 17.8 GB at peak,
           violations 15441, 2656, 1974, 86, 12, 10, 10, 0
   final_eco:  18 cells to SLVT, 13 to RVT, then 14 to SLVT; setup +8.8 ps, hold +6.2 ps
   hold_eco:   0 flop data pins under 6 ps of hold: no ECO route
   40,950 cells, 6.3% SLVT;  views and GDS 02:52

The partition's netlist (``final.v``), abstract and Liberty views are byte for byte those of run
record 028 (the netlist's SHA-256 is the one in release 1.0's manifest); its GDS differs in its
header only, as GDS files written at different times do. Its detailed route took 1 h 56 min
against 58 minutes in run record 028, with the same violation counts in every pass.

Signoff of the partition, with ``--release``, 02:53 to 03:07::

    SIGNOFF PASS wss_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed

The clone lies outside the project's workspace, so signoff found no lock to compare (N/A), as in
run record 028. Scan shift through the partition's four chains (0 of 256 bits wrong on each), the
four-state run and the SLVT share (6.3%) passed on its final database and netlist.

The top
-------

.. code-block:: text

   synth 02:54  floorplan 03:02  place 03:38  cts 03:42  grt 03:47     (end times)
   place:  setup +67.3 ps, hold -16.3 ps;  cts: setup +3.6 ps, hold +7.4 ps
   grt:    setup -1.1 ps, hold +5.3 ps
   route:  03:47 to 05:50, 2 h 3 min at 12 threads, 23.8 GB at peak,
           violations 13002, 2338, 1855, 54, 1, 0
   final_eco: 102 cells to SLVT, setup -32.0 ps, hold +0.1 ps (flow timer, flow constraints)
   36,717 cells, 9.8% SLVT;  GDS 05:55

Every figure is run record 028's, and the top's netlist (``final.v``) is byte for byte the one in
release 1.0's manifest. The top's detailed route took 2 h 3 min against 47 minutes in run record
028.

Memory: the record of this start peaks at 24,217 MiB in use on the machine, at 05:06, in the
top's detailed route.

The next start
--------------

The next start is the same command in the same clone. Its stages up to the top's GDS are kept;
it begins with the top's views and the ECO's placement, and runs every signoff run and own check
again, the partition's included.

Not resumed
-----------

The run was not started again. The machine was replaced before the next session and the build
folder with it, and the defects mended in release 1.1 change the RTL of both levels, so release
1.1 is laid out again from the mended RTL with its registers in it (run record 033) instead of as
the ECO that this run built.
