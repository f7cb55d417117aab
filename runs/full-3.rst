Full pass after full-2's closure changes
========================================

Run full-3 took the RTL with the vertex decompressor's select copies
(commits f193655 and 9b2694d) through every stage to GDS in build folder
r9, and then through ``make -j2 signoff``. Stage inputs are those of the
commit named in runs/runs.rst. The late stages ran on 8 threads pinned to 8
cores. It carries every fix that full-2's reports called for except the
clock gates' own tree, which is still built as in full-2.

Changes against full-2
----------------------

======================================= ==========================================
Change                                  Cause in full-2
======================================= ==========================================
Select, read pointer and offset copies  setup -88.6 ps and the slew miss on the
for eight lane groups (RTL)             116-load window select
M6 straps 0.416 um, two M7 straps a     IR drop 4.89 % (VDD), 4.39 % (VSS)
pitch, pads fed over their 16 um
A BUFx8 leaf for each SRAM clock pin    clock slew 137.6 ps at TT on a leaf with
                                        four SRAM clock pins
Scan chains stitched gate by gate       8,431 hold buffers, 4,757 of them on
                                        scan-in pins
Wire estimate after placement, 50       estimate 58 ps optimistic on the worst
ohm/um for signals (runs/full-2-        400 paths
correlation.rst)
Port buffers, 15 % slew margin          136 ports without a buffer
(2e09f45, first full run)
======================================= ==========================================

Stages
------

================================= ===================================
Item                              Value
================================= ===================================
Synthesized cells                 109,071 (SLVT 12.1 %)
Placement, after repair           setup +3.3 ps (platform estimate)
Scan chains                       15,902 flops in 16 chains, 42,853 um
                                  between flops
clk_core registers, SS, estimated insertion 305.4 to 381.0 ps (mean
                                  346.6), skew 75.6 ps
clk_core SRAM clock pins, SS      mean 372.0 ps, skew 13.8 ps
Tree stage, before repair         SS setup -259.3 ps, hold -49.6 ps;
                                  FF hold -74.0 ps
Tree stage, after repair          SS setup -123.4 ps (TNS -841 ps),
                                  hold +18.1 ps; FF hold +8.7 ps;
                                  2,516 hold buffers
Global route                      overflow 0 (M6 33.9 % of its
                                  resource); 211 more hold buffers
After global route repair         SS setup -92.5 ps (TNS -9,137 ps),
                                  hold +9.8 ps; FF hold +8.0 ps
================================= ===================================

The tree stage's setup figure is no longer comparable with full-2's: the
stage now estimates wires at 50 ohm/um, where full-2's estimate read 58 ps
optimistic against extraction. Its worst endpoints are the enables of the
line packer's clock gates (-123.4 ps at ``record_out_gate``, -29 to -69 ps
at the six queue entry gates). A clock gate's clock pin sits at the top of
its own subtree, about 200 ps before the registers' leaves, so a path from
a register to a gate's enable loses that much of the period. The window
paths that failed full-2 read -17 to -19 ps at the same stage.

Stage times: placement 44 minutes, tree 25, global routing 19.
