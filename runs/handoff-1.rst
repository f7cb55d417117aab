Hand-off views of full-2, read back
===================================

Run handoff-1 wrote the hand-off views of run full-2's final database with
``make handoff`` and read each one back with the tool that uses it. The
build folder held full-2's ``final.odb``, ``final.gds`` and ``final.v``
(linked from build r6), its stage stamps and its sign-off report, and
``make -o finish -o signoff-run handoff HANDOFF_RUN=full-2`` ran only the
hand-off steps. They ran on three threads pinned to three cores. The views
came from commit 18547b3 (flow as in 5f437f3).

Cause and fix
-------------

Until now the hand-off target wrote its views and never opened them again.
It wrote no manifest, no track report and no copy of the platform script. Now
OpenROAD reads the LEF on the derived technology and each Liberty file in a
session of its own, and compares each with the netlist's ports. Each mode's
SDC is loaded on the netlist without fill, and any ``STA-0xxx ... not found``
warning fails it. KLayout opens the GDS and fails on any shape on a layer
that the derived layer map removed. The SPEF of each corner is read back in
the session that wrote it, before its timing model is written. A manifest
step then checks that the sign-off report judged this ``final.odb`` (by its
SHA-256), writes the track shares beside each rail's IR drop and lists every
file with its commit, checkout state, build and run.

The first attempt (commit 0ea21ef) took the driving cell off the clock ports
only and kept the BUFx4 on the data inputs in the timing models'
constraints. That moved every input setup and hold time by the driver's
delay:

=================================== ================== ================== ==================
Arc of vtx_in_data[0], first entry  r6, no driving     0ea21ef, driver on 5f437f3, no
                                    cell (b1a55d3)     data inputs        driving cell
=================================== ================== ================== ==================
hold at FF                          138.4 ps           122.8 ps           138.4 ps
setup at FF                         -122.0 ps          -106.3 ps          -122.0 ps
hold at SS                          220.6 ps           182.3 ps           220.6 ps
setup at SS                         -189.2 ps          -150.6 ps          -189.2 ps
=================================== ================== ================== ==================

The top adds its own driver's delay to the arrival at the pin, so the model
with the BUFx4 in it would hide 16 ps of hold at FF, the same fault that a
driver on the clock port causes. The timing models are now written from the
functional SDC with every ``set_driving_cell`` left out (commit 5f437f3).
The tables keep their input slew axis, so the top's own slew still applies.
The three models came out byte for byte as r6's, which were written the same
way.

Read-back
---------

On full-2's views every read-back passed::

    readback: macro floe_gso, class BLOCK, 252.72 x 159.84 um
    readback: 1672 signal pins, supplies VDD VSS, pin shapes by layer M5 653 M7 93 M6 58 M2 2083 M1 2083 M3 20916 M4 1222
    readback: PASS lef floe_gso.lef
    readback: cell floe_gso with 1697 pins, arcs {Reg Clk to Q} 820 hold 792 setup 796 {min clock tree path} 3 {max clock tree path} 3
    readback: PASS liberty floe_gso_SS.lib
    readback: floe_gso_func.sdc loaded on floe_gso.v, clocks clk_core clk_ctrl clk_fabric
    readback: PASS sdc floe_gso_func.sdc
    gds_layers: removed layers M8 M9 V7 V8 V9, GDS layers 75 80 85 90 95
    gds_layers: PASS, no shape above M7
    readback: PASS, every view read back

Each check was then run on a copy of the views with one bad file, and failed
on it while the others passed:

============================= ========================================== ==============================================
View                          Bad input                                  What the read-back printed
============================= ========================================== ==============================================
LEF                           ``floe_gso.lef`` cut after 60,000 lines    ``LEFPARS-1 ... error ... at line 60001``,
                                                                         ``ODB-0292 ... is discarded``,
                                                                         ``readback: FAIL lef``
Liberty                       ``floe_gso_TT.lib`` cut after 600,000      ``STA-0164 ... line 17285, syntax error``,
                              bytes                                      ``readback: FAIL liberty_TT``
SDC                           func SDC with an input delay on            ``STA-0366 port 'vtx_in_first' not found.``,
                              ``vtx_in_first``, which is no port         ``readback: FAIL sdc_func, 1 objects not found``
GDS                           one 2 x 1 um box added on layer 80/0 (M8)  ``gds_layers: FAIL 1 shapes lie on layers
                                                                         above M7``, ``readback: FAIL gds``
Liberty, missing              no ``floe_gso_TT.lib``                     ``readback: FAIL .../floe_gso_TT.lib is
                                                                         missing``, ``readback: FAIL liberty_TT``
Sign-off report, stale        report naming another ``final.odb`` hash   ``handoff_manifest: FAIL ... judged final.odb
                                                                         0000...0000, not this one (e4f03ee5...)``
============================= ========================================== ==============================================

Results
-------

=================================== ====================== ======================
Item                                r6 hand-off (b1a55d3)  handoff-1 (5f437f3)
=================================== ====================== ======================
Views read back                     none                   all, as above
Manifest, track report, pin table,  none                   written
``derive.tcl``
Time                                22 min, views only     25 min on 3 cores,
                                                           read-back included
SS setup / hold WNS in the model    -79.3 / -1.4 ps        -79.3 / -1.4 ps
session
TT setup / hold WNS                 134.8 / -1.7 ps        134.8 / -1.7 ps
FF setup / hold WNS                 195.6 / -6.3 ps        195.6 / -6.3 ps
=================================== ====================== ======================

The track report read 11.8% of the M6 tracks and 20.8% of the M7 tracks
over the core for both rails together, beside VDD 4.89% and VSS 4.39% of
static IR drop from full-2's sign-off report, against the limit of 3%. The
three SPEF files differ only in their date line, because ASAP7 has one set of
extraction rules.

Not checked
-----------

``make -j2 signoff``, which runs the sign-off before the manifest step, was
not run, and neither was ``derive.tcl`` from the hand-off folder. No chip
top has read the views, so pin access on the abstract and a comparison of
the models against flat timing are still open. The Liberty read-back checks
pins and the kinds of arcs, not their values. The GDS read-back looks at
layers only, and full-2's sign-off ran DRC and LVS on the same GDS. The IR drop
misses its limit on both rails, and the block is not signed off.
