# Floe-GSO

Floe-GSO is the geometry-shader output ring of a tile-based mobile GPU. It
forms the vertices that the shader cores emit into triangle strips, compresses
each primitive into SEC-DED protected 128-bit lines and keeps them in a ring of
1,024 lines on chip, with overflow in L2. For every tile pass that the tiler
asks for, it finds the primitives whose tile box holds the tile, reads their
lines back, corrects and decompresses them, and sends the vertices to
rasterizer setup. It is one flat block, `floe_gso`, on ASAP7 with M8 and M9
removed, with a 1.06 GHz core clock and eight SRAM macros.

![Routed floe_gso, run full-4](doc/images/routed.png)

The design is **not signed off**. The last full sign-off run, full-4, took
the RTL of commit d0c4c10 through every stage to a routed GDS and the full
sign-off run (`make -j2 signoff`, stage inputs of commit ea2eaab, build
r12). `signoff run` ended in SIGNOFF FAIL. Gatesim, IR, DRC, LVS, routing
and 20 further checks pass. What misses:

- slack: setup -9.5 ps at SS on 2 endpoints in the vertex decompressor and
  hold -2.1 ps at FF on 5 write-data pins of ring bank 3. Both stand in
  `signoff/pending`. The ECO stage repaired both on the extracted
  database, but routing only the touched nets left 78 router markers, so
  full-4 was signed off without the repair.
- clocks: clock slew 85.7 ps at TT (limit 60 ps) at 46 register clock pins
  behind cloned clock gates that drive up to 20 registers over more than
  20 um.
- electrical: slew up to 0.370 ns (limit 0.32 ns) at 24 to 63 pins, on
  long single-load nets from NOR2x1 cells, on the end of scan chain 11 and
  on one 90-load net.

The ECO stage now routes the whole die again from its guides after the
repair (commit 1a4116f). On a copy of full-4's routed database (run full-5,
build r12b) it routed the 38 hold buffers and the pin swap with no router
marker. Extracted hold then met (+4.3 ps at FF), but setup at the same
register read -14.8 ps, so one round of repair does not close it. Full-5
was not signed off. runs/full-4.rst records both runs.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. Run
full-4 is RTL commit d0c4c10 with the stage inputs of commit ea2eaab
(build r12), signed off at commit 1a4116f, whose bench, RTL and
constraints are those of ea2eaab. Its sign-off run also gives the bench,
mutant and coverage figures. Run full-3 is RTL commit 9b2694d with the
stage inputs of commit b005670 (build r9).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written per cycle | at least 1.0 | 1.000; 1.000 during and after refill | full-4 sign-off, bench `test=workload` |
| Vertices binned per cycle | at least 1.0 | 1.000; 1.000 after refill (0.053 during refill, while the binner reads spilled lines from L2) | full-4 sign-off, bench `test=workload` |
| First vertex of a pass | at most 11 cycles | 10 | full-4 sign-off, bench `test=latency` |
| Bench runs | all pass | 12 of 12 | full-4 sign-off |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | full-4 sign-off (23 of 24 in full-3) |
| Mutants caught | 85% overall, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%); survivors listed in doc/design_review.rst | full-4 sign-off |
| Line and branch coverage | at least 90% | 99.2% lines, 98.1% branches | full-4 sign-off |
| Cells | about 48,000 (estimate) | 108,245 synthesized, 116,642 placed in the final database | full-4 |
| SLVT share of cells | at most 28% | 12.4% synthesized, 8.3% final | full-4 |
| Utilization, outline | 52%, 1.6 : 1 | 52.5% at floorplan (frozen outline), 58.2% final; core 248.40 x 155.52 um, die 252.72 x 159.84 um (40,395 um2) | place-6, full-4 |
| Setup at SS, after the tree and its repair | met | -30.7 ps func (TNS -208 ps); full-3 -123.4 ps | full-4 |
| Setup at SS, global route | met | -4.6 ps func (TNS -6 ps), overflow 0; full-3 -92.5 ps | full-4 |
| Setup and hold signed off at SS, TT and FF, both modes | met | setup -9.5 ps (func, SS, 2 endpoints); hold -2.1 ps at FF (5 SRAM write-data pins); all else met. full-3: -75.3 ps, -8.5 ps | full-4 sign-off |
| ECO repair, routed | 0 router markers | 78 markers when only the touched nets are routed again (full-4); 0 with the whole die routed again from its guides, then setup -14.8 ps and hold +4.3 ps extracted (full-5) | full-4, full-5 |
| DRC and LVS on the GDS; router markers | clean | DRC, LVS and routing pass; 0 router markers | full-4 sign-off |
| Static IR drop per rail | at most 3% | VDD 2.48% (17.4 mV), VSS 1.94% (13.6 mV) | full-4 sign-off |
| Power on the workload | -- | 132.9 mW, of it 67.6 mW in the SRAMs and 15.4 mW in the clock network (19.1 mW in full-3) | full-4 sign-off |
| Slew, capacitance, fanout, port buffers | met | slew missed at 24 to 63 pins, up to 0.370 ns against 0.32 ns; capacitance and port buffers met (full-3: all met) | full-4 sign-off |
| Clock slew at TT | at most 60 ps | 85.7 ps at 46 pins behind cloned clock gates (43.3 ps in full-3) | full-4 sign-off |
| Port skew, clk_core at SS | at most 47.2 ps | 45.0 ps | full-4 sign-off |
| Hold buffers after the tree | -- | 4,428 (2,516 in full-3, 8,431 in full-2) | full-4 |
| clk_core register insertion and skew, SS | mean 300 ps, skew 60 ps (doc/plan.rst) | mean 306.7 ps (249.9 to 386.6), skew 136.6 ps; SRAM clock pins 31.4 ps after the register mean (full-3: 334.6 ps, 98.5 ps, 19.5 ps); skew and SRAM targets missed, the skew on purpose (delay chains) | full-4, `make signoff` |
| Geometry above M7 | none | none | full-4, `make signoff` |
| Scan shift through every chain | passes | passes, 16 chains, 15,902 flops | full-4, `make signoff` |
| Recycle loop | one cycle, no exception | single-cycle, +146.3 ps at SS, no exception | full-4, `make signoff` |

The synthesized design is about twice the specification's estimate of
48,000 cells. runs/synth-1.rst gives the breakdown and why READ_LANES stays
at 2. The locked limits plan for 96,000 cells and allow 1.5 times that, so
the size check passes. The vertex decompressor's select copies (doc/plan.rst,
Changes after freeze) added about 10,500 cells.

The project's own checks (scan shift through every chain, SLVT share, grid
share of the M6 and M7 tracks, geometry above M7, the recycle loop and the
layout figures) run in `make signoff` after the sign-off run and write their
misses to `signoff/pending` under keys without a colon. Each was seen to fail
on a bad input (runs/own-checks.rst). Their results on full-4 are in
runs/full-4.rst. `make ir-maps` paints the IR map of the last sign-off run
(scripts/ir_map.py), and runs/images holds those of full-2, full-3 and
full-4.

## Open items

- Slack misses by 9.5 ps (setup) and 2.1 ps (hold) in full-4. The ECO
  stage's repair closes both in the estimate. With the whole die routed
  again it routes clean and closes hold (full-5), but setup at
  `u_vertex_decompressor.v_bits[162]` reads -14.8 ps after the new routes,
  so the stage needs a second round or a margin. No sign-off run has judged
  a repaired database yet.
- Clock slew at TT (85.7 ps against 60 ps): the clone groups of the clock
  gates are cut by count only. The tree stage must cut them by span too, or
  buffer them, and the flow must run again from the tree stage.
- Slew at 24 to 63 pins (up to 0.370 ns against 0.32 ns) on long
  single-load nets, the end of scan chain 11 and one 90-load net. The
  global-route estimate put them just under the 15 % slew margin of its
  repair, and extraction read up to 38 % more.
- The clk_core skew target of 60 ps in doc/plan.rst predates the delay
  chains, which spread the register arrivals on purpose (136.6 ps at SS in
  the sign-off run of full-4). Port skew, which sign-off bounds, is 45.0 ps
  against 47.2 ps.
- The ECO stage with the whole die routed again takes about as long as
  detailed routing (107 minutes on seven cores in full-5).
- `make ci` took 2,072 s at the last landing against an aim of 20 minutes
  (runs/ci-2.rst), and synthesis is its longest step.
- Release 1.0 is not cut, because no run has signed off.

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
