# Nene-WSS

Nene-WSS is the work-stealing packet scheduler of a 32-core SmartNIC. It takes
one 64-bit descriptor per cycle from the flow classifier, steers it by flow hash
to one of eight cluster partitions, and dispatches it to one of the four packet
processors of that cluster, or of an idle cluster that steals a batch of work.
Completions return to the flow's home cluster and leave its egress port in flow
order. The block is built in ASAP7 at 900 MHz as two hardened levels: the
partition `wss_cluster` (eight instances, six 128x64 SRAMs each) and the top
`wss_top`, 617.76 x 308.88 um.

![routed top with its eight partitions, release build (run record 028)](doc/wss_top_route.png)

## Release 1.1 (in progress)

Release 1.1 is release 1.0 with two read-only registers, `BIST_SRAM_FAIL_LOW` (0x020) and
`BIST_SRAM_FAIL_HIGH` (0x024), which give the fail flag of each of the 48 SRAMs after a memory
BIST run, the ID 0x57535302, and eight defects mended at their cause (interface specification
and integration notes give the behaviour that now holds). Each test below failed before its
mend and passes after it (record "Bench coverage and mutants", section Defect tests):

| defect | mend | test |
|---|---|---|
| a processor port that is not ready was given descriptors, two of which waited at it while other ports went idle | a port opens only on its `pp_desc_ready` of the cycle before, held in a register | `directed` run |
| refused steals cut a loaded cluster's dispatch to 625 per 1,000 cycles, and to 958 to 972 per 1,000 once each thief in turn owned the flow at the head of the fullest queue | issue stage 1 applies the ownership rule to a batch pick before it takes the table read, from an in-flight flag per bucket and the owners of the flows that thieves took, so a refused grant only ends the batch and local issue keeps the cycle | `refuse` run (three rate cases) |
| a loaded victim whose stolen work came back out of order issued 958 to 966 per 1,000 cycles: its retire slot idled while completions waited | each cycle the retire pipeline takes a head completion and another completion from different sources, and retires an arrival straight from its arrival register | `order` run (`stolen_completions_out_of_order`: 960, 962, 964 before, 1,000 to 1,001 after) |
| with that mend, `egr_valid` was unknown from the third cycle after reset in the four-state run of the netlists (397 of 400 samples): the fill arrival tag had no reset, and its window index reaches `retire_valid` through gates in which a tag bit meets its complement | the tag is reset with its valid bit | `make xcheck` on the partition's synthesized netlist, CI step `ci-xcheck` (397 unknown samples before, none after) |
| `cls_desc_ready` and `pp_cpl_ready` took a transfer at the edge that resets the logic behind them | each is cleared one edge ahead of that logic | `reset_core` run |
| `ahb_hreadyout` stayed low for two `hclk` edges after `hresetn` fell | `hresetn` sets it from its first edge | `reset_fabric` run |
| after a core reset, BIST_STATUS could read done with no fail flag | the flags clear a cycle after done falls; the TAP takes them where the synchronized done rises and reports done only when a second sample confirms it | `registers` run |
| the hand-off SDC of the shift and mbist modes did not load outside the repository | each mode's SDC is written by OpenSTA from the signed-off level, self-contained, and read back in a session of the package's files alone | `make handoff handoff-fault`, `tests/test_handoff_sdc.py` |

The flow changed with the new layout (run records 037 to 039): after the tree builder, the
register tree's root delay buffer is taken out where it clocks the port registers after the mean
arrival of all registers, from which the port budgets count; each register of a gated tree
hangs on the tree's nearest leaf buffer, and each leaf buffer stands at the centre of the
registers it drives; the global route's hold buffer rounds run in
sessions of their own, and those after the first repair setup without removing buffers; every
extraction of the flow gives the cuts the resistance that sign-off's extraction gives them; and
the slew ECO's check at TT fails on a register clock pin over sign-off's 60 ps, and its mend
buffers a net of few loads halfway to its far loads.

**State at commit b8816ae, the last change of code (run record 039).** The last layout of both
levels that is signed off is release 1.0's (commit 3507388). The current RTL carries every mend
above. Run record 038 laid both levels out from it (then without the arrival tag's reset) with
`make -j2 signoff` from a clean checkout: every step ran and 4 of 14 failed, the four-state run at
both levels, the partition's clock slew at TT (97.0 ps against 60 ps on 10 register clock pins)
and the top's `levels` check, which follows the partition's signoff (top setup +48.9 ps at SS,
hold +3.1 ps at FF). Run record 039 mends the four-state run at its cause and works on the clock
slew in the flow (the registers of each gated tree on their nearest leaf buffer, leaf buffers
centred, the cuts' resistance in the flow's extraction, and a clock slew check in the slew ECO
stage). On that flow, `make signoff` from a clean clone (run record 039, run B) laid the partition
out to its final database (0 route violations; setup +10.2 ps at SS, hold +6.5 ps at FF on the
flow's timer) and was stopped in its slew ECO at the session's end, before sign-off. The
four-state run on the synthesized netlist passes; the clock slew is not yet met: 6 register clock
pins of the dispatch unit's batch entries read up to 133.9 ps at TT against 60 ps, and 100 signal
pins read over 320 ps at TT (up to 707.0 ps), which the slew ECO was buffering when the run was
stopped.

Open, with the reason: the partition's clock slew at TT (above; `signoff/pending`, row
`wss_cluster:clocks:slew/*`; its leaf wires are routed on M2 and M3, not on the clock layers
from M4 up, run record 039, section Left open) and its signal slew after extraction (run record 039, section Left
open); then one `make signoff` from a clean checkout that signs off both levels (about five and a
half hours here); `runs/signoff.csv` from that run (it still holds the partition figures of run
record 035 and the top's of run record 026, which the current RTL does not meet within the record
check's margin, partition synthesis 34,562 cells against 33,352, so an untouched `make signoff`
fails its record check until then); the hand-off package of that build, with each mode's SDC read
back outside the repository; and the release run of release 1.1 (`make release`). Until then every
mend above is in the RTL with its test but in no signed-off layout of both levels.

The registers were first made as an ECO on release 1.0's routed top (run records 029 to 031). The
ECO's patches, scripts, make rules, design script, test and sign-off configuration stay in
`eco/`, outside the build and CI; they run at commit 20cd551, where they lay in `mk/`,
`scripts/`, `tests/` and `signoff/`.

Known weaknesses of release 1.1 so far, written down and left as they are:

* Surviving mutants of the draw: partition 7, 13, 14 and 95, top 0, 4 and 107, with their
  reasons (record "Bench coverage and mutants"); CI on commit 91f21c7 caught 27 of 30 and 19 of
  20 in the partition and 28 of 30 and 19 of 20 at the top.
* The bench's twelve runs take 42 to 51 s, over the 40 s that signoff asks for.
* The Murphi pipeline model (`make model`, outside CI) takes one completion per cycle, where the
  retire pipeline takes two.
* Design review case P4 (a flow in two classes) has no directed case; the steal latency check
  covers its bound without it.
* The size of each unit (`doc/unit_breakdown.rst`) is from run record 024's synthesis, before
  release 1.1's RTL.

## Release 1.0

Release 1.0 is commit 3507388, tagged `v1.0`. It was built and signed off by run record 028
(*Release 1.0: make release of 3507388*): from a clean clone of that commit with an empty build
folder, on 2026-12-24 from 20:52 UTC, one command,

    make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=028

built both levels from synthesis to GDS, ran `signoff run --release` at each level with the
record check judged against `runs/signoff.csv`, ran every own check across both levels, and
wrote the hand-off package and its pages, with no step started by hand: every step passed, and the release ended at 00:53 UTC, 4 hours 1 minute after the start.

* `wss_cluster`: SIGNOFF PASS under the release bars, 28 checks, record 19 of 19; setup +8.5 ps
  at SS, hold +3.8 ps at FF.
* `wss_top`: SIGNOFF PASS under the release bars, 29 checks, record 20 of 20; setup +47.6 ps at SS, hold +0.1 ps at FF.
* Across both levels: flat timing of both netlists met in `func`, `shift` and `mbist` (setup +4.8 ps at SS, hold +0.1 ps at FF), port register skew across the eight partitions 25.1 ps against 55.6 ps, summed static drop at 1.25 times power 4.33 mV (VDD) and 4.51 mV (VSS) against 19 mV; scan shift through all 36 chains, the four-state run, the SLVT share, the steal loop latency and the top's views pass. The fault cases of the checks across both levels, of the steal loop check and of the hand-off were refused inside the release; those of scan shift and of the four-state run were refused on the partition's final database and netlist of the same build after it, and the SLVT check's runs in CI.
* Hand-off package: 64 files (GDS, LEF, Liberty at SS, TT and FF, final netlist, SPEF of each extraction corner, SDC of `func`, `shift` and `mbist`, scan chain definitions, power of the peak window and the timing reports of every mode and corner, for both levels), with a SHA-256 manifest naming commit 3507388 and run record 028; the manifest step refused its four faulty copies. Its manifest is `doc/handoff_manifest.txt`; the IR maps at
  1.25 times peak power (`doc/ir_maps.rst`), the timing of every mode and corner at each level
  and flat (`doc/timing_modes.rst`) and the processors' clock alignment (`doc/clock_alignment.rst`,
  included by the integration notes) come from the same build. `doc/release_notes.rst` lists the
  package's contents and how each file is made.

Closed in release 1.0: both levels signed off under the release bars with the SRAM's derived
slow and fast views and the locked outline goals; flat timing met in `func`, `shift` and
`mbist`; the summed drop at 1.25 times power; the untouched `make signoff` from a clean clone
(the same run); the hand-off package, IR maps, timing tables and integration notes from that
build.

Open, with its reason (`signoff/pending`):

* `cells_limit`: the locked limits plan 42,000 cells for the partition and 36,000 for the top,
  twice the requirement's estimates of about 21,000 and 18,000; the design has 29,742 and 21,621
  logic cells. The limits are kept unchanged, and the row gives the breakdown by unit and the
  corrected planned sizes of 30,000 and 22,000 (Nene-WSS design plan, section Size by unit). It
  is a project row: signoff's `size` check passes, and `--release` does not refuse it.

Known weaknesses, written down and left as they are:

* The SRAM (`fakeregfile_128x64`) has only a typical view in the kit. Its slow and fast views are
  derived from it by the ratios of the kit's own flip-flops (Nene-WSS design plan, section SRAM
  corner views) and remain estimates; the 10% derate on the SRAM instances is kept on top of
  them. The SRAM has no layout: DRC and LVS take it as its LEF pins.
* DRC is judged on signoff's sample of windows (partition 36 of 140, top 385 of 1,922), not on
  the whole die; LVS traces the metal to the cells' pins, since the kit has no LVS deck.
* The timing margins are thin. Hold at FF is +0.1 ps at the top and flat (between the top's
  crossbar registers, `u_cpl_xbar` to `u_batch_xbar`) and +3.8 ps in the partition, with the 8 ps
  hold uncertainty already taken; flat setup is +4.8 ps at SS, on the processors' ready inputs
  into `u_cluster_7`. The top's final ECO swaps cells to SLVT against the flow's own
  constraints, which hold the ready inputs 45 ps over their budget, and keeps a swap while hold
  stays at or above zero on its timer: in run 028 its 102 swaps left hold at +0.1 ps (run 027:
  +3.2 ps with no swap). A hold margin for that rule is not yet set.
* Surviving mutants: in the partition one of the 30 drawn from all logic and one of the 20 drawn
  from control; at the top four of 30 and none of 20 (record "Bench coverage and mutants").
* The block has no spare cells, so a functional change made after the base layers are fixed
  needs every mask again (release 1.1 is laid out again).
* When the partition's hold ECO or slew ECO fires, it routes the whole block again (58 minutes in
  run 027; the slew ECO 2 h 16 min in run 034 beside the top's route), since a route that keeps
  the untouched wires did not converge, and the router gave every net its guides even after an
  incremental global route. A routed-again block gives the top new views (up to 8.8 ps in run
  034), so the top's layout starts again after it. In the release run the hold ECO found no flop
  to repair.

## Targets and measured results

Every figure is release 1.0's, from its release run (run record 028, commit 3507388, build
folder `rel8`): the partition's and the top's `signoff run --release`, and the project's own
checks across both levels inside the same `make release`. Bench and mutant figures are those of
the signoff runs; the record "Bench coverage and mutants" describes the bench, its coverage and
the mutants. Release 1.1's figures so far are in the section Release 1.1 and in run records 033
to 039; no release run of release 1.1 has been made.

| target | required | measured |
|---|---|---|
| core clock, partition | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup +8.5 ps in func and mbist (+3.0 ns in shift) |
| hold, partition | no negative slack at FF and TT, 8 ps uncertainty | +3.8 ps at FF, +12.1 ps at TT |
| core clock, top with partition views | as above | setup +47.6 ps at SS |
| hold, top with partition views | as above | +0.1 ps at FF, +9.7 ps at TT (see Known weaknesses) |
| timing across both levels (flat) | as above, every mode | setup +4.8 ps at SS (+3.1 ns in shift); hold +0.1 ps at FF, +9.7 ps at TT (+2.8 ps at FF in shift); no endpoint fails in func, shift or mbist |
| processor ports | 720 ps in and out | met on every port, flat and at each level |
| port register skew | within 5% of the period (55.6 ps) of the mean | partition 21.6 ps; top 37.4 ps; across the eight partitions 25.1 ps (spread of their means 22.0 ps) |
| clock slew at registers | 60 ps at TT | partition 50.1 ps; top 36.1 ps |
| slew, capacitance | 320 ps | partition: none over, worst 255.1 ps at SS, 230.9 ps at FF; top: none over, worst 318.2 ps at SS, 300.1 ps at FF; capacitance met |
| static IR drop, each level | partition 0.40%, top 1.75% of 0.7 V at 1.0 times power | partition 0.182% (1.27 mV) VDD, 0.170% (1.19 mV) VSS; top 0.312% (2.19 mV) VDD, 0.345% (2.42 mV) VSS |
| static IR drop, both levels | 19 mV at 1.25 times the peak workload's power | 4.33 mV VDD, 4.51 mV VSS |
| power | peak workload window, SRAMs at 2.0 mW | partition 21.07 mW; top 172.27 mW with the eight partitions |
| outline | partition at most 13,184 um2, top at most 190,814 um2 (locked goals) | 137.16 x 96.12 um (13,183.8 um2); 617.76 x 308.88 um (190,813.7 um2) |
| DRC and LVS | no class of error beyond a stock block's | both pass: DRC on signoff's sample of windows (partition 36 of 140, top 385 of 1,922), LVS traced to the pins (the kit has no LVS deck) |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | both pass |
| SLVT share | at most 32% of cells | partition 6.3%, top 9.8% |
| intake and dispatch throughput | at least 995 per 1,000 cycles | 1,000 and 1,000 |
| steal loop | at most 12 cycles without contention | 10 and 10 (both uncontended cases) |
| ownership, flow order, exactly once | every run | every bench run passes at both levels |
| gate-level runs | every run on the final netlists | partition 24 of 24; top 24 of 24 |
| coverage | 90% of lines and branches | partition 100% and 100% (2 points excluded with reasons); top 100% and 100% (3 points excluded with reasons) |
| mutants | 85% of all, 70% of control | partition 29 of 30, 19 of 20; top 26 of 30, 20 of 20 |
| scan | 36 chains, flushed by simulation on the final netlists | 36 of 36 chains flushed from the top's ports (32 of 1,982 to 1,983 flops, 3 of 1,852 to 1,853, 1 of 64); the partition's 4 chains flushed alone |
| four-state run | no unknown control output after reset | pass at both levels |
| memory BIST | all 48 SRAMs through the TAP, on the final netlist | pass: the gate-level `bist` run on the top's final netlist, with a defect in every SRAM |
| partition utilization | 54% | outline from the measured area at 54% (Nene-WSS design plan, section RTL freeze); 61.1% after the tree and repair |
| channels, aspect | at most 12 um; 2:1 | 11.976 um; 617.76 x 308.88 um (Top level floorplan, power grid and constraints) |
| cells | about 21,000 a partition and 18,000 at the top | partition 29,742 and top 21,621, buffers and ties aside (limits plan 42,000 and 36,000; open row `cells_limit`) |

## Status

The fifth pass (run records 025 to 028) is complete with release 1.0. Its runs:

* Run 028 (build folder `rel8`, the release run above, commit 3507388): `make release`, every
  step passed with no hand (run record 028). The partition's global route buffered the flop of
  run 027's hold ECO before detailed routing (commit 8b63409), and the hold ECO found nothing to
  do: the partition took 77 minutes from synthesis to its views, against about 145 in run 027.
* Run 027 (build folder `rel7`, commits 7b617ee and 222fd0e): the first `make signoff` in which
  every step passed without a hand; its clone was moved to a later commit during the run, so it
  did not close the untouched run (run record 027).
* Run 026 (build folder `t6`, commit 99825d1): both levels signed off on the SRAM corner views,
  the partition closed by hand in run 025; the figures in `runs/signoff.csv` are its, and runs
  027 and 028 met them within signoff's 2% (run record 026).
* Run 025: the SRAM's slow and fast views, the SRAM's clock moved up the tree, and the worst
  SRAM paths before and after (run record 025).

Closed on this pass: the locked outline (`die_area_um2` goals, copied unchanged); the SRAM corner
views and their derivation; the two reachable surviving mutants of the top's draw (top control
mutants 20 of 20, from 18); a defect planted in one SRAM alone raises its flag only, at RTL and on
both final netlists; the size of each unit (Nene-WSS design plan, section Size by unit); the
route ECO script left outside `make` is removed, its steps kept in run record 014; the untouched
`make signoff` from a clean clone, and release 1.0 with its hand-off package.

The sixth pass (release 1.1, run records 029 to 039) is under way. Run records 029 to 031 built
release 1.1's registers as an ECO on release 1.0's routed top and signed it off; run record 032,
the release run of that ECO, was stopped after its first start and was not resumed, since the
defect mends change both levels. Run records 033 to 036 laid both levels out again as the mends
changed the RTL; run record 037 tried the partition with the retire pipeline's two arrival lanes
and stopped at its global route; run record 038 found and mended that stop and ran `make
signoff` from a clean checkout through every step, with 4 of 14 failing; run record 039 mends
those failures and runs `make signoff` again (section Release 1.1).

The figures of this README are those of run record 028 (commit 3507388, the release commit),
except those of the section Release 1.1, which name their runs and commits.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the design plan, the interface specification, the top floorplan, the integration notes, the protocol models, the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench (`tb/runs.txt` lists its runs), SRAM and clock-gate models, the scan shift bench |
| `model/` | Murphi models of the flow-order protocol and the Python reference model |
| `constraints/` | SDC of each level in each mode (`func`, `shift`, `mbist`) |
| `flow/` | the Tcl flow library (`flow/lib`) and the setup, floorplan, clock, route and ECO scripts of each block |
| `scripts/` | the project's own checks and scripts |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/` | model tests and the fault cases that the project's own checks must refuse |

## Building

The tools are the installed OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, ORFS's ASAP7 platform in `$FLOW_HOME`,
rumur (Debian package), Python 3.11 with pytest, and `signoff`, the project's
sign-off command. Only `SIGNOFF PASS` from `signoff` signs a level off.
`build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` |
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, the model tests, the partition through global placement with its gate checks, `signoff run --early` at both levels, the floorplan checks and the SLVT check, side by side in two phases (`CI_THREADS` gives each step's threads) |
| `make sim` | every testbench run with Verilator |
| `make model` | both Murphi models (outside CI, about six minutes on 3 threads) |
| `make gds views image` | the partition's flow to GDS, one database per stage, its views for the top and its pictures |
| `make top-gds top-views top-image` | the top's flow to GDS with the partition's views and GDS, and its own abstract and Liberty views for the level above |
| `make scan-sim xcheck check-vt steal-latency` | scan shift through every chain, the four-state run after reset, the SLVT share and the steal loop latency (each has a `-fault` target that must be refused) |
| `make flat-timing port-skew-levels ir-sum` | the checks across both levels on the two signoff outputs (`levels-faults` runs their fault cases) |
| `make signoff` | both levels to GDS, `signoff run` at each level, every own check, the checks across both levels, and one verdict |
| `make sram-paths` | the worst paths through the partition's SRAM pins, setup at SS and hold at FF, from its signoff run |
| `make unit-breakdown` | cells, flops, area and storage bits of each unit at both levels (Nene-WSS design plan, section Size by unit) |
| `make handoff HANDOFF_RECORD=N` | the hand-off package of both levels from a signed-off build, each mode's SDC written self-contained and read back from the package alone, with its SHA-256 manifest (`handoff-fault` shows it refusing a missing, empty or changed file, an SDC that sources a file or does not load, and a failed signoff run) |
| `make handoff-reports REPORT_RECORD=N` | the IR maps at 1.25 times peak power, the timing table of every mode and corner, and the clock alignment table, into `doc/` (`handoff-reports-fault` runs their fault cases) |
| `make release RELEASE_RECORD=N` | the release run in one command: `make signoff` with signoff's release bars at both levels (no `--record`, so the record check judges the figures), then `handoff`, `handoff-reports` and their fault cases from that build |

`make signoff` and `make release` run outside CI. From a clean clone of commit 3507388 with an
empty build folder, `make -j2 release THREADS=12 ROUTE_THREADS=12 RELEASE_RECORD=028` rebuilt both
levels from synthesis to GDS and ran every step in 4 hours 1 minute (run record 028): the
partition to its views in 77 minutes (58 of them in detailed routing), the top from synthesis to
its views in 103 (47 in detailed routing, 23.7 GB at peak), the top's signoff in 43 (42 in DRC),
the checks across both levels in 23, and the hand-off package and its pages in 4. The top's
detailed routing needs about 24 GB and runs one at a time; on this machine (15 cores, 47 GB)
nothing else heavy may run beside the release.
