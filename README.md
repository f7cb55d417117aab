# Floe-GSO

Floe-GSO is the geometry-shader output ring of a tile-based mobile GPU. It
forms the vertices that the shader cores emit into triangle strips, compresses
each primitive into SEC-DED protected 128-bit lines and keeps them in a ring of
1,024 lines on chip, with overflow in L2. For every tile pass that the tiler
asks for, it finds the primitives whose tile box holds the tile, reads their
lines back, corrects and decompresses them, and sends the vertices to
rasterizer setup. It is one flat block, `floe_gso`, on ASAP7 with M8 and M9
removed, with a 1.06 GHz core clock and eight SRAM macros.

![Routed floe_gso, release 1.2, run release-1.2-4 (the same picture as release-1.2-3)](doc/images/routed.png)

Release 1.2, which the head builds, is a new base with all layers new. It carries
release 1.1's function (the corrected-error interrupt), reads ID
0x4753_0003, and is built so that the next functional fix can be made in the
metal layers alone and proved by sign-off's own equivalence check: units
are kept apart through synthesis, spare cell groups are spread over the
core, and each bit of ID's revision byte is a tie cell with one of the
opposite value beside it. Release 1.2 is **signed off**: its release
run (release-1.2-4), `make signoff SIGNOFF_ARGS=--record` in a clean
clone at commit 937d0e3, ended in SIGNOFF PASS with the locked limits, and every
own check passed (below). One plan target stays open: utilization after
global placement (Open items).

## Releases

Each release is rebuilt from a clean checkout of its commit, with the
locked limits beside the checkout, by the command below.

| Release | Commit | Command | Result | Record |
| --- | --- | --- | --- | --- |
| 1.0 | 94718ca | `make signoff` | SIGNOFF PASS, 29 passed with lock and record | runs/release-1.0-rebuild.rst; first built at 33d41c7, runs/release-1.0.rst |
| 1.1 | f0cfd96 | `make signoff` (release 1.0, then release 1.1's ECO on it) | 1.0 SIGNOFF PASS; 1.1 SIGNOFF OPEN, equiv open under a `tool:` row | runs/release-1.1.rst (run from 80e08f4; f0cfd96 adds only records and the hand-off rule, and was not run again) |
| 1.2 | 937d0e3 | `make signoff SIGNOFF_ARGS=--record` | SIGNOFF PASS, 28 passed, recorded in runs/signoff.csv; every own check passed | runs/release-1.2.rst (release-1.2-4; release-1.2-3 signed off d4f14c9's flow, and the runs before it, release-1.2-1 and release-1.2-2, did not sign off) |

Release 1.0 is signed off. Release 1.1, a functional ECO on release 1.0's
final database, is not: equiv could not decide 58 SEC-DED parity trees
between the ECO netlist and a fresh synthesis of the patched RTL, because
the flat synthesis of that time did not keep unchanged logic stable. That
is what release 1.2's base is built to avoid.

## Release 1.2

Release 1.2 carries release 1.1's function in rtl/ and tb/ and reads ID
0x4753_0003. Each bit of the revision byte is a tie cell that synthesis,
placement and routing keep, with a tie cell of the opposite value placed
beside it, so that a later release can change the byte in the metal layers
(doc/interface.rst, Registers). Ports, the other registers, clocks, modes,
port budgets, the eight macros and the outline are release 1.1's.

The release run (release-1.2-4), `make signoff SIGNOFF_ARGS=--record` in
a clean clone at 937d0e3 with the locked limits beside it, ended in SIGNOFF
PASS, 28 checks passed (runs/release-1.2.rst): setup met by 0.35 ps at SS,
hold by 5.4 ps at FF, IR drop 2.51 % on VDD, DRC and LVS clean. It
wrote release 1.2's row of runs/signoff.csv again, with every figure
unchanged. `make handoff` wrote and
read back the views and the spare map, and the eight own checks passed
inside the same make. Every stage after the tree holds each reset port's
path into its synchronizer's first stage to sign-off's bound of one core
period from the port, and only the endpoints behind the synchronizers'
test-mode bypass keep the flow's 2,500 ps. The clone's stages through scan
stitching were built at 39e9e94, whose inputs to them are the same, before
its first tree stage stopped on the clock report (mended in 937d0e3).
Every stage from the tree on gave the figures of release-1.2-3, the
release run of d4f14c9, whose flow bound every reset port path by
2,500 ps after the tree.

The second release run (release-1.2-2, from 7edf4ed) had the same stage
inputs and gave the same figures, but failed sign-off's structure check:
the configuration still allowed 16 setup_out_data bits as constant
outputs, which the kept setup slice's registers now drive. Commit
3611d9a removed those names. Three own checks also failed there, on the
spare flip-flops and on the tie cells' missing Verilog models; d4f14c9's
scripts pass them.

The ECO stage repairs from the extraction and then routes the whole die
again from its guides. Routing only the repaired nets did not converge:
a router session opened on the routed database found violations in wires
it had left clean, with nothing changed (probes eco-probe-a and
eco-probe-b), and the continuations of the first release run held 518
router violations through 30 iterations. Routing the whole die takes
about 50 minutes a round, and release-1.2-3 needed two rounds.

Synthesis maps eleven units as modules of their own (the vertex slice,
quantizer, strip assembler and delta coder, the four SEC-DED coders, the
record store, the setup slice, the register block and the fabric pipeline)
and flattens the mapped netlist afterwards without changing a gate. The
line packer, space manager, ring store, L2 master, line fetcher, tile
scanner and vertex decompressor are mapped with the top level: kept apart,
six of them missed setup by 493 ps after placement, and the line packer's
boundary with them held most of the remaining failing endpoints (doc/plan.rst,
Synthesis units; runs/synth-units.rst). Keeping the units costs about 3 %
more cells and 1.5 % more area than a flat synthesis of the same RTL, with
setup after global routing within the scatter of placement. A synthesis
with one reset value of the register block changed moves the cones of 148 of 15,993 flip-flops, all in the register
block, where a flat synthesis moves 11,993 of 15,904 (run stability-3,
runs/synth-stability.rst; release 1.1's record gave 11,050 of 15,886). A gate
changed in the space manager moves only the logic mapped with the top
level, cut at the kept units' edges.

The core holds 50 groups of 32 spare cells (flip-flops, buffers, inverters,
NAND, NOR, AND, OR, AO, OA, AOI, OAI, XOR, XNOR and tie cells), fixed before
the clock tree with their inputs tied and outputs open (doc/plan.rst, Spare
cells and revision ties). `make handoff` writes the spare map, each spare's
name, master and place, and `make spare-map` checks it on the final
database. The spare flip-flops are clocked from clk_core and stay out of the scan
chains. The groups keep out of the tiles that the first release run's global
route found in the core's top decile of routing demand, where 7 of its 51
groups had stood; in trial fallback-1 with the keep-outs, 2 of 50 touched
such a tile, in the 92nd percentile.

![Spare groups in red over the core, run release-1.2-2 (the same final database as release-1.2-3)](doc/images/spares.png)

## Targets and results

The table gives release 1.2's figures from its release run,
release-1.2-4, and from the runs named; release-1.2-3, the release run of
d4f14c9's flow, gave the same figures at every stage; sign-off figures of releases 1.0
and 1.1 are in runs/release-1.0.rst and runs/release-1.1.rst.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Vertices written and binned per cycle | at least 1.0 each | 1.000 and 1.000 | release-1.2-4 (sign-off's bench) |
| First vertex of a pass | at most 11 cycles | 10 | release-1.2-4 |
| Bench, mutants, coverage | all runs pass; 85 % and 70 % of mutants; 90 % of lines and branches | 17 of 17; 28 of 30 (93.3 %) and 18 of 20 (90 %), survivors 1, 2, 95 and 99 as in release 1.0; 99.2 % of lines, 98.2 % of branches; gate-level simulation 24 of 24 | release-1.2-4 |
| ID | 0x4753_0003, revision bits metal-programmable | the bench reads 0x4753_0003; 8 revision ties, each with an opposite tie in the same row, 0.162 um away (0.540 um for bit 0) | release-1.2-4 |
| Cells | about 48,000 (estimate); the locked limits plan 96,000 | 110,910 synthesized, 100,396 logic cells with buffers and ties aside (108,035 flat) | release-1.2-3; flat-1 |
| Outline | 252.72 x 159.84 um (40,395 um2), 1.6 : 1 | unchanged (sign-off goal met at 40,395 um2); utilization 57 % after global placement (56.8 % by the floorplan check of fallback-1, whose placement figures release-1.2-3 repeated) against the plan's 52 % within 4 points (open in `signoff/pending`), 59 % after routing | release-1.2-3 |
| Spare cells | at least 1 % of the placed cells, every cell within 30 um of a group | 1,600 in 50 groups, 400 hold ties; the spare map of the final database: 1,608 with the 8 opposite revision ties, 1.36 % of 118,633 design cells, farthest cell 22.57 um from a group; the map's own test met 11 of 11 expectations on that database | release-1.2-3 (`make handoff`; the test after the run) |
| Spare groups where the routing has room | -- | 2 of 50 groups touch a tile above the core's 90th percentile of routing demand (7 of 51 before the keep-outs) | fallback-1, whose figures release-1.2-2 and release-1.2-3 repeated at every stage to global routing; first release run |
| Synthesis stability | no register outside the changed unit with another cone | none, in cones cut at the kept units: 148 endpoints of the register block for its variant, 11,201 of the top level for the space manager's; 9 of 9 expectations of the cone test | stability-3 |
| Setup, every corner and mode | met | +0.35 ps at SS, +113 ps at TT, +165 ps at FF (func); shift +1.54 ns | release-1.2-4 sign-off |
| Hold, every corner and mode | met | +19.9 ps at SS, +12.2 ps at TT, +5.4 ps at FF (func and shift) | release-1.2-4 sign-off |
| Clocks and port budgets | clock slew at most 60 ps; port skew within budget | clock slew 37.8 ps at TT; port skew 28.8 ps of 47.2 for clk_core, 45.1 of 50 for clk_fabric at SS (func) | release-1.2-4 sign-off |
| Signal slew and load | 0.32 ns, 23.04 fF | 0.293 ns, 15.5 fF | release-1.2-4 sign-off |
| IR drop | at most 3 % per rail | 2.51 % VDD, 1.95 % VSS | release-1.2-4 sign-off |
| Power | -- | 134.3 mW at TT on the workload, clock 16.0 mW | release-1.2-4 sign-off |
| DRC, LVS, layers above M7 | clean with the stock decks; nothing above M7 | DRC 258 rules clean; LVS clean; 0 nets above M7 | release-1.2-4 sign-off |
| Grid's share of the tracks | reported beside the IR drop | 16.6 % of M6 and 41.6 % of M7 over the core | release-1.2-4 (grid-tracks) |
| Own checks | every one passes | all eight passed inside `make signoff`: scan-shift (16 chains, 100 spare flops outside them), slvt-share (15.2 %), grid-tracks, gds-layers, recycle-loop (+178.2 ps), layout-figures, fourstate (23 outputs known), spare-map | release-1.2-4 |
| Structure | sign-off's structure check passes | 7 of 7 (it failed in release-1.2-2 on 16 stale allowed constant outputs, removed in 3611d9a) | release-1.2-4 |

## Open items

- Setup at SS met by 0.35 ps in release-1.2-4 (and in release-1.2-2 and
  release-1.2-3, which it repeated). The ECO stage routes the
  whole die again in each round, and each round's extraction moved by a
  few picoseconds against its estimate (-3.3 ps after +10.0 ps estimated,
  then +0.4 ps after +10.0 ps), so a run whose inputs differ can miss by
  a few picoseconds.
- Routing only the repaired nets on the routed database does not converge:
  a router session opened on that database finds violations in wires that
  the routing session left clean, and stops with DRT-1231 on an untouched
  pin (probes eco-probe-a and eco-probe-b). The cause inside the router
  was not traced. The ECO stage therefore routes the whole die again,
  about 50 minutes a round; a metal-only ECO on release 1.2 meets the same
  router behaviour.
- Utilization after global placement is 56.8 %, 0.8 points over the plan's
  band of 52 % within 4 points, from release 1.1's logic, the kept units and
  the spare groups inside the frozen outline. `signoff/pending` lists it
  as `floorplan-check:utilization` with that figure. The floorplan check in
  CI prints it as open while the measured figure is no further from the
  band than 56.8 %, and fails once it is. Routing had no overflow.
- The keep-outs of the spare groups come from the global route of the first
  release run, a build with the line packer kept, and are committed as
  `flow/spare_keepouts.txt` with the script that wrote them. A new global
  route can crowd other tiles.
- The stability check compares structure only and skips clock pins, and in
  whole cones a change in the logic mapped with the top level reaches the
  kept units through its combinational outputs (runs/synth-stability.rst).
- The locked limits plan 96,000 cells, against about 48,000 in the
  requirements.
- Signoff's equivalence proof of surviving mutants stops in yosys-abc on an
  internal assertion (release-1.2-3 as in release 1.0's runs), so no
  survivor was tried for equivalence; the mutant check passes on the counts
  alone.

## Repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`interface.rst`), plan with floorplan and clocking (`plan.rst`), review table, integration notes |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the self-checking testbench and the project's own SRAM models |
| `model/` | reference model, case generator and the Murphi models of the ring protocol |
| `tests/cases/` | test inputs and expected outputs, generated by `model/gen_cases.py` |
| `tests/stability/` | the one-line RTL changes of the synthesis stability check, never part of a release |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | platform derivation, synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks, the hand-off read-back, the spare map, the cone comparison and the IR and congestion maps |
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
together once placement is done, and the floorplan check's own test follows
the floorplan check on its core.

| Step | Cores | What it runs |
| --- | --- | --- |
| `ci-bench` | 0-6 | `signoff run signoff/floe_gso.toml --only lock,design,bench,mutants,coverage` |
| `ci-place` | 7-14, 8 threads | synthesis and every stage through global placement |
| `ci-func`, `ci-shift` | 12, 13 | `flow/scripts/ci_checks.tcl` in each mode: unconstrained endpoints, SDC queries that match nothing, exceptions, macros and supplies |
| `ci-floorplan` | 14 | `scripts/check_floorplan.tcl`, the floorplan and scan targets; a miss listed in `signoff/pending` as `floorplan-check:ITEM` is printed as open and does not fail it while the measured figure is no worse than the row's |
| `ci-floorplan-test` | 14, after `ci-floorplan` | `scripts/test_check_floorplan.sh`: the floorplan check on the placed database with pending rows equal to, looser than and better than the measured utilization, without a figure and missing; the better row, the row without a figure and the missing row must fail it |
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

It builds release 1.2. It runs every stage to GDS, the sign-off run, the
hand-off views with the spare map and their read-back, and the project's
own checks. Every stage runs on 8 threads, the late ones pinned to cores
0-7 (`LATE_CPUS` moves them). Each stage counts its thread count among its
inputs, so a stage built at another count runs again. While
`runs/signoff.csv` holds no row of `floe_gso`, as after a new base, the
sign-off run records one (`--record`); otherwise it is held to that row,
and `SIGNOFF_ARGS=--record` renews it. Releases 1.0 and 1.1 are rebuilt from
their own commits, as the table of releases gives.

Other targets:

| Target | What it does |
| --- | --- |
| `make model` | the Murphi models of the ring protocol (outside CI) |
| `make synth` | synthesis |
| `make flow` | every stage through detailed placement and its timing report |
| `make signoff-run` | every stage to GDS and the full sign-off run alone, into `build/signoff/full/` |
| `make handoff` | the hand-off views and the spare map, read back, into `build/handoff/` (doc/integration.rst) |
| `make floorplan-check-test` | the floorplan check against pending rows better and worse than its measured utilization, on the placed database |
| `make spare-map` | the spare map and its checks on the final database; `make spare-map-test` shows them failing on spoiled databases |
| `make spare-image` | the picture of the spare groups, doc/images/spares.png |
| `make congestion-map` | the routing demand of the global route in 5 um tiles, with the tiles under each spare group ranked against the core's |
| `make synth-stability` | the synthesis stability check (runs/synth-stability.rst); `make cone-compare-test` shows the cone comparison failing on bad inputs |
| `make synth SYNTH_KEEP_UNITS=0` | the same RTL synthesized flat, for comparison |
| `make eco` | the repair on the routed database in two rounds, each run when extracted setup, hold, slew or load misses: repair from the extraction, then take every signal and clock wire off and route the die again from its guides, since a router session opened on the routed database finds violations in wires it left clean (probes eco-probe-a and eco-probe-b, runs/release-1.2.rst); `ECO_REPAIR=0` passes the database through |
