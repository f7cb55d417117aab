Clock gates sized for clock slew
================================

Run full-4 missed the clock slew limit at TT (85.7 ps against 60 ps at 46
register clock pins). Each cloned gate was an ICGx4 driving up to 20
registers, and the widest groups spread over more than 20 um. By its table
an ICGx4 gives 89.7 ps at TT into 46 fF, so the gate's drive, not only the
wire, set the slew. Cutting every group by span as well (trial r13t, recorded
in runs/full-4.rst) brought the estimate under the limit but took setup after
the tree from -30.7 to -69.5 ps, because it made 525 clones and left the
record_out_gate groups no room for their delay chains.

The tree stage now sizes the drivers of register, gate and SRAM clock pins
once the tree is built (``size_clock_drivers`` in
``flow/scripts/clone_gates.tcl``). Each round moves every driver whose pins
read more than the limit one master up its ladder, or splits a gate at the
top of its ladder in two, and estimates again. Three trials ran in build
folder r14 on the same scan-stitched database (synthesis to scan stitching
of commit 696b98c, whose stage inputs to that point equal those of full-4).
Figures are by the placement estimate. The TT figures come from a separate
session of the tree database at TT with the functional SDC.

Trials
------

r14-t1 (commit 696b98c): ladders ICGx4, ICGx5, ICGx6p67DC, ICGx8DC and
BUFx4, BUFx8, BUFx12; every clock driver judged; limit 55 ps at SS, derived
with the gate table's SS to TT ratio of 1.53. The worst register pin still
read 50.9 ps at TT (``u_vertex_decompressor.window_data[0][81]``), which
extraction would take to about 67 ps by full-4's ratio of 1.31. The SS to
TT ratio on these wire-dominated groups is 1.16, not 1.53. The trial was
stopped after the tree was built.

r14-t2 (commit 180fefc): only drivers of register, gate and SRAM clock pins
judged, limit 48 ps at SS (55 / 1.31 x 1.16), gates split beyond ICGx8DC,
leaf buffers up to BUFx16f. 152 gates went to ICGx5, 96 on to ICGx6p67DC,
35 on to ICGx8DC, and 9 were split. The worst register pin read 40.5 ps at
TT. Setup after the tree's repair was -65.7 ps (TNS -614 ps), against
-30.7 ps in full-4, at ``u_line_packer.record_out_gate.gate_clone_1/ENA``::

   1177.1   data arrival time
   -83.4    library setup time   (ICGx8DC)
   -65.7    slack (VIOLATED)

ICGx6p67DC and ICGx8DC need about 30 ps more enable setup at SS than ICGx4
by their tables (84.99 against 47.24 ps at the table's middle slew).

r14 (commit 4973a21): gates go up to ICGx5 only and are split beyond it.
151 gates went to ICGx5 and 96 were split; 9 leaf buffers went from BUFx8
to BUFx12 and 3 from BUFx12 to BUFx16f. Two leaf buffers of the clk_fabric
tree stay over the limit (57.2 and 62.8 ps at SS), driving gate clock pins
along 96 to 135 um of wire.

Results
-------

====================================== ============ ============ ============ ============
Figure                                 full-4       r14-t1       r14-t2       r14
====================================== ============ ============ ============ ============
Gates (clones and splits)              395          395          404          491
Worst register clock pin, TT, est.     65.4 ps      50.9 ps      40.5 ps      38.3 ps
Clock pins over 45 ps, TT [1]          n.m.         n.m.         3 (0)        2 (0)
Setup after the tree's repair, SS      -30.7 ps     n.r.         -65.7 ps     -33.9 ps
Setup TNS after the tree's repair      -208 ps      n.r.         -614 ps      -162 ps
Hold after the tree's repair, FF       +7.4 ps      n.r.         +7.2 ps      +7.3 ps
Gates delayed (buffers)                n.m.         n.r.         17 (40)      49 (98)
====================================== ============ ============ ============ ============

[1] Gate clock pins included, register clock pins alone in brackets. The
worst pin over 45 ps in both is the clock pin of
``u_fabric_pipeline.first_gate.gate_clone_2`` (59.0 ps at TT), on the
clk_fabric leaf that stays over the limit. Sign-off's clock slew check
counted 15,906 pins in full-4, which matches the register and SRAM clock
pins and not the 395 gate clock pins, so those were not judged there.

n.m. means not measured, n.r. not reached. The r14 tree went on to global
routing in the same build: overflow 0, setup -71.8 ps as routed and -10.4 ps
(TNS -14 ps) after the stage's repair, hold +6.5 ps at FF after 924 hold
buffers (full-4: -75.0, -4.6 and +6.7 ps, 204 buffers). The stage's repair
at a 30 % slew margin left no slew, capacitance or fanout violator in the
estimate.

Not checked
-----------

- The ratio of extracted to estimated clock slew (1.31) was read on full-4's
  ICGx4 groups only. The r14 tree's extracted slew is judged by the sign-off
  run that follows it.
- Whether sign-off's clock slew check counts gate clock pins was inferred
  from its pin count, not read from its documentation.
