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

The figures come from the third pass, built from a clean clone of commit
ee86674 (the RTL frozen at 7485068) by `make signoff`: the partition's whole
`signoff run`, SIGNOFF PASS (`runs/021_cluster_third_pass.rst`), the top's
signoff runs (`runs/022_top_third_pass.rst`) and the project's own checks
across both levels (`runs/023_levels_third_pass.rst`). Rows marked 018 or 019
are the second pass's (commit 70aae41), where the third pass has no figure yet.
Bench and mutant figures are
those of the same signoff runs; `runs/verification.rst` describes the bench,
its coverage and the mutants. The SRAM's kit view is
typical only, so every figure through an SRAM pin is an estimate.

| target | required | measured | run |
|---|---|---|---|
| core clock, partition | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup +6.5 ps in func and mbist (+3.0 ns in shift) | 021 |
| hold, partition | no negative slack at FF and TT, 8 ps uncertainty | +3.2 ps | 021 |
| core clock, top with partition views | as above | setup +43.5 ps at SS | 022 |
| hold, top with partition views | as above | +5.4 ps at FF | 022 |
| timing across both levels (flat) | as above, every mode | setup -4.0 ps at SS (21 endpoints, all on the completion valid inputs); hold +5.4 ps at FF (+8.8 ps in shift) | 023 |
| processor ports | 720 ps in and out | met on every port but `pp_cpl_valid` (flat timing above) | 023 |
| port register skew | within 5% of the period (55.6 ps) of the mean | partition 13.2 ps; top within the limit (`clocks` passes, 33 of 33); across the eight partitions 16.5 ps | 021, 022, 023 |
| clock slew at registers | 60 ps at TT | partition 47.4 ps; top within 60 ps (`clocks` passes; 77.5 ps on one `hclk` leaf in run 018) | 021, 022 |
| slew, capacitance | 320 ps | partition: none over, worst 296.2 ps at FF; top: none over, worst 319.8 ps at SS (38 pins over, 386.1 ps, in run 018); capacitance met | 021, 022 |
| static IR drop, each level | partition 0.40%, top 1.75% of 0.7 V at 1.0 times power | partition 0.211% VDD, 0.187% VSS; top 2.02 mV (0.29%) VDD, 2.10 mV (0.30%) VSS | 021, 023 |
| static IR drop, both levels | 19 mV at 1.25 times the peak workload's power | 4.4 mV VDD, 4.3 mV VSS | 023 |
| power | peak workload window, SRAMs at 2.0 mW | partition 20.9 mW; top 170.8 mW with the eight partitions | 021, 018 |
| DRC and LVS | no class of error beyond a stock block's | partition pass; top DRC passes on signoff's sample of 385 of 1,922 windows, LVS (traced to the pins) passes | 021, 018 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | both pass | 021, 018 |
| SLVT share | at most 32% of cells | partition 5.8%, top 9.0% | `check-vt` on 021, 018 |
| intake and dispatch throughput | at least 995 per 1,000 cycles | 1,000 and 1,000 | bench `workload` |
| steal loop | at most 12 cycles without contention | 10 and 10 (both uncontended cases) | `steal-latency`, bench `steal` |
| ownership, flow order, exactly once | every run | every bench run passes at both levels | 017, 018 |
| gate-level runs | every run on the final netlists | partition 24 of 24; top 24 of 24 | 021, 018 |
| coverage | 90% of lines and branches | partition 100% and 100% (2 points excluded with reasons); top 100% and 100% with its 3 points excluded (`signoff run --only coverage` at ee86674; 99.9% and 99.6% in run 018, whose configuration had lost the exclusions) | 021, `runs/verification.rst` |
| mutants | 85% of all, 70% of control | partition 29 of 30, 19 of 20; top 26 of 30, 18 of 20 | 021, 018 |
| scan | 36 chains, flushed by simulation on the final netlists | 36 of 36 chains flushed (32 of 1,982 to 1,983 flops, 3 of 1,852 to 1,853, 1 of 64) | `scan-sim` on 018 |
| four-state run | no unknown control output after reset | pass at both levels | `xcheck` on 021, 018 |
| memory BIST | all 48 SRAMs through the TAP, on the final netlist | pass: the gate-level `bist` run on the top's final netlist, with a defect in every SRAM | 018 |
| partition utilization | 54% | outline 137.16 x 96.12 um from the measured area at 54% (`doc/plan.rst`, RTL freeze); 60.7% after the tree and repair | 021 |
| channels, aspect | at most 12 um; 2:1 | 11.976 um; 617.76 x 308.88 um | `doc/top_floorplan.rst`, 018 |
| cells | about 21,000 a partition and 18,000 at the top | partition 29,742 and top 21,621, buffers and ties aside (limits plan 42,000 and 36,000) | 021, 018 |

## Status

The partition `wss_cluster` is signed off: SIGNOFF PASS in the third pass
(run 021, commit ee86674), built from synthesis in a clean clone by `make
signoff`. The top `wss_top` is not signed off yet: in the third pass its first
whole `signoff run` passed every check it finished, electrical failing only on
a pending row that the run showed closed, and was stopped in DRC; a second
whole run on the same build with that row removed had passed every check but
`drc`, `levels` and `record` when this was committed (run 022). RTL freeze is
declared at commit 7485068 (`doc/plan.rst`, RTL freeze, with the outline's
derivation).

Closed: everything at the partition level; at the top with the partition's
views, setup (+43.5 ps) and hold (+5.4 ps), clock slew and port register skew,
slew and capacitance, drop, the gate-level runs and memory BIST on the final
netlist, scan (36 chains flushed), the four-state run, LVS, SLVT share,
coverage (100% of lines and branches) and mutants; across both levels, hold,
port register skew and the summed drop; the steal loop.

Open (each in `signoff/pending` with its figure):

* Flat timing of both levels misses setup by 4.0 ps on 21 completion valid
  inputs (run 023; -13.2 ps on 120 ready inputs in run 019). The top flow
  repairs the ready inputs against the flat derate; extending that to
  `pp_cpl_valid`, `pp_cpl_data` and `egr_ready` is the next change.
* The top's verdict: its DRC and the `levels` check had not finished in the
  third pass at this commit (row `wss_top:levels`).
* The locked limits plan twice the requirement's cell estimates; they are kept
  unchanged, and the row `cells_limit` says so.

The figures are those of the runs named in the table; this README was brought
up to date in the commit that adds run records 022 and 023.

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

`make signoff` runs outside CI. From a clean clone of commit 024f744 it
rebuilt the partition and signed it off with every figure equal to run 017's
(signoff's record check passed at six threads against ten), and the top up to
global route with the figures of run 018; it was stopped in the top's detailed
route (run 020). From a clean clone of commit ee86674 (the third pass) it
rebuilt the partition and signed it off (run 021; 75 minutes to the views, 60
of them in detailed routing, and 17 minutes of signoff), then was killed in the
top's detailed route when the two runs' routers (about 21 GB each) outran the
machine's 47 GB; it was started again in the same folder, which took it on from
the top's detailed route, and ran every step to its verdict: 11 of 13 steps
passed; `signoff_wss_top` failed because its run was stopped in DRC (run 022)
and `flat_timing` failed at -4.0 ps (run 023). The top's detailed routing
needs about 21 GB and runs one at a time.
