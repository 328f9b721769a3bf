make signoff from a clean clone of commit 024f744, stopped in the top's detailed route
=======================================================================================

``git clone`` of commit 024f744 (the second pass with its records) into an empty folder under
``/var/cache``, then ``make signoff THREADS=6`` on six cores, started at 15:11 UTC. The run
was to show that ``make signoff`` reaches both verdicts from a clean checkout, and that the
flow repeats the figures of runs 017 and 018 at another thread count.

It rebuilt the partition from synthesis to its views in 48 minutes and signed it off; the
top from synthesis to global route followed. Each stage's summary equals the record of
runs 017 and 018 to the last digit, and ``signoff``'s record check compared the partition's
19 figures with ``runs/signoff.csv`` (written by run 017 at ten threads) and passed:

.. code-block:: text

   == wss_cluster final_eco
   final eco: 26 cells swapped to SLVT, setup WNS 14.968915056228893 ps
   cells            41090
   cell_area_um2    6009.9
   OPEN  electrical   16 of 19 items passed, 227 s
           fail slew/func/FF: 8 pins over; worst _32743_/A 0.3228 ns (at most 0.32)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN wss_cluster (not signed off): 26 passed; open: electrical
   == wss_top grt
   cells            36152
   wns_ps           10.1
   hold_wns_ps      10.0

The run did not finish. The third pass (runs 021 to 023) was started beside it at 15:32 on
eight other cores, and at 17:52 both were in the top's detailed route, which holds about
21 GB (``memory = 21310.84 (MB)`` in this run's route log): the machine's 47 GB did not hold
both and the partition signoff that ran beside them, and the kernel killed the third pass's
router. This run was then stopped by hand, in its route, so that the third pass could be
started again alone. Detailed routing of the top is run one at a time from here on.

What it shows: the partition, its signoff and the top up to global route repeat exactly
from a clean clone at six threads against ten. It does not show the top's route, signoff
or the checks across levels from a clean clone; the third pass does (run 023).
