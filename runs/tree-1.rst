Clock gates against their enables
=================================

Run full-3 missed setup only at clock-gate enables (-75.3 ps extracted at
SS on 93 endpoints). Synthesis makes one ICGx1 for each enable, 45 in all,
with 68 to 344 registers behind each over up to 128 um. The tree builder
put the gates on a tree of their own, built a subtree of two or three levels
below each, and so clocked each gate about 200 ps before the registers that
launch its enable. Three tree-stage trials in build folder r10 started from
full-3's scan-stitched database (``scan_stitch.odb`` of r9, RTL 9b2694d), so
placement was not run again. Figures in this record are at SS with placement
parasitics, after the tree stage's repair unless said otherwise. "Sign-off
view" means the functional SDC read with ``SIGNOFF_MODE`` set, as sign-off
reads it, so that test_mode and scan_en are held at 0.

Trial r10-a: cloned gates with subtrees
---------------------------------------

``flow/scripts/clone_gates.tcl`` splits each gate's registers by location
into groups of at most 20 and gives every group its own gate (45 gates
became 395). The tree builder still built a subtree below every clone, and
balanced the gates only coarsely. The worst path after repair in the
sign-off view kept the same shape::

    376.98 ^ u_line_packer.wr_line_valid[0]$_SDFFE_PP0P_/CLK
   1175.18 ^ u_line_packer.record_out_gate.gate_clone_1/ENA
   1149.19 ^ u_line_packer.record_out_gate.gate_clone_1/CLK  (943.4 + 205.8)
    -106.44   slack (VIOLATED)

The enable itself is a 15-bit subtraction and compare (``record_reached``)
through about 700 ps of logic, and the gate was clocked 171 ps before the
register that launches it.

The flow's view of the same database was worse, at -350.8 ps before
repair, on paths from ``rst_core_n`` through the test-mode bypass of
``reset_sync`` to every gate enable. The flow leaves test_mode free so that
scan shift paths get hold repair, and so it timed the reset ports as
single-cycle paths into all the logic. Sign-off holds test_mode at 0 in
functional mode, where a reset port reaches only its synchronizer's first
stage. ``read_mode_sdc`` now bounds the reset ports by 2.5 ns in the
flow's functional mode, half the shift period.

Trial r10-b: gates clocked as leaves
------------------------------------

The tree is now built only on the clock port nets (``clock_tree_synthesis
-clk_nets``), and each clone is an ICGx4 that drives its 20 registers
itself. In a tree-only session the gated registers arrived at 311.0 ps mean
and the free ones at 333.7 ps, with the gates' clock pins at 287.1 ps. With
repair, in the sign-off view, setup moved from -106.4 to -64.4 ps, still at
``record_out_gate``, whose clock pins came 110 ps before the launching
register. Global routing of r10-b read -54.4 ps (TNS -6.6 ns) with no
overflow. Detailed routing was started and stopped after a few minutes,
since the run was not near closure.

Gate delay chains
-----------------

After ``repair_design``, the tree stage now gives every gate whose enable
misses a chain of up to six BUFx2 at its clock pin, as long as the paths
that its registers launch keep 10 ps (``delay_clock_gates``). The registers
behind the gate move by the same delay. On r10-b's tree database, in the
sign-off view and before any further repair, this put 38 buffers at 16 gates.
Setup moved from -64.4 to -34.8 ps (TNS -1,050 to -768 ps), and no gate
enable was left among the worst paths. Hold moved to -65.5 ps there, which is
left to the hold repair that follows in the stage.

========================= ============== ============== ============== ==========
Tree stage, after repair  Setup WNS (ps) Setup TNS (ps) Hold buffers   Worst at
========================= ============== ============== ============== ==========
full-3 (r9)               -123.4         -826           2,516          gate enable
r10-a, cloned             -106.4         -1,828         n.r.           gate enable
r10-b, leaves             -64.4          -1,050         3,320          gate enable
r10-b with delay chains   -34.8          -768           n.r.           register D
========================= ============== ============== ============== ==========

The last row was measured before setup and hold repair, so its hold buffers
were not counted. The flow's reports give setup in its own view, which
differs from these rows only on the reset ports.

Run r11: the fixed RTL, placed again
------------------------------------

Run r11 (build folder r11) synthesized and placed the RTL with the space
manager fix of d0c4c10 (108,245 cells) and ran the tree stage with the
clones, the leaf clocking and the delay chains. Its first tree stage (commit
b6f3bcd) delayed the gates right after ``repair_design``, when most enables
still missed by over 100 ps. The chains went to 101 gates (455 buffers, 44
gates at the limit of six), register arrivals at SS spread over 164.1 ps,
hold repair added 5,548 buffers, and setup after repair was -128.2 ps (TNS
-2,581 ps). The stage was stopped at global routing and run again with the
chains placed after the first setup repair and a second, shorter setup
repair after them (commit 6f00096)::

    cts: setup repaired SS: setup WNS -136.7 TNS -2201.7 ps
    cts: 41 clock gates delayed by 85 buffers
    cts: gates delayed SS: setup WNS -43.9 TNS -1347.6 ps
    cts: after repair SS: setup WNS -30.7 TNS -208.2 ps, hold WNS 19.8 TNS 0.0 ps

=============================== ============== ============== ============ ==============
r11 tree stage, flow's view     Setup WNS (ps) Setup TNS (ps) Hold buffers clk_core skew,
                                                                           SS (ps)
=============================== ============== ============== ============ ==============
Chains before setup repair      -128.2         -2,581         5,548        164.1
Chains after setup repair       -30.7          -208           4,428        137.4
=============================== ============== ============== ============ ==============

The skew now includes the chains on purpose, since a delayed gate's
registers move with it, so the 60 ps target in doc/plan.rst no longer
describes the tree alone.

Setup repair at global routing
------------------------------

r11's global routing read -75.0 ps (TNS -2,624 ps), against -30.7 ps after
the tree stage, and its detailed routing was not started. The global-route
stage repaired only slew and hold, because a setup repair there had once
not finished in 15 minutes. Two copies of the stage ran side by side on
r11's tree database, 4 threads each, with a setup repair of a quarter of
the failing endpoints added before the hold repair. The second also took
every cell's supply pins off VDD and VSS first, the change that made global
placement three times faster (runs/ci-2.rst). Both gave the same figures at
the same times, so the supply nets cost nothing in this stage::

    exp: before setup repair SS: setup WNS -75.0 TNS -2616.1 ps
    [INFO RSZ-0094] Found 357 endpoints with setup violations.
    [INFO RSZ-0051] Resized 355 instances: 34 up, 0 up match, 0 down, 321 VT
    exp: after setup repair SS: setup WNS -5.5 TNS -7.1 ps
    route_global: repaired SS: setup WNS -4.6 TNS -6.2 ps, hold WNS 17.3 TNS 0.0 ps
    route_global: repaired FF: setup WNS 162.1 TNS 0.0 ps, hold WNS 6.7 TNS 0.0 ps

============================= ============== ============== ======== ========
r11 global routing, SS        Setup WNS (ps) Setup TNS (ps) Overflow Time (s)
============================= ============== ============== ======== ========
Stage as run (no setup        -75.0          -2,624         0        1,062
repair)
With setup repair             -4.6           -6.2           0        1,673
============================= ============== ============== ======== ========

The repair took 210 s, and the trial's longer total comes from sharing the
cores with the second copy. The stage now repairs setup (commit ea2eaab).

Not checked
-----------

None of the trials on full-3's placement was routed. The 20-register group size and the ICGx4
were chosen for the slew at a leaf, and clock slew was not measured on
these trees. The delay chains were judged on r10-b's repaired database,
not in the flow's own order. The global-route trial's database was not
routed in detail, so its figures have not been compared with extraction.
