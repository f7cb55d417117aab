Runs units-1 to units-3 and flat-1: the cost of kept synthesis units
=====================================================================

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
flat-1       the RTL of units-3 with every keep_hierarchy removed           ed2b1bf,
             (``SYNTH_KEEP_UNITS=0``)                                       see below
============ ============================================================== =========

units-2 was a copy of the checkout with the four attributes removed by hand;
units-3's RTL is the one committed in ed2b1bf. flat-1 ran the early stages
from the working tree of 4e32c67 with ``SYNTH_KEEP_UNITS=0`` (its
synthesis strips the attributes from a copy of rtl/), and its netlist is
that of any later commit's flat synthesis, since only comments and
attributes changed in rtl/ since.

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
flat-1   108,682    19,940.3   -201.5 / -8,884   +3.5 / 0          55.0 %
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
ps), about where flat-1's internal paths stand (-118.2 ps; flat-1's worst
was an L2 write-data port at -201.5 ps before port buffering), and its
detailed placement met setup as flat-1's did. Its TNS after global
placement is larger than flat-1's, with 2,207 failing clk_core endpoints
against 416, most of them the line packer's wide data registers behind one
stall term; the detailed-placement repair cleared them. The endpoint counts
and the units that each path crosses were read from report_checks over every
failing clk_core endpoint of the placed database, one session per run, with
each instance's unit taken from its name.

A trial that kept every unit and gave the mapper a delay target of 500 ps
in place of 943.4 ps (``ABC_CLOCK_PERIOD_IN_PS``) gave the same netlist,
cell for cell, so the target does not reach the mapping here.

Release 1.2 therefore keeps vtx_in_slice, position_quantizer,
strip_assembler, delta_coder, line_packer, the two secded_encoder and two
secded_decoder instances, record_store, setup_out_slice, reg_block and
fabric_pipeline, and maps the other six units with the top level.

After global routing
--------------------

Filled in from the release run and from flat-1 taken on through the tree
and global routing.
