Both levels: fourth pass, make signoff from a clean clone, with the flow margin on every processor input
=======================================================================================================

``make -j 2 signoff THREADS=7 SIGNOFF_ARGS=--record`` ran in a clean clone of commit 58f06b5
on a newly provisioned machine (15 cores, 47 GB), whose build folder started empty. It rebuilt
the partition and the top from synthesis to GDS, signed off both levels, and ran every own
check, 21:09 to 01:24 (UTC, 2026-12-23/24). The one change against runs 021 to 023 is in the
top's flow constraints (commit 58f06b5): the 45 ps repair margin that had closed flat timing on
the ready inputs (run 019) now covers every processor and egress input that ends in a
partition, ``pp_cpl_valid``, ``pp_cpl_data`` and ``egr_ready`` too, since flat timing had
missed by 4.0 ps on 21 completion valid inputs (run 023). Signoff's modes keep the functional
720 ps budget.

Times: partition synthesis to views 87 minutes (detailed route 70 minutes at 8 threads, peak
16.3 GB), its signoff 15 minutes beside the top's synthesis and placement; top synthesis to
GDS 89 minutes (detailed route 62 minutes at 8 threads, peak 22.3 GB); top signoff 68 minutes,
about 58 of them in DRC; the checks across both levels ended 10 minutes after the top's
signoff (01:24). The flat timing sessions of the func and shift modes were started by hand in the same folder (``make flat-timing
THREADS=4``) once the top's signoff had written its netlist and parasitics; ``make signoff``'s
own step found them up to date and ran the rest, and the hand-started run was stopped when both
reached the mbist sessions.

.. code-block:: text

   SIGNOFF PASS wss_cluster: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   wss_top grt:   wns_ps -19.2  tns_ps -1798.4  hold_wns_ps 9.9   (flow constraints: 45 ps over the budget on 1,608 inputs)
   wss_top final: wns_ps  -3.2  tns_ps   -11.6  hold_wns_ps 5.2
   final eco: 17 drivers swapped to SLVT for 17 slew or capacitance misses (0 pin names not found), 0 misses left (0 not found)
   PASS  drc          3 of 3 items passed, 4070 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row wss_top:levels: remove the row
   SIGNOFF FAIL wss_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   mode   cnr side          WNS            TNS        worst path
   func   SS  setup         6.8            0.0  pass  pp_cpl_data[1397] -> u_cluster_7/u_dispatch.g_port[1].u_cpl.entry[0][5]$_DFFE_PP_/D
   func   FF  hold          2.9            0.0  pass  ahb_hwdata[2] -> u_ahb_slave.reg_wdata[2]$_DFF_P_/D
   shift  FF  hold          5.2            0.0  pass  u_batch_xbar.bin_home[13]$_SDFF_PN0_/QN -> u_batch_xbar.bin_home[12]$_SDFF_PN0_/SI
   port skew across the partitions: 14.1 ps (...); 0 of 13448 over
   VDD        1.476      2.138      3.614      4.517     19.000  pass
   VSS        1.312      2.406      3.718      4.647     19.000  pass
   36 passed, 0 failed / SCAN SHIFT PASS   (top: 36 chains, 5622 flops, 69 clock gates on scan_en)
   check_vt_share: PASS, SLVT share 9.8% is at most 32%
   make signoff: 1 steps failed   (13 of 14 passed; signoff_wss_top on the pending row above)
   (second whole top run, row removed, same build)
   PASS  drc          3 of 3 items passed, 4694 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS wss_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Partition. Every figure equals run 021's (setup +6.5 ps, hold +3.2 ps, 20.9038 mW, 0.211% and
0.187% drop, 6,014.1 um2, 41,122 cells), and its layout pictures came out byte for byte the
same: the partition rebuilds exactly on another machine of the same kind, at 7 threads where
run 021 used 8. SIGNOFF PASS; its record check was not judged, since the run recorded
(``--record``).

Top. The top's ``signoff run`` passed every check, and its ``levels`` check found the
partition's run PASS on the same GDS and RTL; it failed only because the pending row
``wss_top:levels``, written while the partition's verdict was not known, was still there. The
row was removed (commit e0b04b9), and the top was signed off whole again on the same build in
a second clone of that commit whose ``build`` points at this one (``signoff run
signoff/wss_top.toml --record -D build=build -j 6 --out build/signoff/wss_top_final``, 00:28
to 01:46, beside the checks across both levels): SIGNOFF PASS, with the same figures as the
first run (``runs/signoff.csv`` came out the same from both).

In the flow, the completion and egress inputs were the worst endpoints at
global route (19.2 ps short of the tightened budget), and 3.2 ps short after routing, that is
41.8 ps inside the real budget; signoff read 46.5 ps. The final ECO's electrical step gave 17
INVx1 crossbar drivers the SLVT cell of their footprint (37 in run 022), none left.

Across both levels, flat timing passes in every mode: setup +6.8 ps at SS (from -4.0), on the
same completion inputs, whose top part the flow now repairs against the flat derate; hold +2.9
ps at FF in func and mbist, on an AHB input at the top, which is also the top's own worst hold,
and +5.2 ps in shift. The top's own hold fell from +5.4 to +2.9 ps at FF (AHB write data into
the AHB slave's registers, a path of the top's own logic); the budget change does not touch it,
and the repair simply left less on it in this placement.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 022, 023 (commit ee86674)
     - this run (commit 58f06b5)
   * - top setup slack at SS, with partition views
     - +43.5 ps
     - +46.5 ps (TT +120.0, FF +152.0)
   * - top hold slack
     - +5.4 ps at FF
     - +2.9 ps at FF (SS +13.7, TT +11.0)
   * - top worst slew (limit 320 ps)
     - 319.8 ps at SS
     - 319 ps at SS (0 pins over at every corner)
   * - top clock slew at the registers, clock skew, port skew
     - within the limits (``clocks`` 33 of 33)
     - 31.5 ps, 53.7 ps, 38.7 ps (``clocks`` 33 of 33)
   * - top static drop, VDD / VSS
     - 2.02 / 2.10 mV
     - 2.14 mV (0.305%) / 2.41 mV (0.344%)
   * - top power (peak window, SRAMs at 2.0 mW)
     - 170.8 mW (run 018)
     - 171.0 mW
   * - top cells, cell area
     - 36,275, 5,434.2 um2
     - 36,650, 5,457.7 um2
   * - top SLVT share (``check-vt``)
     - 9.2%
     - 9.8% (3,603 of 36,650 cells)
   * - flat setup WNS at SS (func, mbist)
     - -4.0 ps, 21 endpoints
     - +6.8 ps, none failing
   * - flat hold WNS at FF (func / shift)
     - +5.4 / +8.8 ps
     - +2.9 / +5.2 ps
   * - port register skew across the partitions at SS
     - 16.5 ps
     - 14.1 ps
   * - summed drop at 1.25 times power, VDD / VSS
     - 4.4 / 4.3 mV
     - 4.5 / 4.6 mV
   * - ``make signoff`` steps passed
     - 11 of 13
     - 13 of 14 (``signoff_wss_top`` failed on the pending row above; the new step
       ``views_wss_top``, the top's abstract and Liberty views, passed)
