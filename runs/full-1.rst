First full pass, as far as detailed routing
===========================================

Run full-1 took commit 7d16fdb (the placement of run place-4) on from
detailed placement: scan stitching, clock trees with timing repair, global
routing with hold and antenna repair, and detailed routing, in its own build
folder. The tree stage ran on 4 threads, global and detailed routing on 8.
Detailed routing had not ended when the session closed, so there is no GDS
of this run, and the sign-off run, the hand-off views and the project's own
checks on the layout were not made. What follows is what the stages
reported.

Results
-------

================================= ===================================
Item                              Value
================================= ===================================
Scan chains                       16: 14 on clk_core (14,643 flops),
                                  one on clk_ctrl (175), one on
                                  clk_fabric (870); the four
                                  synchronizer first stages stay out
Scan enable tree                  by location, 12 buffers from
                                  ``repair_design`` afterwards
clk_core registers, SS            insertion 354.4 to 424.0 ps (mean
                                  383.5), skew 69.5 ps
clk_core SRAM clock pins, SS      insertion 395.4 to 421.9 ps, skew
                                  26.6 ps
clk_ctrl registers, SS            mean 397.6 ps, skew 3.9 ps,
                                  balanced to clk_core with root
                                  buffers (gap -10.1 ps)
clk_fabric registers, SS          mean 254.1 ps, skew 19.2 ps
Tree stage, before repair         SS setup -193.9 ps, hold -75.4 ps;
                                  FF hold -88.6 ps
Tree stage, after repair          SS setup -98.0 ps (TNS -66,259 ps),
                                  hold +10.2 ps; FF setup +175.1 ps,
                                  hold +9.8 ps; 8,514 hold buffers
Global route                      overflow 0; 345 more hold buffers
After global route repair         SS setup -129.4 ps (TNS -160,659
                                  ps), hold +11.3 ps; FF hold +8.0 ps
Antenna after global route        0 nets
Design area after the tree        21,865 um2 (57% of the core)
Detailed routing                  3 M5 spacing markers from the 20th
                                  iteration to the 52nd, when the
                                  session closed
================================= ===================================

Stage times were 47 minutes for the tree stage (the setup repair on four
threads took most of it), 22 minutes for global routing and over two hours
for detailed routing.

Diagnosis
---------

Setup after the tree is 50 ps worse than at placement (-148 ps), from the
clock skew and the wires, and the repair brought it to -98 ps. Global
routing lost another 31 ps with the routed parasitics. The worst endpoints
are those of place-4: the spill range check and the paths that wait on the
take of a line read, which runs place-5 and place-6 have since shortened in
the RTL.

The three markers of the detailed router sit on M5 at the south die edge,
between the pins of clk_fabric, rst_ctrl_n, rst_core_n, clk_ctrl and
scan_en, 0.024 um apart at y = 0. The router cannot mend them, because the
pins are fixed on neighbouring tracks. They call for a track left free
between those pins in the floorplan's pin placement. Each later iteration
took up to 6 minutes without a change, so the detailed routing stage now
stops after 30.

Not run
-------

The full ``signoff run``, DRC and LVS on the GDS, power and IR from the
workload run, the hand-off views and the project's own checks on the layout
(scan shift, SLVT share, grid tracks, geometry above M7, recycle loop and
layout figures) were not run on this pass. They are the first work of the
next pass, on the frozen RTL.
