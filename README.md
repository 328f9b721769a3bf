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

The figures come from the fourth pass (run record 024), built from synthesis to GDS at both
levels in a clean clone of commit 58f06b5 (the RTL frozen at 7485068) by `make signoff` on a
newly provisioned machine: the partition's whole `signoff run`, SIGNOFF PASS; the top's
whole `signoff run` on the same build, SIGNOFF PASS; and the project's own checks across both
levels. Run record 021 (commit ee86674) gave the partition the same figures to the last digit.
Bench and mutant figures are those of the same signoff runs; the record "Bench coverage and
mutants" describes the bench, its coverage and the mutants. The SRAM's kit view is typical
only, so every figure through an SRAM pin is an estimate.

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

Both levels are signed off. The partition `wss_cluster`: SIGNOFF PASS inside `make signoff`
(run record 024, commit 58f06b5). The top `wss_top`: SIGNOFF PASS in its whole `signoff run`
on the same build (28 checks passed, `drc` on 385 of 1,922 windows), run again once the
pending row `wss_top:levels`, written before the partition's verdict was known, had been
removed (commit e0b04b9); inside `make signoff` the same checks had passed and the run had
failed on that row alone. Flat timing of both levels passes in every mode, and every own check
passes and refuses its fault cases. RTL freeze is declared at commit 7485068 (Nene-WSS design
plan, section RTL freeze, with the outline's derivation).

Closed: every target in the table above, at each level and across both levels, except the
cell counts: the partition's 29,742 logic cells lie 42% above the requirement's estimate of
about 21,000 and the top's 21,621 lie 20% above its 18,000, within the locked limits' plan.

Open (each in `signoff/pending` with its figure):

* The locked limits plan twice the requirement's cell estimates; they are kept
  unchanged, and the row `cells_limit` says so.

Known weaknesses, written down and left as they are: the SRAM's kit view is typical only
(every figure through an SRAM pin is an estimate); DRC is judged on signoff's sample of
windows at both levels, not on the whole die; LVS traces metal to the cells' pins, since the
kit has no LVS deck; the partition's route ECO script (`flow/wss_cluster/route_eco.tcl`, run
record 014) is kept as a record and is not part of `make`.

The figures are those of run record 024 (commit 58f06b5, whose flow and constraints equal
this commit's); this README was brought up to date in the commit that adds the top's second signoff
run to that record.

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

`make signoff` runs outside CI. From a clean clone of commit 58f06b5, on a newly provisioned
machine with an empty build folder, `make -j 2 signoff THREADS=7 SIGNOFF_ARGS=--record` rebuilt
both levels from synthesis to GDS and ran every step in 4 hours 15 minutes (run record 024):
the partition to its views in 87 minutes (70 of them in detailed routing), the top to GDS in
89 (62 in detailed routing, 22.3 GB at peak), the top's signoff in 68 (about 58 in DRC). 13 of its 14
steps passed; the top's `signoff run` failed only on a pending row written before the
partition's verdict was known, and passed whole once the row was removed (same run record).
The top's detailed routing needs about 22 GB and runs one at a time.
