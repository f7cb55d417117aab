Placement with setup repair
===========================

Run place-7 is the placement of the full pass full-2: the frozen RTL (commit
6695cc9) with the flow of commit 848e030, in build folder r6. Two flow
changes separate it from place-6; the RTL and the outline are unchanged.

- The detailed placement stage repairs setup at SS with placement
  parasitics (``repair_timing -setup -setup_margin 5 -repair_tns 20
  -max_passes 10``) after the design repair and before legalization. Until
  then the placement stages repaired only slew, capacitance and fanout, so
  that the placed timing of place-2 to place-6 was the timing of the
  synthesized gates as placed.
- The clock ports are placed first, 4 um apart in the middle of the south
  edge, each with 1 um free of other pins on either side (the detailed
  router of full-1 held three M5 spacing markers there).

Results
-------

Timing at SS 0.63 V 100 C with ideal clocks and placement parasitics, from
``flow/scripts/report.tcl``:

================================ ============== ==============
Item                             place-6        place-7
================================ ============== ==============
func setup WNS                   -60.3 ps       -0.3 ps
func setup TNS                   -2,712 ps      -0.3 ps
Failing setup endpoints          283            1
func hold WNS, before repair     -18.9 ps       -21.9 ps
shift setup / hold WNS           +1,617 / +11.1 +1,567 / +11.0
Cells after placement            104,121        103,906
Cell area after placement        13,855 um2     13,845 um2
SLVT share after placement       7.4%           7.5%
Utilization after placement      --             53.3%
================================ ============== ==============

The repair log of the stage::

    [INFO RSZ-0099] Repairing 35 out of 175 (20.00%) violating endpoints...
    final |  0 | 37 | 2 | 0 | 1 | +0.0% | 5.439 | ...
    [INFO RSZ-0051] Resized 37 instances: 4 up, 0 up match, 0 down, 33 VT

Before the repair the stage read -39.2 ps. The repair ended at +5.4 ps on
the SEC-DED syndrome registers; legalization then left one endpoint at
-0.3 ps, ``u_vertex_decompressor.window_data[0][27]`` from
``u_vertex_decompressor.class_pending``. 33 of the 37 resized cells were
threshold-voltage swaps. The RTL step that place-6 named (moving the last
parity level into the correction cycle) was therefore not taken: a timing
report from the parity register on the place-6 database gave that cycle
+40.8 ps, less than the XNOR level (about 70 ps at SS) that it would have
had to take.

The hold misses before the tree are the reset and vertex ports against ideal
clocks (worst ``rst_fabric_n`` to ``u_fabric_reset.first_stage``); hold is
repaired after the tree.

The placed picture was kept in the repository until run full-3, whose routed picture replaced it; ``make flow`` writes it again as ``build/flow/placed.png``.
