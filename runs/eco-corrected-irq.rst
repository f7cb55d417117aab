Run eco-corrected-irq: the corrected-error interrupt on release 1.0
===================================================================

Release 1.1 adds IRQ_STATUS.CORRECTED, IRQ_ENABLE bit 2 and ID 0x4753_0002
as a functional ECO on release 1.0's final database. The RTL and testbench
changes are the patches in eco/corrected_irq, applied by ``make
eco-sources`` to a copy under the build folder. The block has no spare
cells, so this is an all-layer ECO. flow/scripts/eco_corrected_irq.tcl
finds the register block's flip-flops by name and edits the database.

Two runs of the ECO are recorded here, both in build s9 and both on a
release 1.0 final database whose figures equal run full-7's:

=========== ======= ========================================= =====================================
Run         Flow    Start database                            Verdict
=========== ======= ========================================= =====================================
eco-irq-1   75f473d release run of 33d41c7                    SIGNOFF FAIL, 26 passed
eco-irq-2   80e08f4 rebuild of 94718ca (release-1.0-rebuild)  SIGNOFF FAIL, 26 passed, only pending
                                                              rows and equiv failing (below)
=========== ======= ========================================= =====================================

Each ran::

    taskset -c 8-14 make eco-checks -o finish STAMPS=<1.0 build>/stamps FLOW_DIR=<1.0 build>/flow LATE_CPUS=8-14

The clean release run of both releases is recorded in runs/release-1.1.rst.

The change
----------

=========================== ======= ===================================================
Cells                       Count   What
=========================== ======= ===================================================
SDFHx1 flip-flops           18      corrected_sampled[15:0], irq_status[2], irq_enable[2]
INVx1 and gates             77      growth compare, write and read decode, cfg_irq term
BUFx2                       160     10 in front of each sampled count bit, for hold
BUFx2                       4       in front of irq_status[2]/D, for hold (eco-irq-2)
=========================== ======= ===================================================

- The new flip-flops are scan flip-flops and join the control domain's
  chain between rdata_flop[2] and rdata_flop[0], nearest first, so chain 14
  grows from 175 to 193 flip-flops. The chain stays far below the 1,062 of
  the longest core chains, so shift time does not change, and the new logic
  is as testable as the rest. The chain list for the scan shift check is
  written with the new count.
- Each new flip-flop takes the nearest clk_ctrl leaf of the register block,
  at most six new sinks a leaf (six leaves took 1 to 4 each), and the scan
  enable of the nearest register block flip-flop.
- irq_flop and rdata_flop[2:0] keep their cells. Their D pins move to new
  gates whose inputs are the old D nets.
- Free sites: a 39.8 x 33.9 um window beside the register block held 12,854
  fillers over 24,410 sites. They were taken out, the new cells were
  legalized with every start cell locked, and the 11,887 fillers that no new
  cell overlaps were put back with their names and places (967 stay out).
- 309 nets were routed again by the script, touched nets only, with 0
  router violations and no antenna violation.

The 259 new cells (red) lie in 22.5 x 19.0 um at the die's lower edge,
among the start cells (grey) and the fillers (light grey) that stayed.
``make eco-window-image`` drew the picture from eco-irq-2's final DEF.

.. image:: ../doc/images/eco-window.png

Hold
----

A first trial without delay cells read -78.9 ps of hold at FF on the
sampled count once extracted. The count crosses from clk_core to clk_ctrl,
whose leaves come later, and the SDC adds 108 ps of inter-clock
uncertainty. Release 1.0's own repair had put 8 BUFx2 on each of its count
samples for the same reason. repair_timing -hold, held to the new nets by
set_dont_touch on the others, stopped at 2 buffers a path (RSZ-0064), so
the script puts a chain of 10 BUFx2 in front of each sampled bit.

Eco-irq-1 then missed hold by 3.752 ps at FF on irq_status[2]/D, from
corrected_count[8] through the zero detect (AND4, AND4, INV, AO21, AND2).
The same D pin had 460 ps of setup to spare at SS, so eco-irq-2 adds a chain
of 4 BUFx2 in front of it. The flow's extraction of each run read::

    eco-irq-1  eco: after, extracted FF: setup WNS 176.8 TNS 0.0 ps, hold WNS -3.8 TNS -3.8 ps
    eco-irq-2  eco: count delayed, estimated FF: setup WNS 127.5 TNS 0.0 ps, hold WNS 5.2 TNS 0.0 ps
    eco-irq-2  eco: after, extracted SS: setup WNS 2.2 TNS 0.0 ps, hold WNS 23.2 TNS 0.0 ps
    eco-irq-2  eco: after, extracted FF: setup WNS 176.8 TNS 0.0 ps, hold WNS 5.5 TNS 0.0 ps

Slack by sign-off, before and after
-----------------------------------

================================ ===================== ====================== ======================
Item (func)                      Release 1.0           eco-irq-1              eco-irq-2
================================ ===================== ====================== ======================
Setup, SS                        +5.557 ps             +2.448 ps              +2.232 ps
Hold, SS                         +23.4 ps              +23.2 ps               +23.2 ps
Hold, FF                         +5.493 ps             -3.752 ps              +5.52 ps
================================ ===================== ====================== ======================

The worst hold at FF after eco-irq-2 is a release 1.0 scan link in the
fabric pipeline, as before the ECO. The worst setup path at SS,
u_tile_scanner.match_read[0] to u_line_fetcher.range_line[1], is also
release 1.0's, and it lost 3.3 ps. None of its data nets was routed again.
The detailed router did reshape the pin access of 24 clock nets near the
new cells, among them the roots of clk_core and clk_core_regs (a via moved
by 0.18 um on M1 to M3), which is the likely cause. It was not traced
further, since the path still meets timing.

Sign-off of eco-irq-2
---------------------

``signoff run signoff/floe_gso_corrected_irq.toml`` ended::

    SIGNOFF FAIL floe_gso-corrected-irq (not signed off): 26 passed; failed: slack; open: equiv, frozen, record; not applicable: antenna, rebuilt, levels, faults

- slack passed all 36 timing items at SS, TT and FF in both modes, and
  failed only on the pending row that eco-irq-1's miss had left, which no
  longer covered a failure. The row has been removed.
- frozen passed ports, pins, pin order, outline, placement and the clock
  tree (the 18 new sinks allowed by name). It failed on its except list,
  whose pattern eco_irq_* matched no change, since the ECO's gates are not
  part of the clock tree. The pattern has been removed.
- record had no row for release 1.1. The release run writes it.
- equiv is the one real failure (below).

Passed among others: bench (17 of 17, the patched testbench), gatesim (24
of 24 on the ECO netlist), rtl (7 of 7; 79 of 50,363 compare points, the
SEC-DED parity trees among them, rest on random runs), mutants, coverage,
structure, crossings, placement, drc, lvs, electrical, clocks, ir (VDD
2.48 %, VSS 1.94 %), power (133.5 mW) and goals.

Equivalence
-----------

equiv proved the ports, the 840 outputs, the clocks and resets of all
15,924 registers and the 1,140 macro inputs, and left 58 next states
undecided:

============================================== ========= ========
Registers                                      Count     Inputs
============================================== ========= ========
g_second_lane.u_secded_decoder1 held_parity,   7         265-521
held_syndrome
u_secded_decoder0 held_parity, held_syndrome   7         265-521
u_ring_store.staging_check                     28        152-280
u_secded_encoder0.codeword[127:120]            8         81
u_secded_encoder1.codeword[127:120]            8         63-74
============================================== ========= ========

Each is a parity tree. The ECO netlist keeps release 1.0's synthesis of
these trees, and the patched RTL's own synthesis decomposes them
differently, so the SAT sweep finds no common internal points and stops at
its conflict limit. Synthesis here does not keep unchanged logic stable: a
synthesis of release 1.0's RTL with only the ID constant changed gave a
different gate cone for 11,050 of 15,886 registers. A reference closer to
the ECO netlist can therefore not be had from the patched RTL.

This is a limit of the sign-off tool's proof engine, so the item stays open
under a 'tool:' row in signoff/pending, and scripts/xor_cones.py stands in
for those registers only (``make xor-cones``, one of release 1.1's own
checks). It reads both netlists and the kit's Liberty functions, cuts each
listed register's D cone at flip-flops, macro outputs and ports matched by
name, and compares the two cones with reduced ordered BDDs. Three unnamed
flip-flops that feed the staging_check cones are paired by the net they
drive, and their own D cones are proved the same way. On eco-irq-1's
netlists it proved all 58 equal, and the three pairs, in 20 s::

    xor_cones: PASS 58 of 58 registers equal, and the 3 unnamed leaf flip-flops paired by net (19.7 s)

scripts/test_xor_cones.sh shows it failing on an XNOR2 turned XOR2, on a
renamed leaf flip-flop, on a changed gate behind an unnamed pair, on an
empty or foreign list and on a missing netlist (9 of 9 expectations met).
It does not prove clocks, resets, scan paths or initial states, which
equiv proved, and it covers only the registers that the sign-off run lists.

Plan of the targets
-------------------

The patched synthesis has 18 registers that release 1.0 lacks. The patch
builds the next state of those and of the four changed registers
(irq_flop, rdata_flop[2:0]) from 77 gates. The hold plan adds 10 BUFx2 to
each of the 16 sampled bits and, after eco-irq-1, 4 BUFx2 to irq_status[2].
So at most 259 cells are added, and none is moved, resized or removed.
Fill cells are not counted by the frozen check.

Each added cell drives a new net (259), and 50 nets of release 1.0 change
their pins: the corrected count, the held write and read words, the reset
and scan enable taps, six clock leaves, the scan links on both sides of the
new flip-flops and the old D nets of the four redriven registers. The
script routes those 309 nets again. The incremental detailed router may
also move a neighbour of each touched net to clear a spacing conflict. In
eco-irq-1, the first run on this start, it moved 0.68 for each touched net,
so the plan allows one neighbour for each, at most 618 nets in all.

============== ====== ===========
Figure         Goal   eco-irq-2
============== ====== ===========
cells_added    259    259
cells_removed  0      0
cells_resized  0      0
cells_moved    0      0
nets_rerouted  618    489
============== ====== ===========

Not checked
-----------

- Shift-mode hold at FF passed (+5.52 ps), but the new scan links were not
  reported alone.
- The xor-cones stand-in was run on eco-irq-1's netlists by hand, and on
  eco-irq-2's as an own check (PASS, 58 of 58 in 19.4 s). It trusts the
  names of its leaves, takes each cell's function from the first SS Liberty
  that defines it, and holds scan enable low.
