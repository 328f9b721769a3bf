Runs
====

One row per run that decided something. Slack is at the slow corner for setup and over both
corners for hold, from the flow's own timer (estimated or global-route parasitics before
the final stage, extracted after it); a signoff row gives signoff's own slack. Overflow is
the global router's total, DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold WNS ps
     - overflow
     - DRC count
     - cell area um2
     - commit
   * - 001_cluster_scan_place
     - wss_cluster
     - place
     - +15.6
     - 0
     -
     -
     -
     - 5,212.2
     - c491765
   * - 002_cluster_clock_tree
     - wss_cluster
     - cts
     - -2.9
     - -5.9
     - +4.5
     -
     -
     - 5,950.6
     - 36bf187
   * - 003_cluster_global_route
     - wss_cluster
     - grt
     - +10.3
     - 0
     - +9.5
     - 0
     -
     - 5,968.9
     - bc8fe9e
   * - 005_top_grid_ir
     - wss_top
     - floorplan, grid alone
     -
     -
     -
     -
     -
     -
     - cbd30ec
   * - 007_top_place
     - wss_top
     - place
     - +56.9
     - 0
     - +7.6
     -
     -
     - 4,053.3
     - 7012318
   * - 008_top_clock_tree
     - wss_top
     - cts, failed in repair
     - -752
     -
     - -870
     -
     -
     -
     - 4fc4697
   * - 004_cluster_detail_route
     - wss_cluster
     - final
     - +12.9
     - 0
     - -28.1
     - 0
     - 0
     - 5,968.9
     - 013ccf0
   * - 006_cluster_route_repair
     - wss_cluster
     - route repair, stopped
     - +12.9
     - 0
     - -6.7
     -
     - 475,590 at 40%
     - 5,968.9
     - 5e7fe08
   * - 009_cluster_signoff_first
     - wss_cluster
     - signoff
     - +6.8
     - 0
     - -4.5
     - 0
     - 0
     - 5,968.9
     - 5e7fe08
   * - 010_cluster_final_signoff
     - wss_cluster
     - signoff
     - +6.8
     - 0
     - +1.2
     - 0
     - 0
     - 5,968.9
     - 92c1cb3
   * - 011_top_clock_trunk
     - wss_top
     - grt
     - +0.5 on ports, -47.2 on scan outputs before the budget fix
     -
     - -7.1
     - 0
     -
     - 5,015.1
     - 84f542e
   * - 012_cluster_grid_signoff
     - wss_cluster
     - signoff
     - -5.0
     - -13.2
     - +3.6
     - 0
     - 0
     - 5,992.6
     - b826d2f
   * - 013_cluster_sram_clock_signoff
     - wss_cluster
     - signoff
     - +8.5
     - 0
     - +4.6
     - 0
     - 0
     - 5,984.7
     - f84ee87
   * - 014_cluster_route_eco
     - wss_cluster
     - route ECO, stopped
     -
     -
     -
     -
     - 1,275 at 90% of the first pass
     -
     - f84ee87
   * - 015_top_route_signoff (first route)
     - wss_top
     - route, stopped
     - -1.4 at grt
     - -3.3 at grt
     - -4.6 at grt
     - 0
     - 24 from the eighth pass
     - 5,018.7
     - 91eb299
   * - 015_top_route_signoff
     - wss_top
     - signoff
     - +7.1 (flow)
     - 0
     - -21.4
     - 0
     - 0
     - 5,122.6
     - be40a70, signoff fb051e7
   * - 016_levels
     - both
     - flat timing
     - -31.1
     - -29,951.4
     - -11.9 (-14.3 in shift)
     -
     -
     -
     - fb051e7
   * - 017_cluster_freeze_pass (early side -50 ps)
     - wss_cluster
     - cts, stopped
     - -1.0
     - -2.3
     - -27.2
     -
     -
     - 6,026.9
     - 626fc58
   * - 017_cluster_freeze_pass (end caps under keep-out)
     - wss_cluster
     - place, stopped (DPL-0004)
     -
     -
     -
     -
     -
     -
     - 626fc58
   * - 017_cluster_freeze_pass
     - wss_cluster
     - signoff
     - +5.6
     - 0
     - +3.4
     - 0
     - 0
     - 6,009.9
     - 70aae41
   * - 018_top_freeze_pass
     - wss_top
     - signoff
     - +29.9
     - 0
     - +0.6
     - 0
     - 0
     - 5,409.4
     - 70aae41
   * - 019_levels_freeze_pass
     - both
     - flat timing
     - -13.2
     - -609.3
     - +0.6 (+7.5 in shift)
     -
     -
     -
     - 70aae41
   * - 020_clean_checkout_repeat
     - both
     - top global route (stopped)
     - +10.1
     - 0
     - +10.0
     -
     -
     - 6,009.9 (partition)
     - 024f744
   * - 021_cluster_third_pass
     - wss_cluster
     - signoff
     - +6.5
     - 0
     - +3.2
     - 0
     - 0
     - 6,014.1
     - ee86674
   * - 022_top_third_pass
     - wss_top
     - signoff
     - +43.5
     - 0
     - +5.4
     - 0
     - 0
     - 5,434.2
     - ee86674
   * - 023_levels_third_pass
     - both
     - flat timing
     - -4.0
     - -30.5
     - +5.4 (+8.8 in shift)
     -
     -
     -
     - ee86674
   * - 024_fourth_pass_clean_checkout
     - wss_cluster
     - signoff
     - +6.5
     - 0
     - +3.2
     - 0
     - 0
     - 6,014.1
     - 58f06b5
   * - 024_fourth_pass_clean_checkout
     - wss_top
     - signoff
     - +46.5
     - 0
     - +2.9
     - 0
     - 0
     - 5,457.7
     - 58f06b5
   * - 024_fourth_pass_clean_checkout
     - both
     - flat timing
     - +6.8
     - 0
     - +2.9 (+5.2 in shift)
     -
     -
     -
     - 58f06b5
   * - 025_sram_corner_views
     - wss_cluster
     - signoff (first build)
     - -15.7
     -
     - -2.3
     - 0
     - 0
     - 5,995.3
     - a15c6b7
   * - 025_sram_corner_views
     - wss_cluster
     - signoff (after the hold ECO)
     - +2.1
     - 0
     - +2.3
     - 0
     - 0
     - 5,995.4
     - 44a069c
   * - 026_top_on_corner_views
     - wss_top
     - signoff
     - +48.5
     - 0
     - +2.8
     -
     - 0
     - 5,450.7
     - 99825d1
   * - 026_top_on_corner_views
     - both
     - flat timing
     - +2.2
     - 0
     - +2.8
     -
     -
     -
     - 99825d1
   * - 027_untouched_partition_hold_rounds
     - wss_cluster
     - signoff (inside make signoff)
     - +12.8
     - 0
     - +3.3
     -
     - 0
     - 5,998.3
     - 222fd0e
   * - 027_untouched_partition_hold_rounds
     - wss_cluster
     - grt (hold buffers in rounds, tree of run 027)
     - +1.9
     -
     - +7.6
     -
     -
     -
     - 8b63409
   * - 027_untouched_partition_hold_rounds
     - wss_top
     - final (flow timer)
     - +16.3
     - 0
     - +3.2
     -
     - 0
     - 5,436.3
     - 222fd0e
   * - 028_release_1_0
     - wss_cluster
     - signoff --release (inside make release)
     - +8.5
     - 0
     - +3.8
     -
     - 0
     - 6,001.4
     - 3507388
   * - 028_release_1_0
     - wss_top
     - final (flow timer, flow constraints)
     - -32.0
     - -8,225.8
     - +0.1
     -
     - 0
     - 5,450.8
     - 3507388
   * - 028_release_1_0
     - wss_top
     - signoff --release (inside make release)
     - +47.6
     - 0
     - +0.1
     -
     - 0
     - 5,450.8
     - 3507388
   * - 028_release_1_0
     - both (flat)
     - flat timing, every mode
     - +4.8
     - 0
     - +0.1
     -
     -
     -
     - 3507388
   * - 029_release_1_1_eco_trial
     - wss_cluster
     - final (release 1.0 rebuilt, flow timer)
     - +8.8
     - 0
     - +6.2
     -
     - 0
     - 6,001.4
     - 5921842
   * - 029_release_1_1_eco_trial
     - wss_top (ECO on a placed top)
     - ECO placement; equiv and frozen only
     -
     -
     -
     -
     -
     -
     - f274787
   * - 030_release_1_1_eco_on_routed_top
     - wss_top
     - final (release 1.0 rebuilt, flow timer)
     - -32.0
     - -8,225.8
     - +0.1
     -
     - 0
     - 5,450.8
     - ae1a186
   * - 030_release_1_1_eco_on_routed_top
     - wss_top (ECO, 77 cells)
     - ECO route trial kept, final; signoff fails electrical
     - -31.9
     - -7,962.0
     - +0.3
     -
     - 0
     - 5,458.9
     - ae1a186
   * - 030_release_1_1_eco_on_routed_top
     - wss_top (ECO with 58 source buffers)
     - ECO placement and global route (scratch)
     - +37.7
     - 0
     - -19.7
     -
     -
     - 5,464.0
     - this record's commit
   * - 031_release_1_1_eco_long_branches
     - wss_top (ECO, 179 cells)
     - ECO placement and global route
     - +37.7
     - 0
     - -19.7
     -
     -
     - 5,467.8
     - 3edce5a
   * - 031_release_1_1_eco_long_branches
     - wss_top (ECO, 179 cells)
     - ECO route trial, final
     - -31.9
     - -8,006.0
     - +0.3
     -
     - 0
     - 5,467.8
     - 3edce5a
   * - 031_release_1_1_eco_long_branches
     - wss_top_eco1
     - signoff (recorded), SIGNOFF PASS
     - +47.8
     - 0
     - +0.3
     -
     -
     - 5,467.8
     - 3edce5a
   * - 032_release_1_1 (first start)
     - wss_cluster
     - signoff --release, SIGNOFF PASS
     - +8.5
     - 0
     - +3.8
     -
     - 0
     - 6,001.4
     - 5a62318
   * - 032_release_1_1 (first start)
     - wss_top
     - final, GDS
     - -32.0
     - -8,225.8
     - +0.1
     -
     - 0
     - 5,450.8
     - 5a62318
   * - 033_release_1_1_relayout (first try)
     - wss_cluster
     - grt, before repair (stopped by GRT-0703 in the hold buffer round)
     - -22.4
     - -1,031.5
     - -16.6
     -
     -
     -
     - 46f2908
   * - 033_release_1_1_relayout
     - wss_cluster
     - grt
     - -1.7
     - -1.7
     - -6.4
     - 0
     -
     - 6,260.2
     - b0a7e2c
   * - 033_release_1_1_relayout
     - wss_cluster
     - route, final (hold ECO route stopped in its third pass)
     - -8.6
     - -8.6
     - -1.6
     -
     - 0
     - 6,260.2
     - b0a7e2c
   * - 033_release_1_1_relayout
     - wss_cluster
     - final, after the hold ECO with the split egress enable and the corner ECO
     - +11.6
     - 0
     - +4.6
     -
     - 0
     - 6,261.6
     - 9c7b07d
   * - 033_release_1_1_relayout (signoff)
     - wss_cluster
     - SIGNOFF PASS
     - +7.3
     - 0
     - +7.4
     -
     - 0
     - 6,261.6
     - 9c7b07d
   * - 033_release_1_1_relayout
     - wss_top
     - final (signoff stopped before its DRC and record checks ended)
     - -7.6
     - -106.7
     - 0.0
     - 0
     - 0
     - 5,457.4
     - 9c7b07d
   * - 034_refused_steal_relayout (first try)
     - wss_cluster
     - place (kept flow compared on the queue SRAM's output; stopped)
     - +6.9
     - 0
     - -20.8
     -
     -
     - 5,256.9
     - 6a16716
   * - 034_refused_steal_relayout
     - wss_cluster
     - grt
     - -0.7
     - -0.7
     - +9.2
     - 0
     -
     - 6,108.9
     - 128f21f
   * - 034_refused_steal_relayout
     - wss_cluster
     - route (detailed, before the final stage)
     -
     -
     -
     - 0
     - 0
     - 6,108.9
     - 128f21f
   * - 034_refused_steal_relayout
     - wss_cluster
     - final, after the hold ECO and the corner ECO
     - +9.1
     - 0
     - +6.1
     -
     - 0
     - 6,110.9
     - 128f21f
   * - 034_refused_steal_relayout (signoff, stopped)
     - wss_cluster
     - signoff: electrical FAIL (29 pins over the slew limit), slack 54 of 54
     -
     -
     -
     -
     -
     - 6,110.9
     - 128f21f
   * - 034_refused_steal_relayout (slew ECO)
     - wss_cluster
     - final, after the slew ECO (7 buffers on the class 2 head mux's select, block routed again)
     - +4.7
     - 0
     - +4.7
     -
     - 0
     - 6,112.0
     - b86faeb
   * - 034_refused_steal_relayout (signoff after the slew ECO)
     - wss_cluster
     - signoff: SIGNOFF PASS, 27 checks
     - +6.1
     - 0
     - +5.7
     -
     -
     - 6,112.0
     - b86faeb
   * - 034_refused_steal_relayout (top on the views before the slew ECO; stopped)
     - wss_top
     - grt (then detailed route, stopped when the partition's views changed)
     - +8.8
     - 0
     - +6.5
     - 0
     -
     - 5,435.1
     - b86faeb
   * - 034_refused_steal_relayout (top on the final views)
     - wss_top
     - grt (detailed route stopped in its 1st iteration)
     - +10.0
     - 0
     - +5.0
     - 0
     -
     - 5,456.9
     - b86faeb
   * - 035_stage1_ownership_relayout (partition through global route)
     - wss_cluster
     - grt (detailed route running)
     - -0.3
     - -0.8
     - +8.1
     - 0
     -
     - 6,268.3
     - e408362
   * - 035_stage1_ownership_relayout (partition final stage before its hold ECO)
     - wss_cluster
     - final (hold ECO route running)
     - +9.0
     - 0
     - +6.3
     - 0
     - 0
     - 6,268.3
     - e408362
   * - 035_stage1_ownership_relayout (partition after its hold ECO, corner and slew ECO stages)
     - wss_cluster
     - views
     - +14.1
     - 0
     - +6.3
     - 0
     - 0
     - 6,268.7
     - e408362
   * - 035_stage1_ownership_relayout (partition signoff)
     - wss_cluster
     - signoff: SIGNOFF PASS, 27 checks
     - +14.1
     - 0
     - +6.3
     -
     -
     - 6,268.7
     - 8430d18
   * - 037_retire_lanes_partition_trial (partition, flow of 20332ff)
     - wss_cluster
     - cts; grt stopped in its hold buffer rounds (197, 141, 151 pins)
     - -14.7
     - -236.6
     - -25.4
     -
     -
     - 6,413.8
     - 20332ff
   * - 037_retire_lanes_partition_trial (completion FIFO leaves fed one level higher, not committed)
     - wss_cluster
     - cts; grt stopped at GRT-0116 after its second hold buffer round
     - -3.2
     - -8.3
     - -33.0
     -
     -
     - 6,347.2
     - 20332ff
   * - 036_release_1_1_new_machine (partition after its hold ECO, corner and slew ECO stages)
     - wss_cluster
     - views
     - +14.1
     - 0
     - +6.3
     - 0
     - 0
     - 6,268.7
     - 5eec5ec
   * - 036_release_1_1_new_machine (partition signoff)
     - wss_cluster
     - signoff: SIGNOFF PASS, 27 checks
     - +14.1
     - 0
     - +6.3
     -
     -
     - 6,268.7
     - 5eec5ec
   * - 036_release_1_1_new_machine (top on the partition's views, corner ECO check)
     - wss_top
     - final
     - +49.3
     - 0
     - +2.7
     - 0
     - 0
     - 5,437.4
     - 5eec5ec
   * - 036_release_1_1_new_machine (top signoff on f700325)
     - wss_top
     - signoff: SIGNOFF FAIL, 27 passed, levels failed (partition signoff older than its RTL)
     - +49.3
     - 0
     - +2.7
     -
     -
     - 5,437.4
     - f700325
   * - 036_release_1_1_new_machine (partition signoff on f700325)
     - wss_cluster
     - signoff: SIGNOFF PASS, 28 checks
     - +14.1
     - 0
     - +6.3
     -
     -
     - 6,268.7
     - f700325
   * - 038_clean_checkout_grt (reproduction at 4 threads)
     - wss_cluster
     - cts; grt stopped at GRT-0228 in round 2's setup repair
     - -19.9
     - -271.7
     - -21.5
     -
     -
     - 6,436.0
     - 89408c7
   * - 038_clean_checkout_grt (register tree root delay buffer taken out)
     - wss_cluster
     - cts
     - -2.1
     - -2.7
     - -9.1
     -
     -
     - 6,401.6
     - 4ae3c86
   * - 038_clean_checkout_grt (make signoff)
     - wss_cluster
     - grt (rounds 0 and 1, 42 flops)
     - -7.8
     - -114.7
     - +9.7
     - 0
     -
     - 6,522.6
     - 0699c01
   * - 038_clean_checkout_grt (make signoff)
     - wss_cluster
     - final, corner ECO check
     - +6.2
     - 0
     - +6.3
     - 0
     - 0
     - 6,522.6
     - 0699c01
   * - 038_clean_checkout_grt (make signoff, partition signoff)
     - wss_cluster
     - signoff: SIGNOFF FAIL, clocks (slew at TT 97.0 ps)
     - +6.2
     - 0
     - +6.3
     -
     -
     - 6,522.6
     - 0699c01
   * - 038_clean_checkout_grt (make signoff)
     - wss_top
     - final
     - +21.7
     - 0
     - +2.9
     - 0
     - 0
     - 5,418.6
     - 0699c01
   * - 038_clean_checkout_grt (make signoff, top signoff)
     - wss_top
     - signoff: SIGNOFF FAIL, levels only
     - +48.9
     - 0
     - +3.1
     -
     -
     - 5,418.6
     - 0699c01
   * - 039_xcheck_clock_slew_mends (run A, make signoff)
     - wss_cluster
     - cts (140 leaf buffers centred)
     - +0.2
     - 0
     - -20.2
     -
     -
     - 6,392.9
     - 91f21c7
   * - 039_xcheck_clock_slew_mends (run A, make signoff)
     - wss_cluster
     - grt (rounds of 83, 47 and 26 flops)
     - -0.4
     - -0.6
     - -2.2
     - 0
     -
     - 6,687.0
     - 91f21c7
   * - 039_xcheck_clock_slew_mends (run A, make signoff)
     - wss_cluster
     - final, corner ECO check; slew ECO stopped (clock pins up to 505.5 ps at TT, signal pins up to 705.1 ps at SS)
     - +13.5
     - 0
     - +6.1
     - 0
     - 0
     - 6,687.0
     - 91f21c7
   * - 039_xcheck_clock_slew_mends (registers on their nearest leaf buffer)
     - wss_cluster
     - cts
     - +0.1
     - 0
     - -20.3
     -
     -
     - 6,389.9
     - 312e67a
   * - 039_xcheck_clock_slew_mends (run B, make signoff)
     - wss_cluster
     - grt (rounds of 170, 112 and 23 flops)
     - -0.3
     - -0.3
     - +9.4
     - 0
     -
     - 6,751.9
     - 312e67a
   * - 039_xcheck_clock_slew_mends (run B, make signoff)
     - wss_cluster
     - final, corner ECO check; slew ECO check by hand: clock pins up to 133.9 ps at TT; stopped in the slew ECO's route
     - +10.2
     - 0
     - +6.3
     - 0
     - 0
     - 6,751.9
     - b8816ae
