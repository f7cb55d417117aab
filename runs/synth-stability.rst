Run stability-1: synthesis stability of the kept units
======================================================

Release 1.2 keeps every unit of the plan as its own module through
technology mapping, so that a one-line fix changes the gates of its own unit
and no others. Run stability-1 measured that. It ran ``make
synth-stability`` at commit c280619 in an empty build folder, on cores 8 to
11::

    taskset -c 8-11 make -j2 synth-stability THREADS=4

The run made five syntheses (4 to 6.5 min each) and three comparisons (15 to
18 s each) in 941 s. Each variant is a copy of rtl/ with one patch of
tests/stability applied:

- reg_block_constant changes the reset value of TILES.X_M1 from 63 to 62.
- space_manager_gate turns one AND of the next state of the space manager's
  plan_ready into an OR.

The flat reference is the base and reg_block_constant again, each with every
``(* keep_hierarchy *)`` line removed, so that they are synthesized flat as
releases 1.0 and 1.1 were.

scripts/cone_compare.py compares two netlists endpoint by endpoint. The
endpoints are the data and control inputs of every flip-flop and clock gate,
every input bit of a macro and every output port bit. An endpoint's cone is
compared by its structure (cell masters and the pins that connect them, down
to flip-flops, macros, input ports and constants), so a renamed gate or net
makes no difference, while a different drive strength or threshold voltage
does. Flip-flops are matched by name without the type suffix that yosys
adds (``$_SDFF_PP0_`` and the like), because a changed reset value changes
that suffix.

Results
-------

======================= ================= =============== ========== ============ =========
Variant                 Allowed to differ Endpoints       Differ     Differ       Verdict
                                          (flip-flops)    inside     outside
======================= ================= =============== ========== ============ =========
reg_block_constant      u_reg_block       18,023 (15,994) 149        0            PASS
space_manager_gate      u_space_manager   18,021 (15,992) 934        2,360        FAIL
flat reg_block_constant none              17,933 (15,904) n.a.       12,700       report
======================= ================= =============== ========== ============ =========

The figure that the kept units were to bring down is the share of
flip-flops whose cone changes with one constant:

============================== ================= ================ =====
Synthesis                      Constant changed  Flip-flops with  Share
                                                 a changed cone
============================== ================= ================ =====
Flat, run eco-corrected-irq    ID                11,050 of 15,886 69.6%
Flat, stability-1              TILES.X_M1 reset  12,074 of 15,904 75.9%
Kept units, stability-1        TILES.X_M1 reset  149 of 15,994    0.9%
============================== ================= ================ =====

The first row is taken from the ECO record (section Equivalence), which
does not say how it was counted, so it and the second row were not counted
by the same script.

The flat pair also has 20 flip-flops on each side that appear in one
netlist only. They are flip-flops that yosys left unnamed (``_196043_`` and
the like), whose numbers shift from one flat synthesis to the next.

After the run, its base was compared by hand with a build of the same
commit in another folder. The two files differ in 9 lines, all of them net
names that carry the path of the RTL file
(``u_tile_scanner.end_step$func$/<folder>/rtl/tile_scanner.v:359...``), and
cone_compare finds none of their 18,023 endpoints different, so the
synthesis is repeatable. Note that these names change with the folder of the
checkout, so two netlists of the same RTL are equal in structure but not
always in text.

The space manager variant
-------------------------

cone_compare ended::

    cone_compare: FAIL endpoints outside the changed units (u_space_manager) that differ or stand in one netlist only: 2360 (u_l2_master 1258, u_line_fetcher 62, u_line_packer 746, u_record_store 45, u_ring_store 45, u_secded_encoder0 1, u_secded_encoder1 1, u_tile_scanner 59, u_vertex_decompressor 143), 2360 of them with a gate of a changed unit in their cone (17.0 s)

One changed gate made ABC map the whole space manager again, so 934 of its
1,008 endpoints differ. Several of its outputs are combinational
(wr_line_ready, line_write, spill_push, lr_spilled, wr_rec_ready,
record_write_valid, failed_write_valid, retire_rd_valid), and the endpoints
of the other units that read them have the space manager's new gates in
their cones. Every one of the 2,360 differences outside is of that kind.
After the run, the cells of both variants were compared by hand with the
base's, unit by unit and as text. Outside the changed unit the only cells
that differ are those that read or drive the path-named nets above (2 in
u_tile_scanner, and 4 in u_space_manager for the register block variant),
so no other unit's own gates moved. That text comparison is not part of the
make target.

The register block passed because its outputs to the other units are
registered, and the cones of the ports that it drives through gates
(cfg_awready and the like) came out the same.

The check stays as it is and fails on this variant. A fix in a unit with
combinational outputs can change the cones of the registers that read
them, as it did here, even though no gate of those registers' own units
changes.

Not checked
-----------

- Clock pins are not compared, so a flip-flop moved to another clock gate
  would not be seen.
- The comparison is structural. It does not prove that a differing cone
  computes another function.
- Flip-flops are matched by name. A flip-flop renamed in one netlist is
  reported as missing from the other, and every cone that reads it differs.
- READ_LANES=1 and the netlists after scan insertion were not compared.

``make cone-compare-test`` shows the comparison failing on the space
manager variant when only u_reg_block may differ, on a NAND2 of the ring
store turned NOR2, on a renamed tile scanner flip-flop, on a line it cannot
read and on a missing netlist, and passing the base against itself (6 of 6
expectations met on stability-1's netlists).
