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
Detailed route                    0 markers, 0 antenna nets; 41,567
                                  violations after the first pass
                                  (35,064 in full-2)
Extracted, ECO stage              SS setup -75.3 ps (TNS -1,126 ps),
                                  hold +1.1 ps; FF setup +141.6 ps,
                                  hold -2.3 ps (one endpoint); the
                                  repair is off, so the database
                                  passes through
================================= ===================================

The tree stage's setup figure is no longer comparable with full-2's: the
stage now estimates wires at 50 ohm/um, where full-2's estimate read 58 ps
optimistic against extraction. Its worst endpoints are the enables of the
line packer's clock gates (-123.4 ps at ``record_out_gate``, -29 to -69 ps
at the six queue entry gates). A clock gate's clock pin sits at the top of
its own subtree, about 200 ps before the registers' leaves, so a path from
a register to a gate's enable loses that much of the period. The window
paths that failed full-2 read -17 to -19 ps at the same stage.

Stage times: placement 44 minutes, tree 25, global routing 19, detailed
routing 92 (the first pass 26 minutes, against 15 in full-2, beside the
wider M6 straps and the second M7 strap), extraction and ECO pass-through 10.

The detailed route was started at -92.5 ps of global-route setup, outside
the usual bar of about 10 ps, because the session had no time for a second
pass through the tree and global routing. Its extracted setup (-75.3 ps)
sits on the same clock gate enables as at the tree stage.

Sign-off run
------------

``make -j2 LATE_THREADS=8 LATE_CPUS=0-7 SIGNOFF_ARGS=--record signoff``
ran the sign-off beside the hand-off views in 58 minutes and ended in
SIGNOFF FAIL with 23 checks passed.

::

    FAIL  slack        29 of 36 items passed, 1296 s
          fail setup/func/SS: -0.075304 ns (at least 0), u_line_packer.wr_line_valid[0]$_SDFFE_PP0P_/QN
               to u_line_packer.record_out_gate.gate/ENA; 93 of 32982 endpoints miss, by 0.9048 ns in all
          fail hold/func/FF: -0.008495 ns (at least 0), scan_in[11] to u_space_manager.window_used[6]$_SDFF_PP0_/SI;
               2 of 32972 endpoints miss, by 0.01149 ns in all
    FAIL  gatesim      23 of 24 items passed, 1287 s
          fail synth/test=batches: fails from seed2: BENCH FAIL batches at core cycle 1598: L2 read burst at
               00000a80 of 4 beats reads ring slot 168, which no write has filled since the core reset
    FAIL  ir           2 of 3 items passed, 2845 s
          fail pending/drop/*: nothing fails under the pending row floe_gso:ir:drop/*: remove the row

Electrical, clocks and ir failed only on their full-2 rows in
signoff/pending, which were removed after the run.

=============================== ================= =================
Item                            full-2            full-3
=============================== ================= =================
Setup WNS, SS, extracted        -88.6 ps (364     -75.3 ps (93
                                endpoints, TNS    endpoints, TNS
                                12.2 ns)          0.90 ns)
Hold WNS, FF                    -0.8 ps           -8.5 ps
Slew over the limit             8 to 92 pins      none
Ports without a buffer          136               none
Clock slew at TT                137.6 ps          43.3 ps
IR drop, VDD and VSS            4.89 %, 4.39 %    2.50 %, 1.96 %
Power on the workload           132.9 mW          136.0 mW
Clock network power             19.4 mW (14.6 %)  19.1 mW (14.0 %)
clk_core skew (sign-off)        88.1 ps           98.5 ps
Hold buffers after the tree     8,431             2,516
Final cells                     110,150           115,544
Utilization                     56.5 %            58.1 %
Gatesim runs                    24 of 24          23 of 24
=============================== ================= =================

The IR maps (worst drop in each 2 um square, black at 3 %) are
runs/images/ir-full-3-VDD.png and ir-full-3-VSS.png, beside full-2's,
written by scripts/ir_map.py from the sign-off run's voltage files.

Causes of the misses
--------------------

Setup. All 93 failing endpoints are the enables of the line packer's clock
gates and their nearest logic. The tree builder puts the 42 clock gates on
a tree of their own and builds a subtree of two or three levels below each,
so a gate's clock pin is clocked about 200 ps before the register leaves
that launch its enable. The enable path of ``record_out_gate`` also crosses
the unit on one wire of about 127 ps. The fix is to clock the gates nearer
their leaves (a gate for each leaf cluster), or to compute those enables a
cycle earlier; neither was tried in this run. The ECO stage's repair was off.
Run on a copy of full-3's routed database (trial r9-eco, ``ECO_REPAIR=1``),
it estimated -26.7 ps of setup and +5.1 ps of FF hold after repair, and its
detailed routing was still running when this record was written.

Hold. The two misses run from scan_in[11] and scan_in[8] through their port
buffers to the first flop of the chain. The flow repaired hold on the
global-route estimate, and the extracted delay at FF is 8.5 ps shorter.

Gatesim. The gate-level run of the synthesized netlist with random initial
values at seed 2 issued an L2 read of a ring slot that no spill had written.
The same run passes at seeds 1 and 3 to 8 and with every flop at one, and
the RTL passes it at 125 seeds with random initial values. Equivalence (the
equiv and rtl checks) passes, so state that the reset leaves alone is the
suspect; it was not found in this session.

Not checked: shift-mode and TT paths beyond what the sign-off run reports,
and the ECO trial's routed result.
