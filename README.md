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

Release 1.0 of the design is **signed off**: `signoff run` ended in
SIGNOFF PASS for `floe_gso` in run full-7 (29 checks passed, none open) and
again in the release runs below. Full-7 is the RTL of commit d0c4c10 taken
to a routed GDS with the stage inputs of commit 4973a21 (build r14, run
full-6) and, from the routed database on, the ECO stage of commit e06900f
(build r14e). runs/full-6.rst records both runs. Full-6, the same flow with
an ECO round that repaired only timing, ended in SIGNOFF FAIL with setup and
hold met but 43 pins of one 112-load net over the slew limit; full-7's ECO
repaired them from the extraction with 4 buffers.

Release 1.1, a functional ECO on release 1.0 that adds the corrected-error
interrupt, is **not signed off**. Every check of its own sign-off
configuration passes but equiv, which the `signoff` command cannot decide on
58 parity trees; that item stands open under a `tool:` row in
`signoff/pending`, with the project's own proof in its place (below).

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
164 delay buffers beside the register block without moving a start cell.
Its sign-off configuration is `signoff/floe_gso_corrected_irq.toml`, with
release 1.0's final database as the start of its frozen check.

![New cells of release 1.1 in red, run eco-irq-2](doc/images/eco-window.png)

A clean clone ran `make signoff ECO_SIGNOFF_ARGS=--record`, which rebuilt
release 1.0 and signed it off again (SIGNOFF PASS, 29 passed, its record
check holding every figure), and then built and judged release 1.1 (run
release-1.1, runs/release-1.1.rst). Release 1.1's sign-off ended in
**SIGNOFF OPEN** with 28 checks passed and equiv open: setup +2.2 ps at SS,
hold +5.5 ps at FF, DRC, LVS, IR drop, the bench with the new tests, gatesim
on the ECO netlist, rtl against the patched RTL, the frozen check and the
ECO's targets (259 cells added, none moved, resized or removed, 489 nets
routed again against a plan of 618) all passed. equiv leaves 58 SEC-DED
parity trees undecided between the ECO netlist and the patched RTL's own
synthesis. That is a limit of the `signoff` command's proof engine, so it
stands open in `signoff/pending` under a `tool:` row, and the project's
`make xor-cones` proves those 58 registers equal with BDDs in its place.
Release 1.1 is therefore **not signed off**. Every own check of release
1.1 passed. The clone was moved during the run to a commit that changed
only `signoff/pending` and the ECO configuration's except list, as the
record says.

## Targets and results

The table gives release 1.1's figures. Each names the run that made it, and
the records are in `runs/`. Run release-1.1 built both releases from a
clean clone (runs/release-1.1.rst), and its release 1.1 sign-off gives the
bench, mutant and coverage figures of the patched RTL; run eco-irq-2, the
same ECO flow on another build of release 1.0, read the same figures. The
stage figures before the ECO are release 1.0's, which release-1.1 and
full-6 share. Release 1.0's sign-off figures are in runs/release-1.0.rst
and runs/full-6.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written per cycle | at least 1.0 | 1.000; 1.000 during and after refill | release-1.1 sign-off, bench `test=workload` |
| Vertices binned per cycle | at least 1.0 | 1.000; 1.000 after refill (0.053 during refill, while the binner reads spilled lines from L2) | release-1.1 sign-off, bench `test=workload` |
| First vertex of a pass | at most 11 cycles | 10 | release-1.1 sign-off, bench `test=latency` |
| IRQ_STATUS.CORRECTED | raised once for a corrected error with and without the enable, once at a saturated counter, kept by a clear at the same control edge as an increase; cfg_irq follows IRQ_ENABLE bit 2; ID reads 0x4753_0002 | passes (`+test=ring_full +then=irq_corrected`); the same checks fail on release 1.0's RTL | release-1.1 sign-off, bench |
| Bench runs | all pass | 17 of 17 items | release-1.1 sign-off |
| Gate-level runs, synthesized and final netlists | all pass | 24 of 24 | release-1.1 sign-off |
| Mutants caught | 85% overall, 70% in control | 28 of 30 (93.3%), 18 of 20 (90%); survivors listed in doc/design_review.rst | release-1.1 sign-off |
| Line and branch coverage | at least 90% | 99.2% lines, 98.2% branches | release-1.1 sign-off |
| Cells | about 48,000 (estimate) | 108,876 synthesized from the patched RTL, 118,224 placed in the final database (117,965 in release 1.0) | release-1.1 |
| SLVT share of cells | at most 28% | 11.7% synthesized, 8.0% final | release-1.1 |
| Utilization, outline | 52%, 1.6 : 1 | 52.5% at floorplan (frozen outline), 58.7% final; core 248.40 x 155.52 um, die 252.72 x 159.84 um (40,395 um2) | place-6, release-1.1 |
| Setup at SS, after the tree and its repair | met | -33.9 ps func (TNS -162 ps) | full-6, release-1.1 |
| Setup at SS, global route | met | -10.4 ps func (TNS -14 ps), overflow 0 | full-6, release-1.1 |
| Setup and hold signed off at SS, TT and FF, both modes | met | setup +2.2 ps (func, SS), hold +5.5 ps (FF); release 1.0 +5.6 and +5.5 ps | release-1.1 sign-off |
| ECO of release 1.1 | no start cell moved, resized or removed; at most 259 cells added and 618 nets routed again (the plan in runs/eco-corrected-irq.rst) | 0 moved, resized or removed; 259 added; 489 nets routed again; 0 router markers | release-1.1 sign-off, frozen |
| Equivalence of the ECO netlist with the patched RTL's synthesis | proved | 15,866 of 15,924 next states, ports, outputs, clocks, resets and macro inputs proved; 58 parity trees undecided by the tool and proved by `make xor-cones` | release-1.1 sign-off, own check |
| DRC and LVS on the GDS; router markers | clean | DRC, LVS and routing pass; 0 router markers | release-1.1 sign-off |
| Static IR drop per rail | at most 3% | VDD 2.48% (17.4 mV), VSS 1.94% (13.6 mV) | release-1.1 sign-off |
| Power on the workload | -- | 133.5 mW, of it 67.6 mW in the SRAMs and 15.7 mW in the clock network | release-1.1 sign-off |
| Slew, capacitance, fanout, port buffers | met | met | release-1.1 sign-off |
| Clock slew at TT | at most 60 ps | 40.4 ps | release-1.1 sign-off |
| Port skew, clk_core at SS | at most 47.2 ps (5% of the period) | 45.5 ps | release-1.1 sign-off |
| Hold buffers | -- | 4,470 after the tree (full-6), and 164 delay buffers in the ECO | full-6, release-1.1 |
| clk_core register insertion and skew, SS | mean 300 ps, skew 60 ps (doc/plan.rst) | mean 306.9 ps (251.3 to 386.2), skew 134.9 ps; SRAM clock pins 31.6 ps after the register mean; skew and SRAM targets missed, the skew on purpose (delay chains) | release-1.1, own check |
| Geometry above M7 | none | none | release-1.1, own check |
| Scan shift through every chain | passes | passes, 16 chains, 15,920 flops | release-1.1, own check |
| Recycle loop | one cycle, no exception | single-cycle, +144.2 ps at SS, no exception | release-1.1, own check |

The synthesized design is about twice the specification's estimate of
48,000 cells. runs/synth-1.rst gives the breakdown and why READ_LANES stays
at 2. The locked limits plan for 96,000 cells and allow 1.5 times that, so
the size check passes. The vertex decompressor's select copies (doc/plan.rst,
Changes after freeze) added about 10,500 cells.

The project's own checks (scan shift through every chain, SLVT share, grid
share of the M6 and M7 tracks, geometry above M7, the recycle loop and the
layout figures) run in `make signoff` after the sign-off run and write their
misses to `signoff/pending` under keys without a colon. Each was seen to fail
on a bad input (runs/own-checks.rst). `make signoff` runs them on release
1.1 too, with `make xor-cones` added, and the table above gives release
1.1's results. Release 1.0's are in runs/release-1.0.rst. `make ir-maps` paints the IR map of the
last sign-off run (scripts/ir_map.py), and runs/images holds those of
full-2, full-3, full-4 and full-7.

## Open items

- Release 1.1 is not signed off. equiv leaves 58 next states undecided, the
  SEC-DED parity trees of the two decoders, the two encoders and the ring
  store's staging check bits. The ECO netlist keeps release 1.0's synthesis
  of those trees, and the patched RTL's own synthesis decomposes them
  differently (a one-constant change to the RTL changed 70% of the register
  cones). `signoff/pending` holds it as a `tool:` row, and `make xor-cones`
  proves the 58 registers equal with BDDs, with leaves matched by name
  (three unnamed flip-flops by the net they drive). It does not replace
  equiv's proof of clocks, resets and outputs, which passed.
- Release 1.1 lost 3.3 ps of setup at SS on release 1.0's worst path
  (u_tile_scanner.match_read[0] to u_line_fetcher.range_line[1], +2.2 ps),
  though none of its data nets was routed again. The router reshaped the
  pin access of 24 clock nets near the new cells, the likely cause; it was
  not traced further.
- Setup and hold are met with little to spare (+5.6 ps at SS, +5.5 ps at
  FF in full-7, +2.2 and +5.5 ps in release 1.1). Full-6, without the ECO's four slew buffers, met setup by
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

It builds release 1.0 and then release 1.1 on it. For release 1.0 it runs
every stage to GDS, the sign-off run, the hand-off views with their
read-back and the project's own checks. For release 1.1 it applies the
patches, synthesizes the patched RTL, runs the ECO on release 1.0's final
database, and then the ECO's sign-off, views and own checks, with `eco-`
before each own check's row in `signoff/pending`. Every stage runs on 8
threads, the late ones pinned to cores 0-7 (`LATE_CPUS` moves them). These
are the thread counts that built release 1.0, and each stage counts its
thread count among its inputs, so a stage built at another count runs
again. `SIGNOFF_ARGS=--record` renews release 1.0's row of
`runs/signoff.csv`, and `ECO_SIGNOFF_ARGS=--record` release 1.1's; the
`signoff` command writes both. A clean clone of commit 94718ca rebuilt
release 1.0 with plain `make signoff` and passed the record check
(runs/release-1.0-rebuild.rst). runs/release-1.1.rst records the clean run
of both releases.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | the Murphi models of the ring protocol (outside CI) |
| `make synth` | synthesis |
| `make flow` | every stage through detailed placement and its timing report |
| `make signoff-run` | every stage to GDS and the full sign-off run alone, into `build/signoff/full/` |
| `make handoff` | release 1.1's hand-off views, read back, into `build/eco/corrected_irq/handoff/` (doc/integration.rst) |
| `make handoff-1.0` | release 1.0's hand-off views, read back, into `build/handoff/` |
| `make eco-bench` | the patched copy of the RTL and testbench, and its bench, mutants and coverage |
| `make eco-checks` | release 1.1's ECO, sign-off run (into `build/signoff/eco/`), views and own checks, on release 1.0's final database |
| `make xor-cones` | the stand-in proof of the registers that release 1.1's equiv leaves undecided; `make xor-cones-test` shows it failing on bad inputs |
| `make eco-window-image` | the picture of release 1.1's new cells |
| `make eco` | the repair on the routed database in two rounds, each run when extracted setup, hold, slew or load misses: repair from the extraction, route the touched nets, then the nets that router markers name, and the whole die only if markers remain; `ECO_REPAIR=0` passes the database through. Full-7 routed its repair with 0 markers (runs/full-6.rst) |
