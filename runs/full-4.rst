Full pass with the cloned clock gates
=====================================

Run full-4 took the RTL with the space manager fix (commit d0c4c10) through
every stage to GDS in build folder r12, with the stage inputs of commit
ea2eaab (cloned and delayed clock gates, setup repair at global routing).
Synthesis was reused from run r11, whose inputs are the same. The late
stages ran on 8 threads pinned to cores 0-7. The sign-off ran with
``make -j2 signoff LATE_CPUS=0-7 LATE_THREADS=8 SIGNOFF_ARGS=--record``,
and ``runs/signoff.csv`` now holds its figures.

The run ended in SIGNOFF FAIL. Slack misses by a few picoseconds and stays
open, and two checks that passed in full-3 now fail on the new tree
(clocks) and on slew (electrical). Gatesim, IR, DRC, LVS and routing pass.

Stages
------

================================= ===================================
Item                              Value
================================= ===================================
Synthesized cells                 108,245 (SLVT 12.4 %)
Placement, after repair           setup +3.3 ps (platform estimate)
Scan chains                       15,902 flops in 16 chains
Clock gates                       45, with 350 clones of at most 20
                                  registers each
Tree stage, before repair         SS setup -450.2 ps, hold -60.6 ps;
                                  FF hold -78.3 ps
Tree stage, after repair          SS setup -30.7 ps (TNS -208 ps),
                                  hold +19.8 ps; FF hold +7.4 ps;
                                  4,428 hold buffers
clk_core registers, SS, estimated insertion 259.4 to 396.8 ps (mean
                                  316.0), skew 137.4 ps
Global route                      overflow 0; 204 more hold buffers
After global route repair         SS setup -4.6 ps (TNS -6 ps), hold
                                  +17.3 ps; FF hold +6.7 ps
Detailed route                    0 markers, 0 antenna nets
Extracted, ECO stage              SS setup -9.5 ps (TNS -15 ps,
                                  2 endpoints); FF hold -2.1 ps
                                  (TNS -4 ps, 5 endpoints)
Final design area                 22,491 um2, 58 % utilization
================================= ===================================

Stage times: global placement 13 minutes, tree 24, global routing 24,
detailed routing 75, extraction and ECO pass-through 13, finish 3, and
the sign-off run 78 (its routing check alone 78 minutes).

ECO
---

The ECO stage repaired the extracted misses as intended: one pin swap
closed setup (+3.0 ps estimated) and 38 hold buffers closed FF hold
(+5.0 ps estimated). It then took the wires off the 78 touched nets and
routed them again over the rest of the die. The router stopped once with
DRT-1231 at the scan enable pin of a flop 40 um from the nearest new
buffer, and the stage took that net's wires off and routed again. The
second pass held 78 markers from its 11th iteration to its 30th::

    eco: 78 router violations, 0 nets break antenna rules, 79 nets rerouted, routed in 4068 s
    Error: eco.tcl, 364 eco: the router left 78 violations (see .../eco_drc.rpt); no database written

Of the markers, 67 are metal spacing, 7 shorts, 3 end-of-line keep-outs
and 1 corner spacing. 64 of them name VDD or VSS, most against the root
nets of the clock trees (clknet_0_clk_ctrl, clknet_1_*_clk_core, clk_fabric)
and the clk_ctrl delay nets. The routed database of full-4 was therefore
signed off without the repair (``ECO_REPAIR=0``). The ECO stage now takes
the wires off every signal and clock net after the repair and routes the
whole die from its guides (commit 1a4116f). Run full-5 tries that on a copy
of full-4's routed database (build r12b, cores 8-14).

Sign-off run
------------

::

    OPEN  slack        33 of 36 items passed, 2139 s
          fail setup/func/SS: -0.009462 ns (at least 0), u_vertex_decompressor.select_copy[5].b_copy[1]$_SDFFE_PP0P_/QN
               to u_vertex_decompressor.v_bits[162]$_DFF_P_/D; 2 of 33332 endpoints miss, by 0.01526 ns in all
          fail hold/func/FF: -0.002133 ns (at least 0), u_ring_store.banks[3].queue_data[3][122]$_DFFE_PP_/QN
               to u_ring_store.banks[3].sram.macro/wd_in[122]; 5 of 33322 endpoints miss, by 0.003986 ns in all
    FAIL  electrical   7 of 13 items passed, 2132 s
          fail slew/func/SS: 32 pins over; worst place13211/A 0.37 ns (at most 0.32), place13177/A 0.3621 ns (at most 0.32)
          fail slew/func/FF: 63 pins over; worst _109132_/B 0.3599 ns (at most 0.32), _109281_/A 0.3596 ns (at most 0.32)
    FAIL  clocks       20 of 22 items passed, 3928 s
          fail slew/func/TT: 85.716 ps (at most 60), u_vertex_decompressor.window_data[2][103]$_DFF_P_/CLK; 46 of 15906 pins over
    SIGNOFF FAIL floe_gso (not signed off): 25 passed; failed: clocks, electrical; open: slack

The sign-off figures of setup and hold equal the ECO stage's extracted
figures to the tenth of a picosecond.

=============================== ================= =================
Item                            full-3            full-4
=============================== ================= =================
Setup WNS, SS, extracted        -75.3 ps (93      -9.5 ps (2
                                endpoints, TNS    endpoints, TNS
                                0.90 ns)          15 ps)
Hold WNS, FF                    -8.5 ps           -2.1 ps
Slew over the limit             none              24 to 63 pins, up
                                                  to 0.370 ns
Clock slew at TT                43.3 ps           85.7 ps
clk_core skew, SS (layout       98.5 ps           136.6 ps
figures)
clk_core mean insertion, SS     334.6 ps          306.7 ps
SRAM clock pins after the       19.5 ps           31.4 ps
register mean, SS
Port skew, clk_core, SS         n.r.              45.0 ps (limit
                                                  47.2 ps)
IR drop, VDD and VSS            2.50 %, 1.96 %    2.48 %, 1.94 %
Power on the workload           136.0 mW          132.9 mW
Clock network power             19.1 mW (14.0 %)  15.4 mW (11.6 %)
Hold buffers after the tree     2,516             4,428
Wire length                     914,118 um        926,459 um
Gatesim runs                    23 of 24          24 of 24
=============================== ================= =================

Causes of the misses
--------------------

Setup and hold. Both are within a few picoseconds and were to be closed by
the ECO stage, which could not route its repair (above).

Clock slew. The tree builder drives each cloned gate's clock, and the gate
then drives its group of up to 20 registers directly. A group is cut by
count, not by span, so some groups spread over more than 20 um. The worst,
``u_vertex_decompressor.window_slot[2].gate`` (ICGx4), drives 19 flops over
21 x 29 um, and their clock pins see 85.7 ps at TT. The cure is a smaller
or tighter group, or a leaf buffer behind the gate, at the tree stage.

Slew. Three kinds of net exceed 0.32 ns. NOR2x1 cells in the south band
drive one buffer each from placement repair, 55 to 70 um away
(``place13211``, ``place13177``, ``place13208``). The last flop of scan
chain 11 (an SDFHx1) drives its functional loads and the scan_out[11] port
buffer over 92 um. A BUFx12f drives 90 loads (net17198). On full-4's
global-route database the same pins read 248 to 268 ps at SS by the
global-route estimate, just under the 272 ps that the stage's slew margin
of 15 % aims for, so its repair left them. Extraction then read up to 370
ps, 38 % more. The margin, or the estimate of these long M2 to M5 nets,
must change.

Own checks
----------

Scan shift (16 chains, 15,902 flops), SLVT share (8.3 % of the final
cells), grid tracks, geometry above M7, the recycle loop (+146.3 ps at SS)
and the four-state reset simulation (23 control outputs known in 420
samples) pass. The layout figures are in the table above.

The own-check loop of ``make signoff`` was stopped once: the ECO change
(commit 1a4116f) landed while the loop ran, so its first check rebuilt the
ECO stage (with the repair off, the same database) and began the finish
stage again. The finish stage was stopped before it wrote anything, and
``final.odb`` kept the SHA-256 that the sign-off report judged. The loop was
then run again by a script with every stage held (``make -o``), on the
same files.

Run full-5
----------

Run full-5 took a copy of full-4's routed database (build r12b) through the
ECO stage of commit 1a4116f, on 8 threads pinned to cores 8-14. Its repair
matched full-4's (one pin swap, 38 hold buffers), and the whole die was
then routed again from its guides::

    eco: wires of 117491 nets taken off, the die is routed again from its guides
    eco: 0 router violations, 0 nets break antenna rules, 117491 nets rerouted, routed in 6446 s
    eco: after, extracted SS: setup WNS -14.8 TNS -14.8 ps, hold WNS 23.4 TNS 0.0 ps
    eco: after, extracted FF: setup WNS 159.5 TNS 0.0 ps, hold WNS 4.3 TNS 0.0 ps

The new routing is clean and closes hold (+4.3 ps at FF), but setup at
``u_vertex_decompressor.v_bits[162]`` reads -14.8 ps against -9.5 ps
before. The pin swap gained 12.4 ps in the estimate, and the new routes of
that path lost more than that. One round of repair is therefore not enough
here. The stage must repair again from the new extraction, or repair with
a margin. The repair step took 107 minutes, most of it in detailed
routing. Full-5's finish and sign-off steps were stopped unfinished, so it
has no sign-off result.

Trial r13t
----------

Trial r13t ran the tree stage of commit 638f42e on branch clone-span, which
also cuts a clone group at 24 um of half perimeter, on full-4's scan-stitched
database (build r13t, cores 0-7, 8 threads). The worst register clock slew
at TT, by the placement estimate of the tree stage's database, fell from
65.4 ps (full-4, 24 pins over 60 ps, 85.7 ps once extracted) to 42.3 ps (no
pin over). Setup after the tree and its repair fell from -30.7 ps to
-69.5 ps (TNS -230 ps), with 525 clones against 350 and 4,602 hold buffers
against 4,428:

::

    cts: u_line_packer.record_out_gate.gate enable -101.1 ps, its registers' paths 38.4 ps, 1 buffers
    cts: after repair SS: setup WNS -69.5 TNS -229.9 ps, hold WNS 14.1 TNS 0.0 ps

Cut by span, the record_out_gate groups hold registers whose own paths leave
a delay chain no room. The change is therefore not merged, and a leaf buffer
behind each wide group is the next thing to try. The trial was not taken
past the tree stage.
