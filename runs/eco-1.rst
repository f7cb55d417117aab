ECO stage on the routed database
================================

Run eco-1 ran the repair session of the ECO stage (``ECO_STEP=repair`` of
``flow/scripts/eco.tcl``) by hand on run full-2's routed database
(``5_route.odb`` of build folder r6, frozen RTL 6695cc9, flow b1a55d3), with
the environment that ``make`` gives and 4 threads on 4 pinned cores. It read
full-2's own extraction of that database at SS and FF. The first session
(commit ac227ea) repaired the database and then stopped in detailed routing
with DRT-1231. The second (commit c5e65ef) routes again after DRT-1231 and
got past it on its first new route.

Cause of RSZ-0074
-----------------

In full-2 the repair stopped on its first tree::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place14993/Y' and net 'net14993' at grid (226005, 74955): found route
    to 2 pins, expected 4

The saved guides were not stale. In ``5_1_grt.odb`` and ``5_route.odb``
alike, each of the 107,956 signal nets of two pins or more has a guide over
every pin. The global router simply held no routes in the new session:
``grt::write_segments`` after ``global_route -start_incremental`` wrote an
empty file, and a plain ``global_route`` reported ``Routed nets: 0``,
because it skips every net that has wires. ``repair_timing`` on a routed
design takes its parasitics from the detailed routes and builds each net's
tree from the global routes. With none, it reached only the two loads in
the driver's own gcell (``place14992/A`` and ``_094252_/A`` in the
``groute_bnet`` debug lines). Net 14993 is the first buffer that the
unbuffering move looks at, so sizing-only repair stopped there too.

Loading the guides with ``read_guides`` moved the stop to the next net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_vertex_decompressor.class_pending$_SDFFE_PP0P_/QN' and net
    '_000788_' at grid (224295, 72675): found route to 3 pins, expected 5

``read_guides`` turns some pin-layer guides into a lone point with no via
to the layer above (``224295 74385 M1 224295 74385 M1``). The tree builder
reports ``Loop found in groute`` there, and the two loads on such points
(``rebuffer17279/A``, ``rebuffer17280/A``) are lost.

Fix
---

The stage now turns the saved guides into route segments itself and loads
them with ``grt::read_segments`` before ``global_route
-start_incremental``. Every gcell that a guide covers becomes a node, the
layers present in a gcell are joined by stacked vias, and a spanning tree
of that graph is kept, so that every pin's gcell lies on the route and no
loop remains. The conversion takes about 4 minutes in Tcl for 110,303 nets.
Setup is then repaired with every move, buffering included, and hold after
it::

    final | 0 | 268 | 4 | 4 | 7 | +0.0% | -18.684 | -14573.0 | -22.2 | 2 | u_vtx_in_slice.slot0_gate.gate/ENA
    [INFO RSZ-0051] Resized 268 instances: 22 up, 0 up match, 0 down, 246 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.

Only new and resized cells were legalized (327 cells, at most 1.9 um), and
the stage reported ``72 cells added, 0 removed, 255 resized or moved; 1350
nets to route again``. Of those nets, 755 had changed or moved pins and 595
belonged to cells that abut a changed cell in its row.

Cause of DRT-1231
-----------------

Both sessions made the same repair (72 cells added, 255 resized or moved,
755 nets to route again) and stopped at the same point, 10 to 20% into the
first routing iteration::

    [ERROR DRT-1231] Pin u_strip_assembler.product_fields\[10\]$_DFFE_PP_/SE does not have access point

The net on that pin (``scan_en_tree_1_53417080``, 25 pins) was not touched
by the repair. Pin access itself reported ``#stdCellPinNoAp = 0`` over
385,732 pins, so the access point is lost only when the router takes the
pattern of that cell's group. The legalization of new and moved cells is not
the cause. The stage prints the changed cell nearest to the named pin, and
none lies beside it::

    eco: DRT-1231 on u_strip_assembler.product_fields\[10\]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L) of net scan_en_tree_1_53417080, nearest changed cell hold25852 (BUFx2_ASAP7_75t_R, dx 3.294 um, dy 2.160 um)

No cell abuts the register in its own row in full-2's database either, so
placement padding would not have changed this pin. The first session had
also rerouted the 595 nets of the cells beside changed cells, and it stopped
on the same pin.

Fix
---

``detailed_route`` throws DRT-1231 as a Tcl error whose text is only the
message ID, so the stage tees the router's log (``utl::teeStringBegin``),
takes the instance and pin from the message, destroys the wires of that net
with ``odb::dbWire_destroy`` and runs detailed routing again in the same
session. If the same pin fails twice, the nets of that cell and of its
nearest changed cell are destroyed too. After three new routes, or on any
other router error, the stage exits with status 1 and writes no database, as
it does when the router leaves markers or unrouted nets. The stage also
refuses an input database with unrouted nets::

    eco: wires of 1 nets destroyed, routing again (1 of 3) after 1947 s

The first new route passed 20% of the first iteration without the error::

    Completing 20% with 0 violations.
    elapsed time = 00:03:40, memory = 17627.72 (MB).

Results
-------

Before is full-2's extraction. After repair is the resizer's estimate, with
the SPEF on unchanged nets and global routes on changed ones. The second
session was still routing when this record was written, so no extracted
figure after the ECO exists.

=================== ================= ================== =================
Item                Before            After repair, est.  After ECO, extr.
=================== ================= ================== =================
SS setup WNS        -88.6 ps          -18.7 ps           n.r.
SS setup TNS        -12,480.4 ps      -22.2 ps           n.r.
SS hold WNS         +13.7 ps          +15.2 ps           n.r.
FF setup WNS        +178.1 ps         +180.2 ps          n.r.
FF hold WNS         -0.8 ps           +5.0 ps            n.r.
FF hold TNS         -2.5 ps           0                  n.r.
Cells changed                         72 added, 255
                                      resized or moved
Nets rerouted                         755 + 1 after
                                      DRT-1231
Router markers                                           n.r.
=================== ================= ================== =================

The repair itself is the one described above (268 cells resized, 4 buffers,
4 clones, 7 pin swaps and 8 hold buffers). Only new and resized cells were
legalized (327 cells, at most 1.9 um).

Runtime and memory of the second session, on 4 pinned cores:

======================================= ============================
Step                                    Time
======================================= ============================
Load, both SPEF files, global routes    555 s
Repair                                  191 s (746 s in all)
Legalize and update global routes       761 s in all
Pin access, first route                 14 min 58 s
DRT-1231, wires destroyed               1,947 s in all
Pin access, second route                20 min 16 s
======================================= ============================

The router reported 16.3 GB at the stop. About 8 GB of it stayed with the
session (14.4 GB resident at the start of the second route). The second route
reached 30% of its first iteration with 1,160 markers, which later
iterations normally clear, at 19.8 GB resident. The session was then stopped
by hand, because it was still growing beside a full routing run on the same
machine. No database was written.

Unrouted input
--------------

On a copy of full-2's database with one net stripped of wires and guides,
the repair session stopped after 193 s with status 1 and wrote no
``5_2_eco.odb``::

    [WARNING ODB-0232] Net u_fabric_pipeline.first_gate.enable is not routed.
    Error: eco.tcl, 49 eco: 5_route.odb has unrouted nets; no database written

Not checked
-----------

- Whether the second route finishes clean, and the extraction and report
  after it. The repair therefore stays behind ``ECO_REPAIR=1``. The next
  session should write a scratch database after DRT-1231 and route it in a
  new session, which would not keep the first route's 8 GB.
- The stops for router markers and for unrouted nets after routing. The
  stripped copy is caught by the input check before any repair.
- Shift mode, TT, slew and capacitance after repair, and sign-off.
