Full pass on the frozen RTL: GDS and sign-off
=============================================

Run full-2 took the frozen RTL (commit 6695cc9) through every stage to GDS
in build folder r6, and then through the full ``signoff run`` in both modes
at SS, TT and FF, with ``make -j2 SIGNOFF_ARGS=--record signoff``. Every
stage's inputs equal those of commit b1a55d3 (the stage stamps hash their
content); placement is run place-7. The late stages ran on 8 threads pinned
to 8 cores.

Stages
------

================================= ===================================
Item                              Value
================================= ===================================
Scan chains                       16: 14 on clk_core (14,731 flops),
                                  one on clk_ctrl (175), one on
                                  clk_fabric (870)
clk_core registers, SS            insertion 348.6 to 438.5 ps (mean
                                  381.7), skew 89.9 ps
clk_core SRAM clock pins, SS      insertion 390.6 to 456.1 ps (mean
                                  416.6), skew 65.5 ps
clk_ctrl registers, SS            mean 385.1 ps, skew 3.5 ps
clk_fabric registers, SS          mean 255.8 ps, skew 26.2 ps
Tree stage, before repair         SS setup -143.0 ps, hold -76.4 ps;
                                  FF hold -85.7 ps
Tree stage, after repair          SS setup -13.0 ps (TNS -13 ps),
                                  hold +10.3 ps; FF setup +182.8 ps,
                                  hold +9.5 ps; 8,431 hold buffers,
                                  897 cells resized (806 of them to
                                  another threshold voltage)
Global route                      overflow 0; 68 more hold buffers
After global route repair         SS setup -94.6 ps (TNS -19,192 ps),
                                  hold +19.8 ps; FF hold +8.0 ps
Detailed route                    0 markers, 0 antenna nets
Extracted, before the ECO stage   SS setup -88.6 ps (TNS -12,480 ps),
                                  hold +13.7 ps; FF hold -0.8 ps
ECO stage                         not applied (see below)
Design area after the tree        21,829 um2 (57% of the core)
================================= ===================================

Stage times: tree 21 minutes (47 in full-1, whose placement missed by
148 ps), global routing 15, detailed routing 65 (pin access 7, the first
two iterations about 20 each), extraction and report 7, fill and GDS 4.

Before and after
----------------

=============================== ================= =================
Item                            full-1 (7d16fdb)  full-2 (6695cc9)
=============================== ================= =================
Placed setup WNS, SS            -147.9 ps         -0.3 ps
Tree stage setup WNS, SS        -98.0 ps          -13.0 ps
Global route setup WNS, SS      -129.4 ps         -94.6 ps
Extracted setup WNS, SS         --                -88.6 ps
Hold buffers after the tree     8,514             8,431
clk_core skew, SS               69.5 ps           89.9 ps
Detailed route markers          3 (stopped)       0
GDS                             none              written
=============================== ================= =================

Sign-off
--------

``signoff run signoff/floe_gso.toml --record`` took 58 minutes and ended::

    SIGNOFF FAIL floe_gso (not signed off): 24 passed; failed: ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Passed: lock, design, bench, coverage, mutants, gatesim (24 of 24), size,
equiv, rtl (81 of 49,588 compare points rest on 20,000 random cycles, the
SEC-DED syndrome and parity registers), structure, crossings, placement,
macros, grid, routing (no marker, open or short), power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. ASAP7 has no antenna
rules; record wrote ``runs/signoff.csv`` (16 figures) and compared nothing,
since there was no earlier file.

Figures from the run: power 132.9 mW on the workload, cell area
14,918 um2, core 38,631 um2, die 40,395 um2, signal wire 844,510 um,
67,094 timed endpoints.

The misses, each a row of ``signoff/pending``:

=================== ========================================================
Item                Figure and cause
=================== ========================================================
slack setup SS func -88.6 ps at 364 endpoints (TNS 12.2 ns). All the worst
                    end at ``u_vertex_decompressor.window_data`` and start
                    at ``class_pending``: the window select reaches 80 loads
                    through one BUFx24, and the gate at its far load
                    takes 246 ps with the wire to it; the capturing window
                    clock gate's branch arrives 62 ps before the launching
                    register's clock. The flow's own
                    extraction read the same -88.6 ps.
slack hold FF       -0.8 ps at 5 scan-in pins of ``u_delta_coder.out_code``,
                    which lost 8.8 ps from the global-route estimate.
electrical slew     8 pins over 0.32 ns at SS (worst 0.322 ns), 35 at TT, 92
                    at FF (worst 0.362 ns), the loads of the same select
                    net. The flow repaired slew with no margin.
electrical          136 ports meet logic with no buffer. The flow had no
port_buffers        port buffering step.
clocks slew TT      137.6 ps (limit 60) at 22 clock pins of
                    ``u_ring_store.banks[2].queue_data``, judged at TT (the
                    check's corner for clock slew). The cause has not been
                    read yet.
ir                  VDD 4.89% (34.2 mV) at record SRAM bank 3, VSS 4.39%
                    (30.8 mV) at record SRAM bank 0, against 3%. The cause
                    has not been traced yet.
=================== ========================================================

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off run; each
passed, so none has a row in ``signoff/pending``:

================= ==========================================================
Check             Result on full-2
================= ==========================================================
scan-shift        ``SCAN SHIFT PASS``: 15,776 scan flops in 16 chains, the 4
                  synchronizer first stages outside, shifted through the
                  final netlist
slvt-share        110,150 cells, LVT 27,756, RVT 74,152, SLVT 8,242 (7.5%)
grid-tracks       the grid holds 11.8% of the M6 tracks and 20.8% of the M7
                  tracks over the core (each rail about half), beside the
                  IR result above
gds-layers        no shape above M7
recycle-loop      single-cycle, no exception: worst setup +45.9 ps at SS
                  from ``record_tail[0]`` to ``tail_line[4]``
layout-figures    utilization 56.5%; clk_core registers at SS insertion
                  313.1 to 401.2 ps (mean 348.5), skew 88.1 ps; at FF skew
                  52.5 ps; SRAM clock pins at SS mean 384.8 ps; clk_ctrl
                  mean 377.3 ps, skew 6.1 ps; clk_fabric mean 250.0 ps,
                  skew 26.8 ps (extracted parasitics)
fourstate         23 control outputs known in 420 samples after reset
================= ==========================================================

The ECO stage
-------------

The ECO stage was written for the two timing misses. Its repair stopped twice with
``RSZ-0074`` ("Failed to build tree from global routes ... found route to 2
pins, expected 4") on a net whose saved global routes no longer reach all
its pins, first with hold repaired first, then with setup limited to sizing
and threshold-voltage swaps. The stage now repairs only with
``ECO_REPAIR=1``; in this run it extracted, reported and passed the routed
database through.

Worst paths, from the sign-off run's reports (``runs/full-2-paths.txt``).

Trial r8: port buffers and slew margin, judged at global route
--------------------------------------------------------------

Build folder r8 took the placement of full-2 through the tree and global
routing with two more flow changes: ``buffer_ports -inputs -outputs`` in
the detailed placement stage (797 input and 820 output buffers) and
``repair_design -slew_margin 15`` in the detailed placement, tree and
global routing stages. Placed timing was unchanged (func -0.3 ps; shift
hold +37.6 ps against +11.0). After the tree: SS setup -16.3 ps, hold
+16.7 ps; FF hold +9.5 ps; 7,713 hold buffers. Global route: overflow 0,
SS setup -74.7 ps (TNS -16,443 ps) against -94.6 ps in full-2, FF hold
+8.0 ps after repair. It was not routed in detail or signed off. Both
changes are in the flow from commit 2e09f45, for the next full run.

What comes next
---------------

- Shorten the window select: buffer it by location, or clone its register,
  so that no load of it waits 246 ps; then balance the window clock gates'
  branch to the launching registers.
- Make the ECO stage's repair work on the routed database: estimated
  parasitics for the touched nets without the incremental global router,
  or fresh global routes for them.
- Route and sign off the flow of commit 2e09f45 (port buffers and the
  slew margin of trial r8).
- Read the TT clock slew at the bank-2 queue gate, and trace the IR drop at
  the record SRAMs (their supply pins, the macro grid and the nearest feed
  points).
