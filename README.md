# Nene-WSS

Nene-WSS is the work-stealing packet scheduler of a 32-core SmartNIC. It takes
one 64-bit descriptor per cycle from the flow classifier, steers it by flow hash
to one of eight cluster partitions, and dispatches it to one of the four packet
processors of that cluster, or of an idle cluster that steals a batch of work.
Completions return to the flow's home cluster and leave its egress port in flow
order. The block is built in ASAP7 at 900 MHz as two hardened levels: the
partition `wss_cluster` (eight instances, six 128x64 SRAMs each) and the top
`wss_top`, 619.92 x 309.96 um.

![routed top with its eight partitions](doc/wss_top_route.png)

## Targets and measured results

The partition's figures come from its whole `signoff run` on the rebuild of
commit f84ee87 (`runs/013_cluster_sram_clock_signoff.rst`), the top's from its
whole `signoff run` on commit fb051e7 (`runs/015_top_route_signoff.rst`), and
the figures across both levels from the project's own scripts on those two
signoff outputs (`runs/016_levels.rst`). Bench and mutant figures are those of
the same signoff runs, and `runs/verification.rst` describes the bench, its
coverage and the mutants. The SRAM's kit view is typical only, so every
figure through an SRAM pin is an estimate.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock, partition | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | setup +8.5 ps in func, shift and mbist | 013, f84ee87 |
| hold, partition | no negative slack at FF and TT, 8 ps uncertainty | +4.6 ps | 013, f84ee87 |
| core clock, top with partition views | as above | setup +17.3 ps at SS | 015, fb051e7 |
| hold, top with partition views | as above | -21.4 ps at FF on 54 endpoints, -9.7 ps at TT on 13, all processor ready inputs | 015, fb051e7 |
| timing across both levels (flat) | as above, every mode | setup -31.1 ps at SS (3,040 endpoints, all on the ready inputs), hold -11.9 ps at FF (-14.3 ps in shift) | 016, fb051e7 |
| processor ports | 720 ps in and out | met on every port but `pp_desc_ready` and `egr_ready` (flat timing above) | 016 |
| port register skew | within 5% of the period (55.6 ps) of the mean | partition 16.0 ps; across the eight partitions 19.7 ps; top's own port registers 86.2 ps (3 of 136 over) | 013, 016, 015 |
| clock slew at registers | 60 ps at TT | partition 36.6 ps; top 59.3 ps | 013, 015 |
| slew, capacitance | 320 ps | partition: 8 pins over at SS (322.3 ps), 25 at FF (328.5 ps); top: 373 pins over at SS (a tie net of 75 async set pins at 1.87 ns, crossbar outputs up to 530 ps) | 013, 015 |
| static IR drop, each level | partition 0.40%, top 1.75% of 0.7 V at 1.0 times power | partition 0.457% VDD (over), 0.300% VSS; top 0.345% | 013, 015 |
| static IR drop, both levels | 19 mV at 1.25 times the peak workload's power | 7.0 mV VDD, 5.2 mV VSS | 016 |
| power | peak workload window, SRAMs at 2.0 mW | partition 20.9 mW; top 170.4 mW with the eight partitions | 013, 015 |
| DRC and LVS | no class of error beyond a stock block's | partition pass; top DRC passes on signoff's sample of 385 of 1,922 windows, LVS (traced to the pins) passes | 013, 015 |
| routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | both pass | 013, 015 |
| SLVT share | at most 32% of cells | partition 7.0%, top 8.8% | `check-vt` on 013, 015 |
| intake and dispatch throughput | at least 995 per 1,000 cycles | 1,000 and 1,000 | bench `workload` |
| steal loop | at most 12 cycles without contention | 10 and 10 (both uncontended cases) | `steal-latency`, bench `steal` |
| ownership, flow order, exactly once | every run | 12 of 12 runs pass at both levels | signoff `bench` |
| gate-level runs | every run on the final netlists | partition 24 of 24; top 0 of 24 (partition assertions at the first edge) | 013, 015 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, 3 points excluded with reasons | signoff `--only coverage`, be40a70 |
| mutants | 85% of all, 70% of control | partition 29 of 30, 19 of 20; top 26 of 30, 18 of 20 | 013, 015 |
| scan | 36 chains, flushed by simulation on the final netlists | 36 of 36 chains flushed (32 of 1,982 to 1,983 flops, 3 of 1,852 to 1,853, 1 of 64) | `scan-sim` on 015 |
| four-state run | no unknown control output after reset | pass at both levels | `xcheck` on 013, 015 |
| memory BIST | all 48 SRAMs through the TAP, on the final netlist | partition's final netlist in the top's RTL: pass (`bist` with a defect in every SRAM); top's final netlist: stopped at the first clock edge with every gate-level run | 013 |
| partition utilization | 54% | 53.8% placed (outline 137.7 x 96.66 um) | 013 |
| channels, aspect | at most 12 um; 2:1 | 11.964 um; 619.92 x 309.96 um | `doc/top_floorplan.rst` |
| cells | about 21,000 a partition and 18,000 at the top | partition 29,619 and top 21,621, buffers and ties aside (limits plan 42,000 and 36,000) | 013, 015 |

## Status

Nothing is signed off, and RTL freeze is not declared. Both levels have been
taken through scan, clock trees, routing, GDS and a whole `signoff run`, and
every project check has run on the results (`runs/013` to `runs/016`). The
verdicts are SIGNOFF FAIL at both levels; every miss is listed with its figure
in `signoff/pending`.

Closed in this pass: the partition's setup (+8.5 ps) and clock slew
(36.6 ps); scan at both levels (36 chains flushed on the final netlists); the
four-state runs; routing without violations, DRC and LVS at both levels; the
top's drop (0.345%) and the drop of both levels summed at 1.25 times power
(7.0 mV of 19, maps in `doc/wss_top_ir_vdd.png` and
`doc/wss_cluster_ir_vdd.png`); port register skew across the partitions; SLVT
share; the steal loop; coverage with its exclusions; the top's crossings and
unread inputs, listed with their reasons.

Open:

* The processor ready inputs (`pp_desc_ready`, `egr_ready`) miss setup by
  31.1 ps in the flat timing of both levels and hold by 21.4 ps at the top,
  where the budget's register and the derate of the 580 ps clock path come
  together. The fix lies in the partition's budget and cell flavours for
  these inputs, and perhaps in a clock gate on the descriptor buffer's data.
* The top's gate-level runs stop at the first clock edge on partition
  assertions, which must wait until a reset has been seen: an RTL change,
  so freeze waits for it (`doc/plan.rst`, RTL freeze).
* Slew after extraction: a tie net on 75 TAP set pins and crossbar outputs at
  the top (373 pins), and 8 to 25 pins in the partition. The partition's
  route ECO for them stopped on a pin access fault (`runs/014`).
* The partition's drop on VDD, 0.457% against its 0.40% share, at a row end
  beside an SRAM where two clock buffers sit beyond the last strap.
* Three of the top's 136 port registers are clocked 86 ps early (limit
  55.6 ps).
* The top's figures are not in `runs/signoff.csv`, which needs a whole run
  with `--record`, and the top's abstract and Liberty views are not written.
* The locked limits plan twice the requirement's cell estimates; they are kept
  unchanged, and the row `cells_limit` says so.

The figures are those of the runs named in the table, on the commits given
there; this README was brought up to date at the commit that follows
23d71d3.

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
| `make top-gds top-image` | the top's flow to GDS with the partition's views and GDS |
| `make scan-sim xcheck check-vt steal-latency` | scan shift through every chain, the four-state run after reset, the SLVT share and the steal loop latency (each has a `-fault` target that must be refused) |
| `make flat-timing port-skew-levels ir-sum` | the checks across both levels on the two signoff outputs (`levels-faults` runs their fault cases) |
| `make signoff` | both levels to GDS, `signoff run` at each level, every own check, and one verdict |

`make signoff` runs outside CI. It has not been run end to end from a clean
checkout. Its steps were run one at a time in this pass, on the same build
folder: the partition from synthesis to views, its signoff and own checks, the
top from synthesis to GDS, its signoff and own checks, and the checks across
both levels. On 15 cores the partition took 65 minutes to its views (51 of
them in detailed routing), the top 22 minutes from synthesis to placement and
64 from its clock tree to GDS, and the top's signoff 52 minutes, most of them
in DRC.
