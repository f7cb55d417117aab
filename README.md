# Floe-GSO

Floe-GSO is the geometry-shader output ring of a tile-based mobile GPU. It
forms the vertices that the shader cores emit into triangle strips, compresses
each primitive into SEC-DED protected 128-bit lines and keeps them in a ring of
1,024 lines on chip, with overflow in L2. For every tile pass that the tiler
asks for, it finds the primitives whose tile box holds the tile, reads their
lines back, corrects and decompresses them, and sends the vertices to
rasterizer setup. It is one flat block, `floe_gso`, on ASAP7 with M8 and M9
removed, with a 1.06 GHz core clock and eight SRAM macros.

![Placed floe_gso of the frozen RTL, run place-7](doc/images/placed.png)

The design is **not signed off**. The frozen RTL (commit 6695cc9) has been
taken through every stage to a routed GDS and the full sign-off run (run
full-2, flow commit b1a55d3): `signoff run` ended in SIGNOFF FAIL with 24
checks passed, DRC, LVS and routing among them, and four failed: slack
(setup -88.6 ps at SS, hold -0.8 ps at FF), electrical (slew at one
high-fanout net, 136 ports without a buffer), clocks (clock slew
over 60 ps at 22 register clock pins, judged at TT) and ir (4.9% against 3%). Each miss stands in
`signoff/pending` with its figure and cause, and runs/full-2.rst gives the
diagnosis. The flow has since taken port buffers and a slew margin in every
design repair (commit 2e09f45, judged at global route in trial r8, -74.7 ps
against -94.6 ps); it has not yet been routed or signed off. The RTL is
frozen with the outline below (doc/plan.rst, RTL freeze).

![Routed floe_gso, run full-2](doc/images/routed.png)

## Targets and results

Each figure names the run that made it; the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written per cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 6695cc9 |
| Vertices binned per cycle | at least 1.0 | 1.000 | bench `test=workload`, commit 6695cc9 |
| First vertex of a pass | at most 11 cycles | 10 | bench `test=latency`, commit 6695cc9 |
| Bench runs | all pass | 12 of 12, `l2_errors` also at seeds 2 to 7 | bench, commit 6695cc9 |
| Mutants caught | 85% overall, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%) | signoff mutants, commit 6695cc9 |
| Line and branch coverage | at least 90% | 99.3% lines, 98.1% branches | signoff coverage, commit 6695cc9 |
| Cells | about 48,000 (estimate) | 98,519 synthesized, 103,906 placed, 110,150 final | place-7, full-2 |
| SLVT share of cells | at most 28% | 13.0% synthesized, 7.5% placed, 7.5% final | place-7, full-2 |
| Utilization, outline | 52%, 1.6 : 1 | 52.5% at floorplan, 56.5% final; core 248.40 x 155.52 um, die 252.72 x 159.84 um | place-6 (frozen), full-2 |
| Setup at SS 0.63 V 100 C, placed | WNS no worse than -47 ps (5% of 943.4 ps) | -0.3 ps func (1 endpoint), +1,567 ps shift | place-7 (flow 848e030, RTL 6695cc9) |
| Setup at SS, after the tree and its repair | met | -13.0 ps func | full-2 |
| Setup at SS, global route | met | -94.6 ps func | full-2 |
| Setup and hold signed off at SS, TT and FF, both modes | met | setup -88.6 ps (func, SS, 364 endpoints); hold -0.8 ps (FF, 5 scan-in pins); all else met | full-2 sign-off |
| DRC and LVS on the GDS; router markers | clean | DRC, LVS and routing pass; 0 router markers | full-2 sign-off |
| Static IR drop per rail | at most 3% | VDD 4.89%, VSS 4.39% (at the record SRAMs) | full-2 sign-off |
| Power on the workload | -- | 132.9 mW | full-2 sign-off |
| Slew and capacitance, port buffers | met | slew over 0.32 ns at 8 pins (SS) to 92 (FF) on one net; 136 ports without a buffer; clock slew at TT over 60 ps at 22 pins | full-2 sign-off |
| Geometry above M7 | none | none | full-2, `make signoff` |
| Scan shift through every chain | passes | passes, 16 chains, 15,776 flops | full-2, `make signoff` |
| Recycle loop | one cycle, no exception | single-cycle, +45.9 ps at SS, no exception | full-2, `make signoff` |
| Clock skew, clk_core registers | -- | 88.1 ps at SS, 52.5 ps at FF (extracted) | full-2, `make signoff` |

The synthesized design is about twice the specification's estimate of
48,000 cells. runs/synth-1.rst gives the breakdown and why READ_LANES stays
at 2. The locked limits plan for 96,000 cells, so the size check itself is
not at risk.

The project's own checks (scan shift through every chain, SLVT share, grid
share of the M6 and M7 tracks, geometry above M7, the recycle loop and the
layout figures) run in `make signoff` after the sign-off run and write their
misses to `signoff/pending` under keys without a colon. Each was seen to fail
on a bad input (runs/own-checks.rst). Their results on full-2 are in
runs/full-2.rst.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`interface.rst`), plan with floorplan and clocking (`plan.rst`), review table, integration notes |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking testbench and the project's own SRAM models |
| `model/` | reference model, case generator and the Murphi models of the ring protocol |
| `tests/cases/` | test inputs and expected outputs, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | platform derivation, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and records |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, which alone decides SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and, for `make model` only, rumur. The ASAP7 platform comes
from `$FLOW_HOME/platforms/asap7` and is derived into `build/platform` by
`make platform`.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off of the RTL beside the flow, each branch on cores of its
own of the 15-core CI machine. The four checks of the placed design start
together once placement is done.

| Step | Cores | What it runs |
| --- | --- | --- |
| `ci-bench` | 0-6 | `signoff run signoff/floe_gso.toml --only lock,design,bench,mutants,coverage` |
| `ci-place` | 7-14, 8 threads | synthesis and every stage through global placement |
| `ci-func`, `ci-shift` | 12, 13 | `flow/scripts/ci_checks.tcl` in each mode: unconstrained endpoints, SDC queries that match nothing, exceptions, macros and supplies |
| `ci-floorplan` | 14 | `scripts/check_floorplan.tcl`, the floorplan and scan targets |
| `ci-early` | 0-11 | `signoff run --early` on the placed database |

Each step writes its log to `build/ci/STEP/`, and each sign-off run has its
own folder under `build/signoff/`. The branches run to their end even when
one of them fails (make -k), and a failed step prints the end of its log, so
a single run shows every failure. To run CI on another machine, you set the
core lists `CI_BENCH_CPUS`, `CI_FLOW_CPUS`, `CI_EARLY_CPUS`,
`CI_FUNC_CPUS`, `CI_SHIFT_CPUS` and `CI_FLOORPLAN_CPUS`. Each step takes as
many threads as its list has cores. `make ci-flow` still runs the checks of
the placed design one after another. runs/ci-1.rst gives the time of each
step.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | the Murphi models of the ring protocol (outside CI) |
| `make synth` | synthesis |
| `make flow` | every stage through detailed placement and its timing report |
| `make -j2 signoff` | every stage to GDS, the full sign-off run beside the hand-off views, then the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the `signoff` command writes |
| `make eco ECO_REPAIR=1` | the timing repair on the routed database, off by default (runs/full-2.rst says why) |
