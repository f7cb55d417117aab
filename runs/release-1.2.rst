Release 1.2 runs
================

Release 1.2 is signed off by its release run release-1.2-4, below, made
after the flow's bound on the reset ports changed. The sections after it
record release-1.2-3, which signed off the flow before that change, the two
runs before it, which did not sign off, and the runs and probes made
between them.

Release run (release-1.2-4)
---------------------------

Release 1.2 was laid out again from the clock tree on after a change to
the flow's constraints. Every stage after the tree used to bound every path from the
four reset ports by 2,500 ps, although the reason for it, the test-mode
bypass of the reset synchronizers, covers only the paths behind the
bypass. Each reset port's path into its synchronizer's first stage now
takes sign-off's bound in every stage after the tree: one core period from
the port, ignoring clock latency (bound_reset_ports in
flow/scripts/cts_corners.tcl). Only the 5,375 endpoints that test_mode
also reaches keep 2,500 ps. The floorplan check now fails a miss listed in
``signoff/pending`` when the measured figure is worse than the row's.

The run started from a clean clone of commit 39e9e94 in a folder outside
the checkout, with its ``build`` a link to an empty folder and the locked
limits beside the clone, with the default thread counts (8 threads, late
stages on cores 0-7)::

    make signoff SIGNOFF_ARGS=--record

Its tree stage stopped after repair, at 23:37 UTC, on the clock report:
the virtual launch clock of the reset ports has no source. The same
stage's log also showed that its session, which reads the constraints
before the tree and again after it, kept the reset ports' late arrival
from the first reading, so their paths were still timed from the
registers' mean clock arrival. Commit 937d0e3 mends both, and changes no
input of the stages before the tree. The clone was brought to 937d0e3
(``git pull``) and the same command ran again at 23:42. Synthesis to scan
stitching were up to date by the content of their inputs and were not
run again; the tree and every later stage ran. The GDS was written at
03:01. ``make handoff-views`` was started in the same clone once the
finish stage was done, beside the sign-off run, as ``make -j2 signoff``
would run it; the make of the release found the views up to date by
their inputs. The sign-off run ended
at 03:39::

    SIGNOFF PASS floe_gso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

record wrote its 20 figures to ``runs/signoff.csv`` instead of comparing
them, as --record asks; they equal release-1.2-3's row in every figure,
so the committed file is unchanged (setup_slack_ns 0.000352,
hold_slack_ns 0.005375, power_mw 134.345).
``make handoff`` read back every view and wrote the spare map (``spare_map:
PASS 1608 spares (1.36% of 118633 design cells), largest distance 22.57
um, 8 revision ties paired``), and the eight own checks passed inside the
same make, which ended at 03:49 without an error: scan-shift, slvt-share
(15.2 %), grid-tracks (16.6 % of the M6 tracks), gds-layers,
recycle-loop (+178.2 ps), layout-figures, fourstate (23 outputs known)
and spare-map. ``git status`` in the clone showed no change at the end.
The layout picture is the same file as release-1.2-3's. The spare map's
own test (``make spare-map-test``) was not run on this run's database.

Every stage from the tree on gave release-1.2-3's figures: after the
tree's repair, setup -34.0 ps (TNS -1,316.4 ps) and hold +24.0 ps at SS,
+8.9 ps at FF; after global routing's repair -10.7 ps (TNS -116.5 ps), no
overflow; 0 router violations; the same ECO rounds (4 cells added and 18
resized, then 1 added and 7 resized, each round routing the whole die
again with 0 violations); extracted after the ECO +0.4 ps setup at SS and
+5.4 ps hold at FF. The reset ports' paths into their first stages met
their new bound by at least 739 ps at every stage, so the bound changed
no repair.

============================== ============
Stage                          Time (s)
============================== ============
synthesis                      313
floorplan to power grid        79
spare groups                   7
global placement               265
detailed placement             62
scan stitching                 51
tree (second attempt)          1,065
global routing                 1,468
detailed routing               2,646
ECO, two rounds                6,404
finish                         105
============================== ============

The first tree stage ran 956 s before it stopped.

Reset port bounds
~~~~~~~~~~~~~~~~~

The setup path of each reset port into its first stage at SS, on the tree
stage's database (4_cts.odb) of this run. Before: the flow's reading of
the constraints at eacbb4c, the commit before the change, in a session of
its own on that database. After: the tree stage's own report
(``cts: reset port``), the same as in the global-route, route, ECO and
finish stages, which read the constraints the same way.

============= ================================= =================================
Port          Before: bound, arrival, slack     After: bound, arrival, slack
============= ================================= =================================
rst_core_n    2,500 ps from the mean clock      943.4 ps from the port, 171.7 ps,
              arrival (384.1 ps), 555.8 ps,     +740.0 ps
              +2,227.6 ps
rst_ctrl_n    2,500 ps, 483.7 ps, +2,279.8 ps   943.4 ps, 112.7 ps, +795.3 ps
rst_fabric_n  2,500 ps, 310.3 ps, +2,324.9 ps   943.4 ps, 86.0 ps, +822.6 ps
rst_l2_n      2,500 ps, 547.2 ps, +2,235.9 ps   943.4 ps, 163.0 ps, +750.3 ps
============= ================================= =================================

Before the change, the arrival counted from the registers' mean clock
arrival and the required time added the first stage's own clock latency,
so each path had about 2.8 ns. After it, each path is held to the
943.4 ps that sign-off gives it. The ECO stage's extracted report gives
+741.2 ps (rst_core_n), +799.3 ps (rst_ctrl_n), +830.2 ps (rst_fabric_n)
and +739.8 ps (rst_l2_n) against the same bound, so no stage had a reset
port path to repair, and no row in ``signoff/pending`` stands for one.

The before figures come from this session, run with the clone's build
and a worktree of eacbb4c as PROJECT_DIR::

    source $::env(PROJECT_DIR)/flow/scripts/cts_corners.tcl
    open_corners $::env(REPORT_DB) {SS FF}
    read_mode_sdc func 20
    estimate_parasitics -placement
    foreach port {rst_core_n rst_ctrl_n rst_fabric_n rst_l2_n} {
        set name [string map {rst_ u_ _n _reset} $port]
        set pin [get_pins $name.first_stage*/D]
        report_checks -path_delay max -from [get_ports $port] -to $pin -group_path_count 1
    }

Release run of d4f14c9 (release-1.2-3)
---------------------------------------

From a clean clone of commit d4f14c9 in a folder outside the checkout, with
its ``build`` a link to an empty folder and the locked limits beside the
clone, with the default thread counts (8 threads, late stages on cores
0-7)::

    make signoff

The run started at 08:42 UTC. The GDS was written at 12:10, the sign-off
run ended at 12:55 with SIGNOFF PASS, and ``make handoff`` and the eight
own checks followed, ending at 13:14. No other run used the machine
while it ran, and nothing in the clone was changed by hand: at the end
``git status`` showed only ``runs/signoff.csv``, which the sign-off run
writes (below). ::

    SIGNOFF PASS floe_gso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

record did not apply because ``runs/signoff.csv`` held no row of the
design, so the run was made with --record (``make signoff`` adds it
while the file holds no row) and wrote its 20 main figures there. That
row is committed from the clone unchanged, and later sign-off runs are
held to it. frozen, antenna, rebuilt, levels and faults do not apply to
this design (no frozen views, no antenna rules in the kit, no rebuilt
views, no hardened macro, no listed fault).

The stage inputs of d4f14c9 equal those of release-1.2-2 (7edf4ed); the
commits between changed the sign-off configuration, the own checks and
the spare map's test only. Every stage repeated release-1.2-2's figures
exactly (the table of that run below): the same slack at every stage's
end, the same ECO rounds (4 cells added and 18 resized, then 1 added and
7 resized) and the same 0 router violations. Of the sign-off report's 113
figures only the bench's run time differs (18.0 s against 15.4 s). The
layout picture is the same file as release-1.2-2's
(runs/images/routed-release-1.2-2.png), and the README shows it.

Stage times
~~~~~~~~~~~

============================== ============
Stage                          Time (s)
============================== ============
synthesis                      321
floorplan to power grid        94
spare groups                   9
global placement               276
detailed placement             64
scan stitching                 57
tree                           927
global routing                 1,219
detailed routing               2,614
ECO, two rounds                6,781
finish                         97
sign-off run                   about 2,720
hand-off views                 566
own checks                     about 510
============================== ============

Sign-off figures
~~~~~~~~~~~~~~~~

=============================== =========================================
Figure                          release-1.2-3
=============================== =========================================
Setup                           +0.35 ps at SS (func), +113 ps at TT,
                                +165 ps at FF; shift +1.54 ns
Hold                            +19.9 ps at SS, +12.2 ps at TT, +5.4 ps
                                at FF
Clocks and ports                clock slew 37.8 ps at TT; port skew
                                28.8 ps of 47.2 for clk_core, 45.1 of 50
                                for clk_fabric at SS
Electrical                      signal slew 0.293 ns, load 15.5 fF
IR drop                         2.51 % VDD, 1.95 % VSS
Power                           134.3 mW at TT on the workload
DRC, LVS, layers                258 rules clean; LVS clean; nothing above
                                M7; die 40,395 um2, cell area 15,992 um2
Bench                           17 of 17; 1.0 written and 1.0 binned per
                                cycle; first vertex 10 cycles
Mutants, coverage               28 of 30 and 18 of 20 (survivors 1, 2,
                                95, 99); lines 99.2 %, branches 98.2 %
Equivalence, gate-level         15,993 registers proved; 24 of 24
=============================== =========================================

The recorded row (runs/signoff.csv) gives setup_slack_ns 0.000352,
hold_slack_ns 0.005375, power_mw 134.345, synth_cells 110910 and
wire_length_um 954155.

Hand-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote and read back the views of the final database
(558 s, and 8 s for the manifest), with the spare map::

    spare_map: PASS 1608 spares (1.36% of 118633 design cells), largest distance 22.57 um, 8 revision ties paired

The map's header names the database's commit as d4f14c9 "dirty", because
the sign-off run had written ``runs/signoff.csv`` in the clone before it.
The map is the same as release-1.2-2's but for the paths and commit in
its header.

=============== ========================================================
Own check       Result in release-1.2-3 (inside ``make signoff``)
=============== ========================================================
scan-shift      PASS: 16,093 scan flops, 15,989 in 16 chains, 4
                synchronizer first stages and 100 spare flops outside
                them; 1,195 shift cycles, the longest chain 1,067 flops
slvt-share      PASS: SLVT 15.2 % of the synthesized cells, 10.0 % of the
                placed ones (within 28 %)
grid-tracks     PASS: the grid holds 16.6 % of the M6 tracks and 41.6 %
                of the M7 tracks over the core; IR drop 2.51 % VDD,
                1.95 % VSS beside it
gds-layers      PASS, no shape above M7
recycle-loop    PASS: worst loop setup slack 178.2 ps
layout-figures  PASS
fourstate       PASS: 23 control outputs known in 420 samples
spare-map       PASS, 1,608 spares, 1.36 %, farthest cell 22.57 um
=============== ========================================================

The three checks that failed in release-1.2-2 (scan-shift, recycle-loop
and fourstate) passed here with the scripts of d4f14c9, and the make
ended without an error. ``signoff/pending`` kept its one row,
floorplan-check:utilization (README, Open items), which no check of
``make signoff`` writes or removes.

After the run, the spare map's own test (``scripts/test_spare_map.sh``,
which ``make spare-map-test`` runs) ran on the run's final and spare-stage
databases from d4f14c9's clone, with its work folder outside the build, on
cores 8-14 (2 min 19 s). It met 11 of 11 expectations: the map passes on
the final database alone and with its start database, and fails on each
spoiled copy, no_group among them (group g00 and g05 removed; a hold tie
then lies 40.80 um from the nearest group).

Second release run (release-1.2-2)
----------------------------------

From a clean clone of commit 7edf4ed in a folder outside the checkout, with
its ``build`` a link to an empty folder and the locked limits beside the
clone, with the default thread counts (8 threads, late stages on cores
0-7)::

    make signoff

The run started at 03:32 UTC. The GDS was written at 06:48, the sign-off
run ended at 07:29 with SIGNOFF FAIL on one item, and ``make handoff`` and
the own checks followed. Nothing in the clone was changed while it ran.
Cores 8-14 carried continuation release-1.2-cont3 and the probes' analysis
at the same time.

Its only failure is in sign-off's structure check::

    FAIL  structure    6 of 7 items passed, 60 s
            fail listed: 16 [[allow]] names that match no finding: constant_output setup_out_data[0], ...
    SIGNOFF FAIL floe_gso (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration still listed the 16 setup_out_data bits that the vertex
format holds at 0 as constant outputs. In the flat synthesis of releases
1.0 and 1.1 they were tied off; the setup slice is now a synthesis unit of
its own, so its output registers drive them and no output is constant
there. Commit 3611d9a removes those 16 names, with the reason in the
configuration. Sign-off's structure check with that configuration, on
this run's files (``signoff run --only structure`` from a clone of that
commit with this run's build folder), passed 7 of 7. A whole sign-off run
in the same way, without --record (run release-1.2-2-confirm), passed 28
checks, structure among them, and failed only record, which had no row to
compare with::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for floe_gso: run once with --record, and commit it
    SIGNOFF FAIL floe_gso (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

It gave the same 20 figures as the release run. Release 1.2 is not
signed off until a release run from a commit with that change passes.

Every other sign-off check passed: 27 passed, and frozen, antenna,
rebuilt, levels, faults and record did not apply. The run was made with
--record, since ``runs/signoff.csv`` held no row of the design, and wrote
its 20 figures there, but that row is not committed, so that the release
run that passes records its own.

Stage times
~~~~~~~~~~~

============================== ============
Stage                          Time (s)
============================== ============
synthesis                      322
floorplan to power grid        99
spare groups                   10
global placement               312
detailed placement             71
scan stitching                 54
tree                           935
global routing                 1,180
detailed routing               2,343
ECO, two rounds                6,327
finish                         110
sign-off run                   about 2,470
============================== ============

Figures
~~~~~~~

=============================== =========================================
Stage                           Figures (func, SS unless noted)
=============================== =========================================
Synthesis                       110,910 cells, SLVT 15.2 %
Floorplan                       utilization 55.6 % of the frozen core
Spare groups                    50 groups, 1,600 spare cells, 400 hold
                                ties, every cell site within 22.4 um of a
                                group centre, 123 crowded tiles kept clear
Global placement                WNS -252.6 ps
Detailed placement              WNS +1.5 ps
Tree, after repair              setup WNS -34.0 ps, TNS -1,316 ps; hold
                                +24.0 ps, FF +8.9 ps
Global routing, after repair    setup WNS -10.7 ps, TNS -116.5 ps; hold
                                +25.4 ps, FF +11.0 ps; overflow 0
Detailed routing                0 router violations, 0 antenna violations
Extracted, before the ECO       setup WNS -13.1 ps, TNS -29.6 ps; hold
                                +19.5 ps, FF +1.6 ps
ECO round 1                     4 cells added, 18 resized; the die routed
                                again from its guides, 0 router
                                violations; extracted setup -3.3 ps at one
                                endpoint, 42 slew misses (one
                                u_fabric_pipeline net, up to 339 ps
                                against 320)
ECO round 2                     1 cell added, 7 resized; routed again, 0
                                router violations; extracted setup
                                +0.4 ps, hold FF +5.4 ps, 0 slew and load
                                misses
Sign-off                        setup +0.35 ps at SS (func), +113 ps at
                                TT, +165 ps at FF; hold +19.9 ps at SS,
                                +12.2 ps at TT, +5.4 ps at FF; IR drop
                                2.51 % VDD, 1.95 % VSS; clock slew
                                37.8 ps at TT; signal slew 0.293 ns at
                                most; 134.3 mW at TT; DRC 258 rules
                                clean; LVS clean; no net above M7;
                                1.0 written and 1.0 binned, first vertex
                                10 cycles; die 40,395 um2
=============================== =========================================

The revision ties got their opposite ties at 0.162 um, and 0.540 um for
bit 0.

Setup at SS met by 0.35 ps, on a path from u_line_fetcher.range_line[0]
to u_vertex_decompressor.desc_free[2]. The stage reroutes the whole die
in each round, so each round's extraction moves by a few picoseconds
against its estimate (-3.3 ps extracted after +10.0 ps estimated in round
1, +0.4 ps after +10.0 ps in round 2).

Hand-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote and read back the views of the final database
(550 s), with the spare map::

    spare_map: PASS 1608 spares (1.36% of 118633 design cells), largest distance 22.57 um, 8 revision ties paired

The 1,608 are the 1,600 spare cells and the 8 opposite revision ties. The
own checks then began. While they ran, a ``make congestion-map`` started
in a second clone that shared this run's build folder, with another
thread count (7), found the scan stitching and tree stages out of date,
re-ran scan stitching and deleted the tree stage's stamp, so the own
check scan-shift began rebuilding the tree. The run's make was stopped at
that point (07:49). The final database, GDS, hand-off views and sign-off
report are the run's own (written before 07:40); the scan stitching of
the shared folder was last written by the run's own scan-shift check at
its own thread count (8) from the run's detailed placement, and the
tree stage's stamp was written again from its unchanged inputs without
running it. Then the eight own checks ran by hand in the run's clone,
one after another, as ``make signoff`` runs them:

=============== ========================================================
Own check       Result on release-1.2-2's final database
=============== ========================================================
scan-shift      FAIL: 104 scan flops in no chain against 4 synchronizer
                first stages; the 100 spare flip-flops, kept out of scan
                by the plan, were counted
slvt-share      PASS (15.2 %, within 28 %)
grid-tracks     PASS; the grid holds 16.6 % of the M6 tracks and 41.6 %
                of the M7 tracks over the core
gds-layers      PASS, no shape above M7
recycle-loop    FAIL: stopped with STA-2204 reading the output loads of
                the spare flip-flops, whose outputs are open
layout-figures  PASS
fourstate       FAIL: compile; the kit ships no Verilog model of the tie
                cells that drive the revision bits
spare-map       PASS, as above
=============== ========================================================

The three misses are faults of the checks against the 1.2 base, not of the
layout, and the head fixes them: scan_shift.sh allows the spare
flip-flops (spare_*) outside the chains, recycle_loop.tcl skips them, and
the four-state check models TIEHIx1 and TIELOx1 from their Liberty
functions (scripts/fourstate/tie_cells.v). With those scripts, run by hand
on this run's files: scan shift PASS (16 chains compared, 100 spare flops
and 4 synchronizer first stages outside them), recycle loop PASS (35 tail
registers, worst loop setup slack 178.2 ps), four-state PASS (23 control
outputs known in 420 samples). They have not run inside a ``make
signoff``.

The spare map's own test (``scripts/test_spare_map.sh``) on this run's
final database met 10 of its 11 expectations. Its case no_group removes
group g00, and the farthest cell then lies 28.37 um from a group, under
the 30 um limit, so the map still passes and the case misses. The head's
test removes the two south-west groups g00 and g05 instead; run by hand on
this run's final database it met 11 of 11 expectations, the no_group case
failing the map as it should. The first version's miss stays recorded
here.

The layout picture of the run is runs/images/routed-release-1.2-2.png,
and doc/images/spares.png was drawn again from its final database.

.. image:: images/routed-release-1.2-2.png

First release run (release-1.2-1)
---------------------------------


Command and commit
~~~~~~~~~~~~~~~~~~

From a clean clone of commit ed2b1bf in a folder outside the checkout, with
its ``build`` a link to an empty folder and the locked limits beside the
clone, with the default thread counts (8 threads, late stages on cores
0-7)::

    make signoff

The run started at 22:29 UTC and stopped at 00:34 UTC, when the ECO stage
failed after 405 s. Nothing in the clone was changed while it ran. Cores
8-14 carried the flat comparison run flat-1 and other trials at the same
time, so the stage times are not those of a quiet machine.

The failure
~~~~~~~~~~~

The ECO stage extracts the routed database, loads its saved global routes
into the router as segments, and repairs from the extraction. Loading the
segments stopped::

    eco: before, extracted SS: setup WNS -10.8 TNS -188.9 ps, hold WNS 16.7 TNS 0.0 ps
    eco: before, extracted FF: setup WNS 147.4 TNS 0.0 ps, hold WNS -0.4 TNS -0.4 ps
    eco: before, extracted: 0 slew and 0 capacitance violations at SS and FF
    [ERROR GRT-0263] Pin(s) u_ring_store.refill_held_word\[79\]$_SDFFCE_PP0P_/CLK not covered in net clknet_leaf_190_clk_core_regs.

The segments are built from the guides that the database keeps from the
global-route stage, with a node in every gcell that a guide covers. The
guides of this clock leaf do not cover the gcell of one of its registers.
The detailed router had routed the net in full (0 router violations), so
only the saved guides were out of date. The likeliest cause is a register
that the legalisation after the global-route stage's repair moved into the
next gcell, but that was not traced. Release 1.0's runs met no such pin.

The ECO stage of commit e5b6b83 now gives a pin that no guide reaches a
short route on M2 along the row and M3 along the column to the nearest gcell
of its net, and prints each one. The run must be made again from a clean
clone of a commit that holds that fix, so release 1.2 is not signed off.

Stage times
~~~~~~~~~~~

============================== ============
Stage                          Time (s)
============================== ============
synthesis                      380
floorplan to power grid        96
spare groups                   9
global placement               495
detailed placement             121
scan stitching                 75
tree                           1,738
global routing                 1,532
detailed routing               2,651
ECO                            405, failed
============================== ============

Figures to the failure
~~~~~~~~~~~~~~~~~~~~~~

=============================== =========================================
Stage                           Figures (func, SS unless noted)
=============================== =========================================
Synthesis                       111,139 cells, SLVT 15.8 %
Spare groups                    51 groups, 1,632 spare cells, 408 hold ties,
                                every cell site within 22.4 um of a group
                                centre
Global placement                WNS -248.6 ps, TNS -144,259 ps
Detailed placement              WNS -0.4 ps, TNS -0.4 ps
Tree, after repair              setup WNS -56.7 ps, TNS -800.4 ps; hold
                                +15.1 ps, FF +6.2 ps
Global routing, after repair    setup WNS -10.0 ps, TNS -366.0 ps; hold
                                +22.7 ps, FF +7.6 ps; overflow 0
Detailed routing                0 router violations, 0 antenna violations
Extracted, before the ECO       setup WNS -10.8 ps, TNS -188.9 ps; hold
                                +16.7 ps, FF -0.4 ps
=============================== =========================================

The worst paths after the tree run from u_line_packer.wr_line_valid through
the logic mapped with the top level (the space manager's write handshake)
and back into the line packer's head_line, the boundary that run units-4
found costly (run record *Runs units-1 to units-4 and flat-1*).

Congestion around the spare groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py`` (the rules
of ``make congestion-map``, run by hand on this run's global-route database
from another folder) read the routing demand of the global route in 5 um
tiles::

    congestion_map: 1238 routed tiles of 5.0 um outside the macros, demand as a share of the tracks on M2 to M7
    congestion_map: core median 0.374, 90th percentile 0.513, fullest tile 0.867
    congestion_map: 7 of 51 groups touch a tile above the core's 90th percentile (g00, g12, g14, g15, g19, g20, g39)

.. image:: images/congestion-release-1.2.png

The crowded tiles lie along the south band under the ring, at the north
ends of the western ring pair, in the south-west corner and at the L2 and
vertex pins. g00, g12, g19 and g39 stand in the south band, g20 under ring
bank 1, and g14 and g15 north of ring bank 0. The six groups in the bank
channels lie in tiles of low demand (the channels' partial blockages keep
cells, and so wires, out). No tile overflowed, and the fullest tile under a
group holds 65 % of its tracks.

Continuation from the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run release-1.2-cont took a copy of the run's build folder into a clean
clone of commit a22b2af, whose stage inputs up to detailed routing are
ed2b1bf's, so ``make signoff`` there found every stage up to detailed
routing up to date and started with the ECO stage. It ran on cores 0-7. The
fixed stage loaded the saved routes and repaired::

    eco: 134275 pin gcells reached outside the saved guides, the farthest 3 gcells away (net scan_en_tree_1_18019610)
    eco: global routes loaded in 390 s
    eco: repaired, estimated SS: setup WNS -1.1 TNS -2.0 ps, hold WNS 22.6 TNS 0.0 ps
    eco: repaired, estimated FF: setup WNS 152.4 TNS 0.0 ps, hold WNS 5.1 TNS 0.0 ps
    eco: 6 cells added, 0 removed, 79 resized or moved; 196 nets to route again
    eco: touched nets routed, 518 router violations, in 2164 s
    eco: round 1, wires of 340 nets named by markers taken off

A first attempt of the fix (commit e5b6b83) reached only the gcell of each
pin's centre, found 41,059 pins one gcell outside their guides, and
stopped on the same clock pin. The guides of clknet_leaf_190_clk_core_regs
do cover the gcell of the register's pin centre (69, 174), and the pin's
shapes reach into gcell (69, 173), so the router places that pin in the
gcell below. The second fix reaches every gcell that a pin's shapes touch.

The 518 router violations after routing the 196 repaired nets are more
than release 1.0's ECO ever left (0 markers in full-7 and release-1.0).
Rerouting the 340 nets that the markers named left 518 again. The markers
lay along the west edge between y 80 and 120 um (258 of them, at the L2
pins) and along the south edge, shorts, end-of-line and spacing errors on
M2 and M3 between port nets and their neighbours. The stage had given stubs
on M1 to M3 to the ports' gcells too, and the ports lie on M4 and M5 at the
die edge, so commit 4350690 leaves ports out of the stubs. The second
continuation below then counted 134,228 stubs against 134,275, so ports had
only 47 of them, and they can be at most part of the cause, which stays
open. The first continuation was meant to stop in its second round, but
only its make and stage shell were stopped. Its OpenROAD session went on in
the same folder, began routing the whole die again, and was stopped at
02:36, half an hour into the second continuation, which it slowed and
whose log holds two of its lines.

A second continuation (run release-1.2-cont2) ran the same way from the
same routed database with the ECO stage of 4350690 on ed2b1bf's design (a
local commit of the clone, f20c129, since the head's RTL and spare stage
had moved on). It loaded the routes and repaired to the same
estimates as the first (setup -1.1 ps at SS, hold +5.1 ps at FF, 6 cells
added and 79 resized or moved), and then routed the 196 repaired nets with
the same 518 router violations at the same places::

    eco: touched nets routed, 518 router violations, in 2588 s

So the port stubs were not the cause. The violations are the same in both
continuations, at the L2 pins and along the south edge, and their cause is
open. The second continuation was stopped there, with no extraction after
the ECO.

Neither continuation reached a sign-off run, so release 1.2 has no
signed-off layout.

Probes of the router on the unchanged routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two probes opened the routed database of the first run (0 router
violations when it was written) and ran one iteration of the detailed
router, on cores 0-7 and 8-13 at the same time:

- eco-probe-a read the database and ran the router with nothing changed.
- eco-probe-b ran the ECO stage of commit 5fe4cd2 with the repair commands
  taken out: the extraction was read, the saved routes loaded as segments
  (134,228 stubs), the incremental global route opened and closed with no
  net changed, and then the router ran.

Both found violations in wires that the routing session had left clean,
within its first iteration (probe a: 47 at 30 % of the iteration, 87 at
90 %; probe b: 36 at 30 %, 64 at 90 %), and both then stopped with
DRT-1231 on the scan input of u_vertex_decompressor.window_data[2][87], a
pin that the continuations' repair had not touched either. That register
has no spare cell, tie or repaired cell near it. So a router session opened
on a routed database does not see the wires as the session that routed them
did, and the 518 violations of the continuations are not caused by the
repair or by the stubs. The reason inside the router was not traced.

The ECO stage of commit 7edf4ed therefore takes every signal and clock wire
off after the repair and routes the die again from its guides, as the route
stage does, and repairs setup on every violating endpoint with 10 ps to
spare (the continuations repaired a tenth of them with 5 ps and were left
at -1.1 ps by estimate).

A third continuation (run release-1.2-cont3) ran the repair round of the
ECO stage of commit 7edf4ed by hand on the same routed database, in a
folder of its own, with 7 threads on cores 8-14 while the second release
run used cores 0-7, and then the stage's extraction and report steps::

    eco: repaired, estimated SS: setup WNS -4.5 TNS -12.9 ps, hold WNS 22.6 TNS 0.0 ps
    eco: repaired, estimated FF: setup WNS 158.3 TNS 0.0 ps, hold WNS 5.1 TNS 0.0 ps
    eco: 14 cells added, 0 removed, 67 resized or moved; 220 nets to route again
    eco: wires of 121875 nets taken off, the die is routed again from its guides
    eco: 0 router violations, 0 nets break antenna rules, 122095 nets rerouted, routed in 2998 s
    eco: after, extracted SS: setup WNS -1.1 TNS -1.1 ps, hold WNS 23.0 TNS 0.0 ps
    eco: after, extracted FF: setup WNS 149.7 TNS 0.0 ps, hold WNS 4.2 TNS 0.0 ps
    eco: after, extracted: 0 slew and 0 capacitance violations at SS and FF

The whole die routed clean in 50 minutes, and extracted setup came out
3.4 ps better than the estimate, with one endpoint left
(u_line_packer.head_line[14], -1.05 ps), which the stage's second round
takes. Repairing every endpoint left a worse estimate (-4.5 ps) than
repairing a tenth of them (-1.1 ps in the first continuation); the reason
was not traced. This is the first release run's design (the line packer
kept), not the head's.
