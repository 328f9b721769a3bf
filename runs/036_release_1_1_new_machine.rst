Release 1.1 on a new machine: both levels of the RTL of commit e408362
======================================================================

Run record 035 laid the partition out from the RTL of commit e408362 (release 1.0 with its two
BIST registers and the mends of the processor port opening and the refused steals) and signed
it off, and stopped the top in placement. Its clone did not survive the session: this machine is new (15 cores, 47 GB), and
its build folder started empty. This run lays both levels out again from the same RTL, signs
both off and runs the checks across both levels. The retire slot's mend (a loaded victim whose
stolen work came back out of order lost issue cycles) is in the RTL of commit 840aa8a, after e408362; its layout was tried in run record 037 and stopped,
so this layout does not carry it.

The run is ``make -j2 signoff SIGNOFF_ARGS=--record THREADS=12 ROUTE_THREADS=12`` in a clone of
main at commit 5eec5ec in ``/var/cache`` (``nene-wss/run35r``; its RTL, constraints, flow and
sign-off configuration are those of commit e408362, and its bench that of commit a5941a3), with an
empty build folder, started at 22:30 UTC on 2026-12-27. From 23:21 to 23:54 it ran at the lowest
priority beside run record 037's first attempt, which was then stopped.

Partition
---------

The flow is deterministic at a fixed thread count, and every stage gave run record 035's figures:

.. code-block:: text

   synth      22:30 to 22:31   5,391.6 um2 of cells with scan flops at the floorplan
   place      to 22:34         34,037 cells  5,480.3 um2  56.5%  setup +9.7 ps   hold -20.6 ps
   cts        to 22:36         42,013 cells  6,243.5 um2  62.5%  setup +0.2 ps   hold -4.0 ps
   grt        to 22:38         42,312 cells  6,268.3 um2  62.7%  setup -0.3 ps   hold +8.1 ps, overflow 0
   route      22:38 to 23:37   59 min at 12 threads, 0 violations
   final eco  267 cells to SLVT (26 kept for hold), 12 to RVT: setup +9.0 ps, hold +6.3 ps
   hold eco   net5033 (place5041/Y, 35 loads, 51.0 ps of wire) split over three buffers
   hold eco route  23:40 to 00:45, 1 h 05 min, 0 violations
   final      42,315 cells, 6,268.7 um2, 7.4% SLVT, 62.7%: setup +15.3 ps, hold +6.3 ps
   corner eco 0 cells listed: setup +14.1 ps at SS, hold +6.3 ps at FF
   slew eco   0 pin misses; no slew or capacitance miss at slow, typical and fast
   views      LEF and Liberty at SS, TT and FF, each corner in a session of its own, 00:53

From synthesis to the views: 2 h 23 min, 2 h 4 min of it in the two detailed routes.

Its signoff (``signoff-cluster`` inside the same make, from 00:53):

.. code-block:: text

   SIGNOFF PASS wss_cluster: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +14.1 ps at SS, hold +6.3 ps at FF, 21.62 mW, 243,128 um of wire, bench intake and
dispatch 1,000 per 1,000, mutants 27 of 30 and 19 of 20, coverage 100%: every figure as in run
record 035, and ``runs/signoff.csv`` written by ``--record`` is unchanged. In the clone the lock
check is not applicable, since the locked limits lie beside the main checkout only; it passed at
both levels in the main checkout (signoff's lock, design, bench, mutant and coverage checks on the
tree of commit 840aa8a, from 22:57 UTC). The partition's own checks after
it: ``SCAN SHIFT PASS`` (4 chains of 2,061 and 2,062 flops, 0 of 256 bits wrong on each),
``XCHECK PASS``, SLVT 7.4% (``check_vt_share: PASS``).

Top
---

On those views, inside the same make:

.. code-block:: text

   synth      00:53 to 00:54
   floorplan  to 01:01   617.76 x 308.88 um, channels 11.976 um
   place      to 01:20   33,045 cells  4,986.6 um2  58.2%  setup +67.5 ps  hold -1.1 ps
   cts        to 01:23   36,386 cells  5,385.4 um2  58.4%  setup +5.9 ps   hold +10.0 ps
   grt        to 01:28   36,571 cells  5,437.4 um2  58.4%  setup -4.4 ps   hold +10.0 ps, 72 hold buffers
   route      01:28 to 02:30, 1 h 2 min at 12 threads (16 min of it beside CI), 23.6 GB at peak,
              violations 12941, 2499, 1879, 19, 1, 0
   final      36,571 cells, 5,437.4 um2, 9.6% SLVT: setup +8.9 ps, hold +2.1 ps (flow constraints)
   final eco  0 cells swapped to SLVT
   corner eco 0 cells listed: setup +49.3 ps at SS, hold +2.7 ps at FF; GDS at 02:35

The flow's timer reads the top against ``constraints/wss_top.flow.sdc``, which holds the
processors' ready inputs and ``egr_ready`` 45 ps over their budget; the corner ECO's check reads
signoff's constraints at one corner at a time.

Top signoff
-----------

The first top signoff, inside the make from 02:35, failed its gate-level runs: every one of the 24
runs stopped at 2 ns on the issue stage's assertion that each in-flight flag equals D's sequence
differing from R's (``wss_issue.sv``, in ``u_cluster_0``, 2, 3 and 6). At the top, signoff runs
the bench on the top's netlist with the partitions in RTL and every flop started at random; the
flags have no reset and are cleared by the sweep, while their shadows reset with ``rst_n``, so
the assertion fired between the reset and the end of the sweep. The partition's own gate-level
runs use its netlist, which has no assertions, and the RTL bench starts flops at zero, so neither
had met it. Commit b24ccac starts the check when the sweep ends. The make was stopped at 02:50
(the partition's signoff and own checks had passed; the top's own checks and the checks across
both levels had not started).

The clone was moved to commit f700325, a commit of the clone only: 5eec5ec with b24ccac applied (``rtl/wss_issue.sv``
alone), and the top's signoff was run again by hand with the make's command, ``signoff run
signoff/wss_top.toml --record -D build=build -j 12 --out build/signoff/wss_top``, from 02:51.
The layout was not rebuilt: its netlists come from the RTL before the change. The change is not
free of synthesis: the partition synthesized from f700325 gives 33,204 cells against the layout's
33,352 (``make build/wss_cluster/synth.v`` at 12 threads in a scratch clone; the same command at
5eec5ec gives the layout's netlist byte for byte), since the assertion's enable changes the
structure that ABC maps. Signoff's ``equiv`` check compares the changed RTL with the layout's
netlists.

It ended at 03:43:

.. code-block:: text

   SIGNOFF FAIL wss_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  levels  wss_cluster: build/signoff/wss_cluster/report.json says PASS, but changed since: rtl/wss_issue.sv

with setup +49.3 ps at SS, hold +2.7 ps at FF, 176.62 mW with the eight partitions, 906,250 um of
wire, gate-level runs 24 of 24 and mutants passing. The one failed check is signoff's own guard
that a hardened block's signoff is still that of its sources: the partition's signoff (00:53 to
01:12) was made before the assertion change. The partition was signed off again on the changed
RTL beside the top's run (``signoff run signoff/wss_cluster.toml -D build=build -j 3``, 02:52 to
03:37, into a folder of its own):

.. code-block:: text

   SIGNOFF PASS wss_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with every figure as before and its record check against ``runs/signoff.csv`` passed. With that
signoff in the partition's folder, ``signoff run signoff/wss_top.toml --only levels`` passes (1 of
1). A full top signoff with it, about 50 minutes, was not run before the session's end, so **the
top is not signed off**; the top's ``--record`` figures are left out of ``runs/signoff.csv``.

Checks across both levels
-------------------------

``make -j3 flat-timing port-skew-levels ir-sum levels-faults THREADS=2`` in the same clone,
03:22 to 03:44, on the two signoff folders (the top's of 02:51, the partition's of 00:53; the
netlists and parasitics are the same in the partition's later signoff):

.. code-block:: text

   flat timing   func SS setup +11.6 ps (pp_desc_ready[29] into u_cluster_7), FF hold +6.9 ps;
                 shift FF hold +8.0 ps, SS setup +3.1 ns; mbist as func; no failing endpoint: PASS
   port skew     each partition's port registers within 9.4 ps of the mean of all (538.5 ps at SS),
                 against 55.6 ps
   static drop   at 1.25 times power: VDD 4.74 mV, VSS 5.09 mV, against 19 mV: PASS
   fault cases   the port skew and drop scripts refused their doctored inputs

The top's SLVT share, run by hand with the check's script on its final DEF at 03:46
(``python3 scripts/check_vt_share.py build/wss_top/final.def``): 36,571 cells, 3,503 SLVT (9.6%),
PASS. Not run in this session: the top's other own checks (scan shift through the 36 chains,
four-state run, steal loop latency, the top's views), which ``make`` would reach only through the
partition's stages again now that ``rtl/wss_issue.sv`` has changed; the hand-off package (``make
handoff handoff-fault``, which refuses a build whose signoff failed); and the release run.

The routed top, ``doc/wss_top_036_route.png``, was drawn by ``flow/wss_top/image.tcl`` from the
top's final database (the command of ``make top-image``, run by hand at 03:46):

.. image:: ../doc/wss_top_036_route.png
