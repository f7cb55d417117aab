# Floe-GSO

Floe-GSO is the geometry-shader output ring of a tile-based mobile GPU. It
forms the vertices that the shader cores emit into triangle strips, compresses
each primitive into SEC-DED protected 128-bit lines and keeps them in a ring of
1,024 lines on chip, with overflow in L2. For every tile pass that the tiler
asks for, it finds the primitives whose tile box holds the tile, reads their
lines back, corrects and decompresses them, and sends the vertices to
rasterizer setup. It is one flat block, `floe_gso`, on ASAP7 with M8 and M9
removed, with a 1.06 GHz core clock and eight SRAM macros.

![Routed floe_gso, run full-3](doc/images/routed.png)

The design is **not signed off**. The last full sign-off run, full-3, took
the RTL of commit 9b2694d through every stage to a routed GDS and the full
sign-off run (`make -j2 signoff`, stage inputs of commit b005670, build r9).
`signoff run` ended in SIGNOFF FAIL on two checks:

- slack: setup -75.3 ps at SS on 93 endpoints (TNS 0.90 ns), at the enables
  of the line packer's clock gates, and hold -8.5 ps at FF on two scan-in
  port paths. Both stand in `signoff/pending`.
- gatesim: one gate-level run of the synthesized netlist (test=batches at
  seed 2) read a ring slot from L2 that was never spilled. The cause was the
  priority of the refill pointer in the space manager, fixed in commit
  d0c4c10. The bench run of test=batches now uses traffic that reaches the
  same case and fails on the old RTL (runs/refill-priority.rst). With the fix
  the synthesized netlist passes all 12 gatesim runs, and no final netlist
  has been judged yet.

Since full-3 the tree stage clones the clock gates per group of 20
registers, clocks each clone as a leaf and delays the gates whose enables
still miss (doc/plan.rst, Clock tree). Run r11 took the fixed RTL (stage
inputs of commit 6f00096, build r11) through global routing. Setup after
the tree and its repair went from -123.4 ps in full-3 to -30.7 ps, and at
global routing from -92.5 ps to -75.0 ps (TNS -2.6 ns), with no overflow.
r11 was not routed in detail, because setup at global routing was still far
from met. A trial of the global-route stage with a setup repair added
(r11-grt, on r11's tree) ended at -4.6 ps (TNS -6 ps), hold +6.7 ps at FF
and no overflow, and the stage now repairs setup (commit ea2eaab,
runs/tree-1.rst). Run r12, the flow of that commit on the same RTL (build
r12), gave the same figures through global routing and was stopped as
detailed routing began.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. The
bench, mutant and coverage figures come from `signoff run --only
lock,design,bench,mutants,coverage,size` at commit 621126d (build
r11-rtlchecks2), with the space manager fix and the new batches traffic. Run
full-3 is RTL commit 9b2694d with the stage inputs of commit b005670
(build r9), and run r11 is RTL commit d0c4c10 with the stage inputs of
commit 6f00096 (build r11), stopped after global routing.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written per cycle | at least 1.0 | 1.000; 1.000 during and after refill | bench `test=workload`, commit 621126d |
| Vertices binned per cycle | at least 1.0 | 1.000; 1.000 after refill (0.053 during refill, while the binner reads spilled lines from L2) | bench `test=workload`, commit 621126d |
| First vertex of a pass | at most 11 cycles | 10 | bench `test=latency`, commit 621126d |
| Bench runs | all pass | 12 of 12 | bench, commit 621126d |
| Mutants caught | 85% overall, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%); survivors listed in doc/design_review.rst | signoff mutants, commit 621126d |
| Line and branch coverage | at least 90% | 99.2% lines, 98.1% branches | signoff --only coverage, commit 621126d (full-3 the same) |
| Cells | about 48,000 (estimate) | 108,245 synthesized in r11; 109,071 synthesized and 115,544 final in full-3 | r11, full-3 |
| SLVT share of cells | at most 28% | 12.1% synthesized, 7.4% final | full-3 |
| Utilization, outline | 52%, 1.6 : 1 | 52.5% at floorplan (frozen outline), 58.1% final; core 248.40 x 155.52 um, die 252.72 x 159.84 um (40,395 um2) | place-6, full-3 |
| Setup at SS, after the tree and its repair | met | -30.7 ps func (TNS -208 ps); full-3 -123.4 ps | r11 |
| Setup at SS, global route | met | -4.6 ps func (TNS -6 ps), overflow 0, with the stage's new setup repair (r11-grt); -75.0 ps without it (r11); full-3 -92.5 ps | r11-grt, r11 |
| Setup and hold signed off at SS, TT and FF, both modes | met | setup -75.3 ps (func, SS, 93 endpoints); hold -8.5 ps FF, -5.8 ps TT, -3.4 ps SS (2 scan-in port paths); all else met | full-3 sign-off |
| DRC and LVS on the GDS; router markers | clean | DRC, LVS and routing pass; 0 router markers | full-3 sign-off |
| Static IR drop per rail | at most 3% | VDD 2.50% (17.5 mV), VSS 1.96% (13.7 mV) | full-3 sign-off |
| Power on the workload | -- | 136.0 mW, of it 67.6 mW in the SRAMs and 19.1 mW in the clock network (19.4 mW in full-2) | full-3 sign-off |
| Slew, capacitance, fanout, port buffers | met | met; every port has a buffer | full-3 sign-off |
| Clock slew at TT | at most 60 ps | 43.3 ps (137.6 ps in full-2) | full-3 sign-off |
| Hold buffers after the tree | -- | 4,428 in r11 (2,516 in full-3, 8,431 in full-2) | r11 |
| clk_core register insertion and skew, SS | mean 300 ps, skew 60 ps (doc/plan.rst) | mean 334.6 ps (290.4 to 388.9), skew 98.5 ps; SRAM clock pins 19.5 ps after the register mean (full-2: 348.5 ps, 88.1 ps, 36.3 ps); targets missed | full-3, `make signoff` |
| Geometry above M7 | none | none | full-3, `make signoff` |
| Scan shift through every chain | passes | passes, 16 chains, 15,902 flops | full-3, `make signoff` |
| Recycle loop | one cycle, no exception | single-cycle, +101.6 ps at SS, no exception | full-3, `make signoff` |

The synthesized design is about twice the specification's estimate of
48,000 cells. runs/synth-1.rst gives the breakdown and why READ_LANES stays
at 2. The locked limits plan for 96,000 cells and allow 1.5 times that, so
the size check passes. The vertex decompressor's select copies (doc/plan.rst,
Changes after freeze) added about 10,500 cells.

The project's own checks (scan shift through every chain, SLVT share, grid
share of the M6 and M7 tracks, geometry above M7, the recycle loop and the
layout figures) run in `make signoff` after the sign-off run and write their
misses to `signoff/pending` under keys without a colon. Each was seen to fail
on a bad input (runs/own-checks.rst). Their results on full-3 are in
runs/full-3.rst. `make ir-maps` paints the IR map of the last sign-off run
(scripts/ir_map.py), and runs/images holds those of full-2 and full-3.

## Open items

- Setup is not met in any signed-off run. With the global-route setup
  repair, r11's tree misses by 4.6 ps at SS in the flow's global-route
  view; before it the misses lay at the vertex decompressor's window and
  chunk registers and at the line packer's record_out_gate enables.
- No run after full-3 has been routed in detail, extracted or signed off, so
  the hold, clock, IR and gate-level figures of the new tree and of the
  fixed RTL are not measured.
- The ECO stage now repairs by default, but no run has yet routed one of its
  repairs to the end.
- The clk_core skew target of 60 ps in doc/plan.rst predates the delay
  chains, which spread the register arrivals on purpose (137.4 ps at SS
  after r11's tree stage, in the flow's view).
- `make ci` is projected at about 30 minutes against an aim of 20
  (runs/ci-2.rst), and synthesis is now its longest step.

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
| `scripts/` | the project's own checks, the hand-off read-back and the IR map |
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
step, and runs/ci-2.rst the change that cut global placement to about a
third of its time.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | the Murphi models of the ring protocol (outside CI) |
| `make synth` | synthesis |
| `make flow` | every stage through detailed placement and its timing report |
| `make -j2 signoff` | every stage to GDS, the full sign-off run beside the hand-off views, then the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the `signoff` command writes |
| `make eco` | the timing repair on the routed database, run when extracted setup or hold misses; `ECO_REPAIR=0` passes the database through. No run has yet routed a repair to the end (runs/eco-1.rst) |
