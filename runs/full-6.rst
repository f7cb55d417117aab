Full passes with sized clock gates and the slew-repairing ECO
=============================================================

Two runs share one build up to detailed routing. Run full-6 (build r14)
took the RTL of commit d0c4c10 from synthesis to GDS with the stage inputs
of commit 4973a21: clock gates sized and split for clock slew at the tree
stage (runs/tree-2.rst), a 30 % slew margin and a 12 ps hold margin at the
global-route repair, and the ECO stage in two rounds. It ended in SIGNOFF
FAIL on signal slew alone, apart from the pending rows that its own passes
made stale. Run full-7 (build r14e, a copy of r14's folder) ran the ECO
stage again from full-6's routed database with commit e06900f, whose ECO
round also repairs when extracted slew or load misses, and then finish and
the sign-off run. Every late stage ran on 8 threads pinned to cores 0-7.
Both sign-off runs were started with ``make signoff-run`` and every earlier
stage held (``make -o``), so the project's own checks did not run on them;
the release run (runs/release-1.0.rst) runs them.

Stages
------

================================= ===================================
Item                              full-6 (build r14)
================================= ===================================
Synthesized cells                 108,245 (SLVT 12.4 %), 330 s
Scan chains                       15,902 flops in 16 chains
Clock gates                       45, with 350 clones of at most 20
                                  registers; then 151 sized to ICGx5
                                  and 96 split (491 gates)
Tree stage, before repair         SS setup -464.4 ps, hold -60.6 ps;
                                  FF hold -78.3 ps
Tree stage, after repair          SS setup -33.9 ps (TNS -162 ps),
                                  hold +19.6 ps; FF hold +7.3 ps;
                                  49 gates delayed by 98 buffers;
                                  4,470 hold buffers
clk_core registers, SS, estimated insertion 259.4 to 397.0 ps (mean
                                  315.4), skew 137.7 ps
Global route, as routed           overflow 0; SS setup -71.8 ps
After global route repair         SS setup -10.4 ps (TNS -14 ps),
                                  hold +21.7 ps; FF hold +6.5 ps;
                                  273 slew buffers, 924 hold buffers
Detailed route                    0 markers, 0 antenna nets
Extracted, ECO stage              SS setup +0.2 ps; FF hold +3.2 ps;
                                  43 pins over the slew limit
Final design area                 22,634 um2, 59 % utilization
================================= ===================================

Stage times (s): synthesis 330, floorplan to power grid 94, global
placement 418, detailed placement 72, scan stitching 59, tree 907, global
routing 1,181, detailed routing 2,155, ECO pass-through 536, finish 97,
sign-off run about 2,000.

full-6 sign-off
---------------

``signoff run`` ended ``SIGNOFF FAIL floe_gso (not signed off): 26 passed;
failed: slack, clocks; open: electrical``. Slack and clocks failed only
because their rows in ``signoff/pending`` (from full-4) found nothing to
fail under them::

    fail pending/setup/func/SS: nothing fails under the pending row floe_gso:slack:setup/func/SS: remove the row
    fail pending/hold/*/*: nothing fails under the pending row floe_gso:slack:hold/*/*: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row floe_gso:clocks:slew/*/TT: remove the row
    fail slew/func/FF: 43 pins over; worst place16568/A 0.3693 ns (at most 0.32), _174508_/A 0.3691 ns (at most 0.32)

Setup met by 0.23 ps at SS and hold by 3.2 ps at FF. Clock slew at TT was
40.4 ps (full-4: 85.7 ps), against 38.3 ps by the tree stage's estimate.

All 43 slew misses are on one net, ``net16567``: a BUFx10 from placement
repair drives 112 loads in the line packer (the select of
``u_line_packer.packed_fine[0]``) over about 20 x 13 um. Extracted, it
carries 16.5 fF of wire and 38.7 to 52.7 fF of pins, and its far loads see
369 ps at FF and 335 ps at SS. The global-route repair, with its 30 %
margin, did not see it. The ECO stage extracted the same misses (43 pins)
but passed the database through, because a round repaired only when setup
or hold missed. The slew figures of full-4 were on other nets, and the 30 %
margin cleared those.

full-7: ECO that repairs slew
-----------------------------

From full-6's routed database and extraction, the first ECO round added 4
buffers on the 112-load net (``repair_design``, 5 % margin from the
extraction), gained setup to +5.7 ps in the estimate, and routed the 14
touched nets over the rest of the die: 0 markers after the router's own
iterations, so no marker net and no whole-die reroute was needed. The
round took 1,079 s, of which the detailed route took about 770. The
second round found everything met and passed the database through::

    eco: before, extracted: 43 slew and 0 capacitance violations at SS and FF
    eco: 4 cells added, 0 removed, 0 resized or moved; 14 nets to route again
    eco: touched nets routed, 0 router violations, in 1077 s
    eco: before, extracted SS: setup WNS 5.6 TNS 0.0 ps, hold WNS 23.4 TNS 0.0 ps
    eco: before, extracted FF: setup WNS 176.7 TNS 0.0 ps, hold WNS 5.5 TNS 0.0 ps
    eco: before, extracted: 0 slew and 0 capacitance violations at SS and FF

The ECO stage took 1,599 s and finish 95 s.

full-7 sign-off
---------------

The sign-off run (``make signoff-run`` on build r14e, with ``signoff/pending``
empty) ended::

    SIGNOFF PASS floe_gso: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================== ============== ============== ==============
Figure                         full-4         full-6         full-7
============================== ============== ============== ==============
Setup WNS, func, SS            -9.5 ps        +0.23 ps       +5.6 ps
Hold WNS, FF                   -2.1 ps        +3.2 ps        +5.5 ps
Slew misses (SS / TT / FF)     32 / 24 / 63   28 / 29 / 43   0
Clock slew at TT               85.7 ps        40.4 ps        40.4 ps
Port skew, clk_core, SS        45.0 ps        45.6 ps        45.4 ps
Clock skew (sign-off), SS      n.r.           135.0 ps       135.0 ps
Static IR drop, VDD / VSS      2.48 / 1.94 %  2.48 %         2.48 / 1.94 %
Power on the workload          132.9 mW       133.5 mW       133.5 mW
Clock network power            15.4 mW        15.7 mW        15.7 mW
Placed cells                   116,642        117,961        117,965
Cell area (without macros)     15,574 um2     15,717 um2     15,718 um2
Wire length                    n.r.           934,977 um     934,987 um
============================== ============== ============== ==============

n.r. means not read here. The hold figure of full-7 at FF (+5.5 ps) and
setup at SS (+5.6 ps) are the ECO stage's extracted figures to 0.1 ps. The
record check held full-7 to full-4's recorded figures within its tolerance
and passed. The sign-off run took about 40 minutes, most of it in the
routing check.
