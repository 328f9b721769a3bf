# Nene-WSS

Nene-WSS is the work-stealing packet scheduler of a 32-core SmartNIC. It takes
one 64-bit descriptor per cycle from the flow classifier, steers it by flow hash
to one of eight cluster partitions, and dispatches it to one of the four packet
processors of that cluster, or of an idle cluster that steals a batch of work.
Completions return to the flow's home cluster and leave its egress port in flow
order. The block is built in ASAP7 at 900 MHz as two hardened levels: the
partition `wss_cluster` (eight instances, six 128x64 SRAMs each) and the top
`wss_top`.

![routed cluster partition](doc/wss_cluster_route.png)

## Targets and measured results

Figures of the partition come from its whole `signoff run` on commit 4741571
(`runs/signoff.csv`, records in `runs/`), bench figures from `signoff run --only
bench,coverage,mutants` on commit 34850dc (`runs/verification.rst`), and the top's
from its placement run on commit 7012318 (`runs/007_top_place.rst`). The SRAM's kit
view is typical only, so every figure through an SRAM pin is an estimate.

| target | required | measured | where |
|---|---|---|---|
| core clock | 900 MHz (1.111 ns) at SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | partition routed: setup slack +6.8 ps in func, shift and mbist; top placed: +56.9 ps | partition signoff; run 007 |
| hold at FF and TT, 8 ps uncertainty | no negative slack | partition routed: +1.2 ps | partition signoff |
| intake throughput | at least 995 per 1,000 cycles | 1,000 | bench `workload` |
| dispatch throughput | at least 995 per 1,000 cycles | 1,000 | bench `workload` |
| steal loop | at most 12 cycles without contention | 10 (status counter 7) | bench `steal` |
| ownership, flow order, exactly once | every run | 12 of 12 runs pass | `make sim`, signoff bench |
| coverage | 90% of lines and branches | partition 100% / 99.71%, top 99.91% / 99.64% | `runs/verification.rst` |
| mutants | 26 of 30 and 14 of 20 | partition 29/30, 19/20; top 26/30, 18/20 | `runs/verification.rst` |
| SLVT share | at most 32% of cells | partition 7.1% | `scripts/check_vt_share.py` on the routed partition |
| partition utilization | 54% at RTL freeze | 53.9% placed with scan flops (outline 137.7 x 96.66 um) | run 001 |
| channels between partitions | at most 12 um | 11.988 um | `doc/top_floorplan.rst` |
| die aspect | 2:1 | 619.92 x 309.96 um | `doc/top_floorplan.rst` |
| static IR drop, partition share | 0.40% of 0.7 V at 1.0 times power | 0.539% VDD, 0.557% VSS at 20.8 mW | partition signoff (open) |
| static IR drop, top share | 1.75% | 1.15% in the grid-only run of the floorplan | run 005_top_grid_ir |
| clock slew at registers | 60 ps at TT | 76.6 ps on 34 of 7,929 flops | partition signoff (open) |
| DRC and LVS | no class of error beyond a stock block's | partition: pass | partition signoff |
| scan | 36 chains, flushed by simulation | partition: 4 chains of 1,982 to 1,983 flops flushed by `make scan-sim` | run 010 |
| cells | about 21,000 a partition, 18,000 at the top | partition 32,010 synthesized (window 24), top 30,821 placed | run table |

## Status

RTL is not yet frozen, and nothing is signed off. The partition is routed and
has had a whole sign-off run: 24 of its checks passed, and `gatesim`, `ir` and
`clocks` failed. The gate-level runs (`gatesim`) were stopped by a testbench-time
assertion in the top's RTL, which is fixed: all 24 pass on the same routed
database (`signoff run --only gatesim` on commit ce3d571). `ir` and `clocks` stay
open with their figures in `signoff/pending`. The top is synthesized
and placed, with its floorplan, power grid and bump sources; its clock tree,
routing, GDS and sign-off are not done. The project's own checks for flat timing
across the levels, the summed IR drop at 1.25 times power and port-register skew
across the levels are not written yet, since they need the routed top. The locked
limits plan twice the requirement's cell estimates, which is listed in
`signoff/pending` and left unchanged. CI does not route the partition, so its
early check of the top uses partition views written from the placed partition,
and `signoff` notes that paths through the partition are not judged there.

The figures above are from the commits named with them; the README itself was
last brought up to date at the commit that follows 339f4e9.

`make signoff` builds the partition to GDS and its views, runs `signoff` on it
and the project's own checks on its routed database, then places the top and
runs `signoff` on it, which reports the top's open items. It has not yet been
run end to end from a clean checkout: the partition's figures come from stage
runs of the same scripts.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the design plan, the interface specification, the protocol models, the design review table |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench (`tb/runs.txt` lists its runs), SRAM and clock-gate models, the scan shift bench |
| `model/` | Murphi models of the flow-order protocol and the Python reference model |
| `constraints/` | SDC of each level in each mode (`func`, `shift`, `mbist`) |
| `flow/` | the Tcl flow library (`flow/lib`) and the setup, floorplan, clock and ECO scripts of each block |
| `scripts/` | the project's own checks and scripts (floorplan checks, scan shift simulation, four-state simulation, Liberty copy for power) |
| `signoff/` | sign-off configuration of each level, the locked limits, and the pending list |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/` | model tests and the fault cases that the project's own checks must refuse |

## Building

The tools are the installed OpenROAD, OpenSTA, Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, ORFS's ASAP7 platform in `$FLOW_HOME`,
rumur (Debian package), Python 3.11 with pytest, and `signoff`, the project's
sign-off command. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs its packages and runs `make ci` |
| `make ci` | signoff's lock, design, bench and mutant checks at both levels, the model tests, the partition through global placement with its gate checks, `signoff run --early` at both levels, and the floorplan checks |
| `make sim` | every testbench run with Verilator |
| `make model` | both Murphi models (outside CI, about seven minutes) |
| `make synth floorplan place cts grt route final gds views` | the partition's flow, one database per stage |
| `make top-synth top-floorplan top-place` | the top's flow, with the partition's views |
| `make scan-sim xcheck` | scan shift through every chain, and the four-state run after reset |
| `make signoff` | both levels as far as their flows go, `signoff run` at each level, and the project's own checks |
