# Floe-GSO

Floe-GSO is the geometry-shader output ring of a tile-based mobile GPU. It
forms the vertices that the shader cores emit into triangle strips, compresses
each primitive into SEC-DED protected 128-bit lines and keeps them in a ring of
1,024 lines on chip, with overflow in L2. For every tile pass that the tiler
asks for, it finds the primitives whose tile box holds the tile, reads their
lines back, corrects and decompresses them, and sends the vertices to
rasterizer setup. It is one flat block, `floe_gso`, on ASAP7 with M8 and M9
removed, with a 1.06 GHz core clock and eight SRAM macros.

![Routed floe_gso, run full-7](doc/images/routed.png)

The design is **signed off** in run full-7: `signoff run` ended in SIGNOFF
PASS for `floe_gso` (29 checks passed, none open, `signoff/pending`
empty). Full-7 is the RTL of commit d0c4c10 taken to a routed GDS with the
stage inputs of commit 4973a21 (build r14, run full-6) and, from the routed
database on, the ECO stage of commit e06900f (build r14e). runs/full-6.rst
records both runs. Full-6, the same flow with an ECO round that repaired
only timing, ended in SIGNOFF FAIL with setup and hold met but 43 pins of
one 112-load net over the slew limit; full-7's ECO repaired them from the
extraction with 4 buffers.

Full-7's sign-off was run by `make signoff-run` with the earlier stages
held (`make -o`), and its hand-off views and the project's own checks by
the same targets that `make signoff` runs, one after another; all of them
pass (listed under Targets). Release 1.0 (below) is the same flow from a
clean checkout in one `make -j2 signoff`, and it signed off too.

## Release 1.0

Release 1.0 is commit 33d41c7. From a clean clone of it with an empty
build folder, `make -j2 signoff SIGNOFF_ARGS=--record`, with the late stages
on 8 threads pinned to cores 8-14, ran every stage to GDS, the sign-off run,
the hand-off views with their read-back, and the project's own checks. The
verdict was **SIGNOFF PASS** for `floe_gso` (27 passed; lock and record not
applicable, since the clone had no locked limits beside it and `--record`
writes the figures instead of comparing them). All own checks passed and
`signoff/pending` stayed empty. Its figures equal full-7's, so the table
below holds for the release. runs/release-1.0.rst records the run and its
stage times, and `runs/signoff.csv` holds its figures.

A second clean clone, of commit 94718ca, ran the plain `make signoff` with
the default thread counts and the locked limits beside it. It ended in
**SIGNOFF PASS** (29 passed, lock and record among them), so the record
check held every figure to `runs/signoff.csv` and release 1.0 rebuilds
unchanged (runs/release-1.0-rebuild.rst).

## Release 1.1 (not signed off)

Release 1.1 adds IRQ_STATUS.CORRECTED, IRQ_ENABLE bit 2 and ID 0x4753_0002
(doc/interface.rst) as a functional ECO on release 1.0's final database.
The RTL and testbench changes are patches in `eco/corrected_irq/`, and
`flow/scripts/eco_corrected_irq.tcl` adds 18 scan flip-flops, 77 gates and
160 delay buffers beside the register block without moving a start cell.
Its sign-off configuration is `signoff/floe_gso_corrected_irq.toml`. The
first full sign-off run of the ECO (runs/eco-corrected-irq.rst) ended in
SIGNOFF FAIL with 26 checks passed, rtl and gatesim among them. Hold misses
by 3.8 ps at FF on one new path, equivalence against the patched RTL's own
synthesis leaves 58 decoder registers undecided, and the ECO's own checks
have not run. Each stands in `signoff/pending`. Release 1.1 is not signed
off, and `make signoff` has not yet been run on both releases from one
clean checkout.

## Targets and results

Each figure names the run that made it; the records are in `runs/`. Run
full-7 is RTL commit d0c4c10 with the stage inputs of commit 4973a21 through
detailed routing (build r14, shared with run full-6) and the ECO, finish and
sign-off of commit e06900f (build r14e). Its sign-off run also gives the
bench, mutant and coverage figures, and the release run read the same
figures. Run full-4 is the last full pass before the clock gates were sized
(stage inputs of commit ea2eaab, build r12), and it ended in SIGNOFF FAIL.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written per cycle | at least 1.0 | 1.000; 1.000 during and after refill | full-7 sign-off, bench `test=workload` |
| Vertices binned per cycle | at least 1.0 | 1.000; 1.000 after refill (0.053 during refill, while the binner reads spilled lines from L2) | full-7 sign-off, bench `test=workload` |
| First vertex of a pass | at most 11 cycles | 10 | full-7 sign-off, bench `test=latency` |
| Bench runs | all pass | 17 of 17 items | full-7 sign-off |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | full-7 sign-off |
| Mutants caught | 85% overall, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%); survivors listed in doc/design_review.rst | full-7 sign-off |
| Line and branch coverage | at least 90% | 99.2% lines, 98.1% branches | full-7 sign-off |
| Cells | about 48,000 (estimate) | 108,245 synthesized, 117,965 placed in the final database | full-7 |
| SLVT share of cells | at most 28% | 12.4% synthesized, 8.0% final | full-7 |
| Utilization, outline | 52%, 1.6 : 1 | 52.5% at floorplan (frozen outline), 58.6% final; core 248.40 x 155.52 um, die 252.72 x 159.84 um (40,395 um2) | place-6, full-7 |
| Setup at SS, after the tree and its repair | met | -33.9 ps func (TNS -162 ps); full-4 -30.7 ps | full-6 |
| Setup at SS, global route | met | -10.4 ps func (TNS -14 ps), overflow 0; full-4 -4.6 ps | full-6 |
| Setup and hold signed off at SS, TT and FF, both modes | met | setup +5.6 ps (func, SS), hold +5.5 ps (FF); full-6 +0.2 and +3.2 ps; full-4 -9.5 and -2.1 ps | full-7 sign-off |
| ECO repair, routed | 0 router markers | 4 slew buffers, 14 nets routed again, 0 markers, in one round; the second round found all met | full-7 |
| DRC and LVS on the GDS; router markers | clean | DRC, LVS and routing pass; 0 router markers | full-7 sign-off |
| Static IR drop per rail | at most 3% | VDD 2.48% (17.4 mV), VSS 1.94% (13.6 mV) | full-7 sign-off |
| Power on the workload | -- | 133.5 mW, of it 67.6 mW in the SRAMs and 15.7 mW in the clock network (15.4 mW in full-4) | full-7 sign-off |
| Slew, capacitance, fanout, port buffers | met | met (full-6: slew up to 0.369 ns at 43 pins of one net; full-4: up to 0.370 ns at 24 to 63 pins) | full-7 sign-off |
| Clock slew at TT | at most 60 ps | 40.4 ps (full-4: 85.7 ps) | full-7 sign-off |
| Port skew, clk_core at SS | at most 47.2 ps (5% of the period) | 45.4 ps (full-4: 45.0 ps) | full-7 sign-off |
| Hold buffers after the tree | -- | 4,470 (4,428 in full-4, 8,431 in full-2) | full-6 |
| clk_core register insertion and skew, SS | mean 300 ps, skew 60 ps (doc/plan.rst) | mean 306.7 ps (251.1 to 386.1), skew 135.0 ps; SRAM clock pins 31.6 ps after the register mean; skew and SRAM targets missed, the skew on purpose (delay chains) | full-7, own check |
| Geometry above M7 | none | none | full-7, own check |
| Scan shift through every chain | passes | passes, 16 chains, 15,902 flops | full-7, own check |
| Recycle loop | one cycle, no exception | single-cycle, +144.2 ps at SS, no exception | full-7, own check |

The synthesized design is about twice the specification's estimate of
48,000 cells. runs/synth-1.rst gives the breakdown and why READ_LANES stays
at 2. The locked limits plan for 96,000 cells and allow 1.5 times that, so
the size check passes. The vertex decompressor's select copies (doc/plan.rst,
Changes after freeze) added about 10,500 cells.

The project's own checks (scan shift through every chain, SLVT share, grid
share of the M6 and M7 tracks, geometry above M7, the recycle loop and the
layout figures) run in `make signoff` after the sign-off run and write their
misses to `signoff/pending` under keys without a colon. Each was seen to fail
on a bad input (runs/own-checks.rst). Their results on full-7 are in the
table above, and the release run, which read the same, lists them in
runs/release-1.0.rst. `make ir-maps` paints the IR map of the
last sign-off run (scripts/ir_map.py), and runs/images holds those of
full-2, full-3, full-4 and full-7.

## Open items

- Setup and hold are met with little to spare (+5.6 ps at SS, +5.5 ps at
  FF in full-7). Full-6, without the ECO's four slew buffers, met setup by
  only 0.23 ps.
- The global-route estimate still misses some long or wide nets: in full-6
  one 112-load net read 369 ps at FF once extracted and was under the 30 %
  slew margin by the estimate. The ECO stage repairs such misses from the
  extraction; the estimate itself was not corrected.
- Two leaf buffers of the clk_fabric tree stay over the tree stage's slew
  limit by the estimate (57.2 and 62.8 ps at SS), driving gate clock pins
  along 96 to 135 um. Sign-off's clock slew check passed (40.4 ps at TT),
  and from its pin count it does not judge gate clock pins; that was
  inferred, not read in its documentation.
- The clk_core whole-tree skew target of 60 ps in doc/plan.rst predates the
  delay chains, which spread the register arrivals on purpose (135.0 ps at
  SS in full-7's sign-off). Port skew, which sign-off bounds, is 45.4 ps
  against 47.2 ps.
- The locked limits plan 96,000 cells, against about 48,000 in the
  requirements; the design has 108,245 synthesized cells.
- Signoff's equivalence proof of surviving mutants stops in yosys-abc on an
  internal assertion (full-7 as in full-4), so no survivor was tried for
  equivalence; the mutant check passes on the counts alone.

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
| `ci-eco-bench` | 0-6, after `ci-bench` | `make eco-sources`, then `signoff run signoff/floe_gso_corrected_irq.toml --only design,bench` on the patched copy of release 1.1 |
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
the placed design one after another. `make ci` ends with the time of each
step and stage on the machine that ran it. From a clean clone on this
machine it took 853 s (run ci-3a), with synthesis at 267 s and placement at
393 s the longest steps, against the aim of 20 minutes (runs/ci-3.rst).
runs/ci-1.rst and runs/ci-2.rst record the earlier changes that brought it
there.

The release command, which builds the block from a clean checkout and signs
it off, is:

    make signoff

It runs every stage to GDS, the sign-off run, the hand-off views with their
read-back and the project's own checks, whose misses go to
`signoff/pending`. Every stage runs on 8 threads, the late ones pinned to
cores 0-7 (`LATE_CPUS` moves them). These are the thread counts that built
release 1.0, and each stage counts its thread count among its inputs, so a
stage built at another count runs again. `make -j2 signoff` runs the
sign-off run beside the hand-off views and gives the same results sooner.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the `signoff`
command writes. Release 1.0 was built on cores 8-14 (runs/release-1.0.rst),
and a clean run of plain `make signoff` on these defaults has not been made
yet.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | the Murphi models of the ring protocol (outside CI) |
| `make synth` | synthesis |
| `make flow` | every stage through detailed placement and its timing report |
| `make signoff-run` | every stage to GDS and the full sign-off run alone, into `build/signoff/full/` |
| `make eco` | the repair on the routed database in two rounds, each run when extracted setup, hold, slew or load misses: repair from the extraction, route the touched nets, then the nets that router markers name, and the whole die only if markers remain; `ECO_REPAIR=0` passes the database through. Full-7 routed its repair with 0 markers (runs/full-6.rst) |
