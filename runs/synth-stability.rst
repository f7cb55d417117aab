Runs stability-1 to stability-3: synthesis stability of the kept units
======================================================================

Release 1.2 maps units of the plan as modules of their own, so that a
one-line fix changes the gates of its own unit and no others (doc/plan.rst,
Synthesis units). ``make synth-stability`` measures that. It synthesizes the
base and two variants, each a copy of rtl/ with one patch of
tests/stability applied, and the base and the first variant again with
every ``(* keep_hierarchy *)`` removed, as releases 1.0 and 1.1 were
synthesized:

- reg_block_constant changes the reset value of TILES.X_M1 from 63 to 62.
- space_manager_gate turns one AND of the next state of the space manager's
  plan_ready into an OR.

scripts/cone_compare.py compares two netlists endpoint by endpoint. The
endpoints are the data and control inputs of every flip-flop and clock
gate, every input bit of a macro and every output port bit. An endpoint's
cone is compared by its structure (cell masters and the pins that connect
them, down to flip-flops, macros, input ports and constants), so a renamed
gate or net makes no difference, while a different drive strength or
threshold voltage does. Flip-flops are matched by name without the type
suffix that yosys adds (``$_SDFF_PP0_`` and the like), because a changed
reset value changes that suffix.

With ``--unit-cones`` a cone stops where it meets a gate of another kept
unit, and the net there becomes a leaf, named as the netlist names it. The
comparison then asks exactly whether each unit's own gates stayed as they
were. The kept units are read from the netlist (a unit is kept when its
gates carry the mapper's names inside it, ``u_reg_block._123_``), and the
units that synthesis maps with the top level count as the top. Without the
option, cones run on through every unit, which shows how far a change
reaches through combinational outputs.

Run stability-3
---------------

``make -j3 synth-stability`` at commit 41f70f8, where the line packer is
mapped with the top level as well, in the build folder of this checkout on
cores 8 to 14, and ``make cone-compare-test`` after it.

=========================== ============= ========= ======= ======== ============== =========
Comparison                  Allowed to    Endpoints Differ  Differ   Flip-flops     Verdict
                            differ                  inside  outside  with a changed
                                                                     cone
=========================== ============= ========= ======= ======== ============== =========
reg_block_constant, unit    u_reg_block   18,022    148     0        148 of 15,993  PASS
cones
space_manager_gate, unit    top           18,002    11,201  0        10,620 of      PASS
cones                                                                15,973
reg_block_constant, whole   none          18,022    --      148      148 of 15,993  report
cones
space_manager_gate, whole   none          18,002    --      13,269   12,630 of      report
cones                                                                15,973
flat, reg_block_constant    none          17,933    --      12,607   11,993 of      report
                                                                     15,904
=========================== ============= ========= ======= ======== ============== =========

One reset value of the register block now moves the cones of 148 of 15,993
flip-flops (0.9 %), all in the register block, against 11,993 of 15,904
(75.4 %) in the flat synthesis and 11,050 of 15,886 in release 1.1's record
(run eco-irq-1, counted by another method). The space manager's gate moves
11,201 endpoints of the logic mapped with the top level, which now holds
the line packer too, and no endpoint of a kept unit in unit cones. In whole
cones 2,060 endpoints of kept units differ through that logic's
combinational outputs. ``make cone-compare-test`` met 9 of 9 expectations
on stability-3's netlists, with a NAND2 of the delta coder turned NOR2 in
place of the line packer's.

Run stability-2
---------------

Run stability-2 had the line packer kept. ``make -j3 synth-stability`` at
commit 6ac88b4 in the build folder of this
checkout, on cores 12 to 14 beside other runs. Each synthesis took 369 to
433 s, each comparison 14 to 16 s.

=========================== ============= ========= ======= ======== ============== =========
Comparison                  Allowed to    Endpoints Differ  Differ   Flip-flops     Verdict
                            differ                  inside  outside  with a changed
                                                                     cone
=========================== ============= ========= ======= ======== ============== =========
reg_block_constant, unit    u_reg_block   18,022    124     0        124 of 15,993  PASS
cones
space_manager_gate, unit    top           18,002    9,764   0        9,198 of       PASS
cones                                                                15,973
reg_block_constant, whole   none          18,022    --      124      124 of 15,993  report
cones
space_manager_gate, whole   none          18,002    --      11,167   10,541 of      report
cones                                                                15,973
flat, reg_block_constant    none          17,933    --      12,607   11,993 of      report
                                                                     15,904
=========================== ============= ========= ======= ======== ============== =========

The share of flip-flops whose cone a one-constant change moves:

============================== ================= ================ =====
Synthesis                      Constant changed  Flip-flops with  Share
                                                 a changed cone
============================== ================= ================ =====
Flat, run eco-irq-1            ID                11,050 of 15,886 69.6 %
Flat, stability-2              TILES.X_M1 reset  11,993 of 15,904 75.4 %
Kept units, stability-2        TILES.X_M1 reset  124 of 15,993    0.8 %
============================== ================= ================ =====

The first row comes from the ECO record (section Equivalence), which does
not say how it was counted, so it and the others were not counted by the
same script.

The register block's outputs to other units are registered, so its change
stays inside it even in whole cones. The space manager is mapped with the
top level (doc/plan.rst), together with five other units, so its variant
changes the gates of all six: 9,764 endpoints of the top level differ, and
20 unnamed flip-flops of the top level (``_196043_`` and the like) stand in
one netlist only on each side, since their numbers shift when the top level
is mapped again. No endpoint of a kept unit differs in unit cones. In whole
cones the top level's new gates reach 1,403 endpoints of the kept units
through its combinational outputs, the write-path handshakes to the line
packer among them, though none of those units' own gates changed.

``make cone-compare-test`` met 9 of 9 expectations on stability-2's
netlists. It passes the base against itself and the space manager variant
in unit cones with the top level allowed, and fails on that variant when
only u_reg_block may differ (whole and unit cones), on a NAND2 of the line
packer turned NOR2 (whole and unit cones), on a renamed tile scanner
flip-flop, on a line it cannot read and on a missing netlist.

Run stability-1
---------------

Run stability-1 (commit c280619) had every unit of the plan kept, before
six of them were merged into the top level (run record *Runs units-1 to
units-3 and flat-1*), and whole cones only. The register block variant
passed (149 of 15,994 flip-flops, 0 outside). The space manager variant
failed: 934 of its own 1,008 endpoints and 2,360 endpoints of other units
differed, every one of the latter through the space manager's combinational
outputs (wr_line_ready, line_write, spill_push and others). That failure
led to the unit cones above, which tell a unit's own gates from what its
outputs carry.

Not checked
-----------

- Clock pins are not compared, so a flip-flop moved to another clock gate
  would not be seen.
- The comparison is structural. It does not prove that a differing cone
  computes another function.
- Flip-flops are matched by name. A flip-flop renamed in one netlist is
  reported as missing from the other, and every cone that reads it differs.
- Net names hold the path of the checkout (``u_tile_scanner.end_step$func$
  /<folder>/rtl/tile_scanner.v:359...``), so netlists of the same RTL built
  in two folders are equal in structure but not in text. In stability-1 two
  such builds compared equal on every endpoint.
- READ_LANES=1 and the netlists after scan insertion were not compared.
