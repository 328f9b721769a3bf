# Nene-WSS

Nene-WSS is the work-stealing packet scheduler of a 32-core SmartNIC. It takes
one 64-bit descriptor per cycle from the flow classifier, steers it by flow hash
to one of eight cluster partitions, and dispatches it to one of the four packet
processors of that cluster, or of an idle cluster that steals a batch of work.
Completions return to the flow's home cluster and leave its egress port in flow
order. The block is built in ASAP7 at 900 MHz as two hardened levels: the
partition `wss_cluster` (eight instances, six 128x64 SRAMs each) and the top
`wss_top`, 617.76 x 308.88 um.

![routed top with its eight partitions](doc/wss_top_route.png)

## Targets and measured results

The table gives the fourth pass (run record 024), built from synthesis to GDS at both levels
in a clean clone of commit 58f06b5 (the RTL frozen at 7485068) by `make signoff`: the
partition's and the top's whole `signoff run`, SIGNOFF PASS, and the project's own checks
across both levels. That pass timed the SRAM at SS and FF from its typical view. The fifth
pass (run record 025, in progress) times it with derived slow and fast views (Nene-WSS design
plan, section SRAM corner views), and only its partition is rebuilt so far; its figures are
given under Status. Bench and mutant figures are those of the signoff runs; the record "Bench
coverage and mutants" describes the bench, its coverage and the mutants.

| target | required | measured | run |
|---|---|---|---|
| core clock, partition | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup +6.5 ps in func and mbist (+3.0 ns in shift) | 024 (= 021) |
| hold, partition | no negative slack at FF and TT, 8 ps uncertainty | +3.2 ps | 024 |
| core clock, top with partition views | as above | setup +46.5 ps at SS | 024 |
| hold, top with partition views | as above | +2.9 ps at FF | 024 |
| timing across both levels (flat) | as above, every mode | setup +6.8 ps at SS; hold +2.9 ps at FF (+5.2 ps in shift); no endpoint fails | 024 |
| processor ports | 720 ps in and out | met on every port, flat and at each level | 024 |
| port register skew | within 5% of the period (55.6 ps) of the mean | partition 13.2 ps; top 38.7 ps; across the eight partitions 14.1 ps | 024 |
| clock slew at registers | 60 ps at TT | partition 47.4 ps; top 31.5 ps | 024 |
| slew, capacitance | 320 ps | partition: none over, worst 291.7 ps at SS, 296.2 ps at FF; top: none over, worst 319 ps at SS; capacitance met | 024 |
| static IR drop, each level | partition 0.40%, top 1.75% of 0.7 V at 1.0 times power | partition 0.211% VDD, 0.187% VSS; top 0.305% (2.14 mV) VDD, 0.344% (2.41 mV) VSS | 024 |
| static IR drop, both levels | 19 mV at 1.25 times the peak workload's power | 4.5 mV VDD, 4.6 mV VSS | 024 |
| power | peak workload window, SRAMs at 2.0 mW | partition 20.9 mW; top 171.0 mW with the eight partitions | 024 |
| DRC and LVS | no class of error beyond a stock block's | both pass: DRC on signoff's sample of windows (partition 36 of 140, top 385 of 1,922), LVS traced to the pins (the kit has no LVS deck) | 024 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | both pass | 024 |
| SLVT share | at most 32% of cells | partition 5.8%, top 9.8% | `check-vt` in 024 |
| intake and dispatch throughput | at least 995 per 1,000 cycles | 1,000 and 1,000 | bench `workload` in 024 |
| steal loop | at most 12 cycles without contention | 10 and 10 (both uncontended cases) | `steal-latency` in 024 |
| ownership, flow order, exactly once | every run | every bench run passes at both levels | 024 |
| gate-level runs | every run on the final netlists | partition 24 of 24; top 24 of 24 | 024 |
| coverage | 90% of lines and branches | partition 100% and 100% (2 points excluded with reasons); top 100% and 100% (3 points excluded with reasons) | 024 |
| mutants | 85% of all, 70% of control | partition 29 of 30, 19 of 20; top 26 of 30, 18 of 20 | 024 |
| scan | 36 chains, flushed by simulation on the final netlists | 36 of 36 chains flushed from the top's ports (32 of 1,982 to 1,983 flops, 3 of 1,852 to 1,853, 1 of 64) | `scan-sim` in 024 |
| four-state run | no unknown control output after reset | pass at both levels | `xcheck` in 024 |
| memory BIST | all 48 SRAMs through the TAP, on the final netlist | pass: the gate-level `bist` run on the top's final netlist, with a defect in every SRAM | 024 |
| partition utilization | 54% | outline 137.16 x 96.12 um from the measured area at 54% (Nene-WSS design plan, section RTL freeze); 61.2% after the tree and repair | 024 |
| channels, aspect | at most 12 um; 2:1 | 11.976 um; 617.76 x 308.88 um | Top level floorplan, power grid and constraints; 024 |
| cells | about 21,000 a partition and 18,000 at the top | partition 29,742 and top 21,621, buffers and ties aside (limits plan 42,000 and 36,000) | 024 |

## Status

The fifth pass (run records 025 to 027) is not complete: the untouched `make signoff` of a
clean clone of the closing commit and release 1.0 are not yet made.

* Run 027 (build folder `rel7`, 2026-12-24, a clean clone of 7b617ee with an empty build folder,
  fast-forwarded to 222fd0e at 15:56 during the partition's detailed route, before the only
  stage that reads the changed script; `make -j2 signoff THREADS=12 ROUTE_THREADS=12`):
  `make signoff: every step passed`, 14 of 14, in 4 hours 59 minutes, no step started by hand.
  SIGNOFF PASS at `wss_cluster` (28 checks, record 19 of 19: setup +12.8 ps at SS, hold +3.3 ps
  at FF, 21.07 mW) and at `wss_top` (29 checks, record 20 of 20: setup +57.7 ps, hold +3.2 ps,
  172.22 mW); flat timing +17.0 ps setup and +3.2 ps hold in every mode, port skew across the
  partitions 18.4 ps, summed drop 4.53 mV at 1.25 times power; scan, four-state, SLVT, steal
  latency and the top's views pass. It does not close the untouched run: the clone moved
  during the run, and the closing commit's global route (8b63409) is newer than the one that
  built it. The partition's hold ECO routed the whole block a second time (58 minutes).
* Run 026 (build folder `t6`, run 025's hand-closed partition copied in): both levels signed
  off; its figures are those in `runs/signoff.csv`, which run 027 met within 2%. Its step
  `views_wss_top` failed because the `-o` of its command line does not reach the step's inner
  make (run record 026).
* Commit 8b63409 chooses the global route's hold buffers again after each repair: on run 027's
  tree the stage ends at hold +7.6 ps (from +3.0 ps) with port 0's `out_data[6]`, the flop of
  the hold ECO, buffered before detailed routing. Its detailed route was stopped
  twice by the kernel's OOM killer beside run 027's jobs, so whether the hold ECO still fires
  after it is not yet known.
* `make release RELEASE_RECORD=N` runs `make signoff` with signoff's release bars, then the
  hand-off package and its reports; the partition of run 026's build passes `signoff run
  --release` (28 checks); the top's, stopped at 20:04 to free the machine, had passed every
  check it had finished. The hand-off package (manifest in `doc/handoff_manifest.txt`) and the
  pages in `doc/` (IR maps, timing of every mode and corner, clock alignment) come
  from run 027's build (`make handoff HANDOFF_RECORD=027`, `make handoff-reports
  REPORT_RECORD=027`, run on it after its `make signoff`).

Closed on this pass: the locked outline (`die_area_um2` goals of 13,184 and 190,814 um2,
copied unchanged; the partition's goal passes at 13,183.8 um2); the SRAM corner views and
their derivation; the two reachable surviving mutants of the top's draw (top control
mutants 20 of 20, from 18); a defect planted in one SRAM alone raises its flag only, at RTL
and on both final netlists; the size of each unit (Nene-WSS design plan, section Size by
unit); the route ECO script left outside `make` is removed, its steps kept in run record 014.

Open (each in `signoff/pending` with its figure):

* The locked limits plan twice the requirement's cell estimates; they are kept unchanged, and
  the row `cells_limit` gives the breakdown by unit and the corrected planned sizes (30,000 and
  22,000).

Known weaknesses, written down and left as they are: the SRAM's slow and fast views are
derived from its typical view by the kit's flip-flops' ratios and remain estimates, and the
10% derate on the SRAM instances is kept on top of them; DRC is judged on signoff's sample of
windows at both levels, not on the whole die; LVS traces metal to the cells' pins, since the
kit has no LVS deck. The partition's hold ECO, when it fires, routes the whole block again in
detailed routing (58 minutes at 12 threads in run 027), since a route that keeps the untouched
wires did not converge (run record 027); the global route's hold buffers in rounds (8b63409)
are meant to leave it nothing to do, which a clean run has still to show.

The figures of the table are those of run record 024 (commit 58f06b5); those under Status name
their run records: 026 (commit 99825d1, the partition of run 025) and 027 (commits 7b617ee and
222fd0e). This README was brought up to date in the commit that adds run record 027.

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
| `make ci` | signoff's lock, design, bench, mutant and coverage checks at both levels, the model tests, the partition through global placement with its gate checks, `signoff run --early` at both levels, the floorplan checks and the SLVT check |
| `make sim` | every testbench run with Verilator |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make gds views image` | the partition's flow to GDS, one database per stage, its views for the top and its pictures |
| `make top-gds top-views top-image` | the top's flow to GDS with the partition's views and GDS, and its own abstract and Liberty views for the level above |
| `make scan-sim xcheck check-vt steal-latency` | scan shift through every chain, the four-state run after reset, the SLVT share and the steal loop latency (each has a `-fault` target that must be refused) |
| `make flat-timing port-skew-levels ir-sum` | the checks across both levels on the two signoff outputs (`levels-faults` runs their fault cases) |
| `make signoff` | both levels to GDS, `signoff run` at each level, every own check, and one verdict |
| `make sram-paths` | the worst paths through the partition's SRAM pins, setup at SS and hold at FF, from its signoff run |
| `make unit-breakdown` | cells, flops, area and storage bits of each unit at both levels (Nene-WSS design plan, section Size by unit) |
| `make handoff HANDOFF_RECORD=N` | the hand-off package of both levels from a signed-off build, with its SHA-256 manifest (`handoff-fault` shows it refusing a missing, empty or changed file) |
| `make handoff-reports REPORT_RECORD=N` | the IR maps at 1.25 times peak power, the timing table of every mode and corner, and the clock alignment table, into `doc/` (`handoff-reports-fault` runs their fault cases) |
| `make release RELEASE_RECORD=N` | the release run in one command: `make signoff` with signoff's release bars at both levels (no `--record`, so the record check judges the figures), then `handoff`, `handoff-reports` and their fault cases from that build |

`make signoff` runs outside CI. From a clean clone of commit 58f06b5, on a newly provisioned
machine with an empty build folder, `make -j 2 signoff THREADS=7 SIGNOFF_ARGS=--record` rebuilt
both levels from synthesis to GDS and ran every step in 4 hours 15 minutes (run record 024):
the partition to its views in 87 minutes (70 of them in detailed routing), the top to GDS in
89 (62 in detailed routing, 22.3 GB at peak), the top's signoff in 68 (about 58 in DRC). 13 of its 14
steps passed; the top's `signoff run` failed only on a pending row written before the
partition's verdict was known, and passed whole once the row was removed (same run record).
The top's detailed routing needs about 22 GB and runs one at a time.
