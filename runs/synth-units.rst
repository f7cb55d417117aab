Runs units-1 to units-4 and flat-1: the cost of kept synthesis units
======================================================================

Release 1.2 maps units of the plan as modules of their own, so that a fix in
one unit leaves the gates of the others as they are (doc/plan.rst,
Synthesis units). These runs measured what that costs against a flat
synthesis of the same RTL, and which boundaries cost too much to keep. Each
ran synthesis, the floorplan, the spare groups, global placement and
detailed placement with its repair, at 8 threads, from release 1.2's RTL
(ID 0x4753_0003, the corrected-error interrupt) and the spare stage of
commit 4e32c67.

============ ============================================================== =========
Run          Synthesis                                                      Commit
============ ============================================================== =========
units-1      every unit of the plan kept                                    5111e2b
units-2      as units-1, with the space manager, ring store, L2 master and  5111e2b,
             line fetcher mapped with the top level                         RTL edited
units-3      as units-2, with the tile scanner and vertex decompressor      ed2b1bf
             mapped with the top level as well
units-4      as units-3, with the line packer mapped with the top level     ed2b1bf,
             as well                                                        RTL edited
flat-1       the RTL of units-3 with every keep_hierarchy removed           6e4daaa
             (``SYNTH_KEEP_UNITS=0``)
============ ============================================================== =========

units-2 and units-4 were copies of the checkout with the attributes removed
by hand. units-1 to units-3 ran the spare stage of 4e32c67, whose spare
flip-flops were not yet clocked. flat-1 ran at 6e4daaa, whose stage inputs
are those of ed2b1bf, through the tree and global routing on cores 8-14,
beside the release run.

Results
-------

Setup at SS in the func mode, by placement parasitics. The placement figure
is before any repair; the detailed-placement figure is after the stage's
setup repair.

======== ========== ========== ================= ================= ================
Run      Cells      Cell area  Global placement  Detailed          Utilization at
         (synth.)   (synth.,   WNS / TNS (ps)    placement         floorplan
                    um2)                         WNS / TNS (ps)
======== ========== ========== ================= ================= ================
units-1  111,997    about      -493.1 / -100,532 -244.5 / -60,317  55.9 %
                    20,300
units-2  112,363    20,269.4   -315.7 / -96,797  not run           55.8 %
units-3  111,139    20,167.2   -119.7 / -134,258 +4.5 / 0          55.6 %
units-4  110,910    20,168.9   -212.7 / -3,489   -0.4 / -0.4       not read
flat-1   108,035    19,895.0   -211.3 / -4,971   -15.8 / -17.3     54.9 %
======== ========== ========== ================= ================= ================

The cell areas are yosys's, macros included. units-1's synthesis report
was overwritten before its area was read to more than three digits.

In units-1 the worst path ran from u_line_fetcher.range_line through the
space manager's range check, the ring store's bank arbiter and back through
the line fetcher into u_vertex_decompressor.desc_free, 30 gates in five
pieces of four units. The mapper sees one module at a time with every input
arriving at the clock edge and every output wanted at the period, so none of
the pieces was mapped short, and the chain came to 1,385 ps against 943. Of
the 1,347 failing clk_core endpoints, 570 crossed the boundary between the
L2 master and the space manager (to -98.5 ps) and 222 the chain above (to
-493.1 ps). units-2 merged those four units; its worst paths then ran from
the tile scanner into the merged logic and on into the vertex decompressor
(-315.7 ps and -271.0 ps). units-3 merged those two as well. Its worst
endpoints cross from the line packer into the merged logic and back (-119.7
ps), about where a flat synthesis's internal paths stood in the first flat run
below (-118.2 ps; its worst was an L2 write-data port at -201.5 ps before port
buffering), and its detailed placement met setup. Its TNS after global
placement is far larger than the flat synthesis's, with 2,207 failing
clk_core endpoints against 416 in that first flat run, most of them the line packer's wide data registers behind one
stall term; the detailed-placement repair cleared them. The endpoint counts
and the units that each path crosses were read from report_checks over every
failing clk_core endpoint of the placed database, one session per run, with
each instance's unit taken from its name.

A trial that kept every unit and gave the mapper a delay target of 500 ps
in place of 943.4 ps (``ABC_CLOCK_PERIOD_IN_PS``) gave the same netlist,
cell for cell, so the target does not reach the mapping here.

Release 1.2 first kept vtx_in_slice, position_quantizer, strip_assembler,
delta_coder, line_packer, the two secded_encoder and two secded_decoder
instances, record_store, setup_out_slice, reg_block and fabric_pipeline,
and mapped the other six units with the top level (commit ed2b1bf, built by
the first release-1.2 run).

units-4 shows where the rest of that TNS lies: with the line packer merged
as well, the TNS after global placement fell to -3,489 ps, flat-1's level.
The first release-1.2 run, built with the line packer kept, found its worst
paths after the tree on that boundary too (runs/release-1.2.rst). Trial
fallback-1 (commit 4aa454e) built units-4's synthesis with the spare
keep-outs through global routing, and release 1.2 takes its synthesis from
commit 41f70f8 on: the line packer is mapped with the top level.

========================== ==================== ====================
Figure (func, SS)          First release-1.2    fallback-1
                           run (line packer     (line packer
                           kept)                merged)
========================== ==================== ====================
Synthesized cells          111,139              110,910
Global placement WNS / TNS -248.6 / -144,259    -252.6 / -3,866
Detailed placement         -0.4 / -0.4          +1.5 / 0
Tree, after repair         -56.7 / -800.4       -34.0 / -1,316.4
Global routing, repaired   -10.0 / -366.0       -10.7 / -116.5
========================== ==================== ====================

The tree and global routing below compare the first release-1.2 run, with
the line packer kept, to flat-1.

After the tree and global routing
---------------------------------

Release 1.2 as built by its release run (units-3's synthesis, the spare
flip-flops clocked), against flat-1, both at 8 threads with the same stage
inputs. Setup and hold at SS in the func mode; the tree's figures are
after its repair, by placement parasitics, and global routing's after its
repair, by global-route parasitics. Both global routes had no overflow.

=============================== =================== ===================
Figure                          Release 1.2         flat-1
                                (units kept)
=============================== =================== ===================
Synthesized cells               111,139             108,035
Synthesized cell area           20,167.2 um2        19,895.0 um2
Utilization at floorplan        55.6 %              54.9 %
Global placement WNS / TNS      -248.6 / -144,259   -211.3 / -4,971
Detailed placement WNS / TNS    -0.4 / -0.4         -15.8 / -17.3
Tree WNS / TNS, hold            -56.7 / -800.4,     -36.8 / -288.2,
                                +15.1               +18.5
Global routing WNS / TNS, hold  -10.0 / -366.0,     -46.0 / -226.5,
                                +22.7               +25.5
Cell area after global routing  23,110 um2          22,767 um2
=============================== =================== ===================

Keeping the units costs 2.9 % more cells, 1.4 % more synthesized area and
1.5 % more area after global routing. Setup lands within the scatter that
placement alone brings. A first flat run, with the spare stage of 4e32c67
and an RTL that differed from flat-1's only in comments (108,682 cells, the
names of some nets carry line numbers), read -201.5 ps after global
placement and +3.5 ps after detailed placement, against flat-1's -211.3 and
-15.8 ps. The kept units leave more endpoints
failing by a little (TNS -800 against -288 ps after the tree), most of them
behind the line packer's boundary, as units-4 shows.
