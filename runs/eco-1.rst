ECO stage on the routed database
================================

Run eco-1 ran the repair session of the ECO stage (``ECO_STEP=repair`` of
``flow/scripts/eco.tcl``, commit ac227ea) by hand on run full-2's routed
database (``5_route.odb`` of build folder r6, frozen RTL 6695cc9, flow
b1a55d3), with the environment that ``make`` gives and 4 threads on 4
pinned cores. It read full-2's own extraction of that database at SS and
FF. The repair now completes, but detailed routing stopped, so the stage
wrote no database and nothing was extracted after it.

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

Results
-------

Before is full-2's extraction. After repair is the resizer's estimate, with
the SPEF on unchanged nets and global routes on changed ones. No extracted
figure after the ECO exists, because routing stopped.

=================== ================= =================
Item                Before            After repair, est.
=================== ================= =================
SS setup WNS        -88.6 ps          -18.7 ps
SS setup TNS        -12,480.4 ps      -22.2 ps
SS hold WNS         +13.7 ps          +15.2 ps
FF setup WNS        +178.1 ps         +180.2 ps
FF hold WNS         -0.8 ps           +5.0 ps
FF hold TNS         -2.5 ps           0
=================== ================= =================

The session took 558 s to load the database, both SPEF files and the
routes, 217 s to repair and 16 s to update the global routes. Pin access
then took 14 min 26 s (4,511 pins, 605 unique patterns). At 20% of the
first routing iteration, with no marker yet and 16.4 GB in use, the router
stopped::

    [ERROR DRT-1231] Pin u_strip_assembler.product_fields\[10\]$_DFFE_PP_/SE does not have access point

The session exited with status 1 after 2,031 s and wrote no
``5_2_eco.odb``, since the stage deletes it before the repair. The nets
beside changed cells had been added to avoid this error, and they did not.
They were taken out again, and the repair stays behind ``ECO_REPAIR=1``
until routing completes.

Not checked
-----------

- No extraction or report after a repair. With the repair off (commit
  b323b7c), the stage's steps took 1,078 s and the new extraction of the
  unchanged ``5_2_eco.odb`` read SS setup -88.6 ps and FF hold -0.8 ps,
  equal to full-2's.
- The stage's own stops for router markers and unrouted nets were not
  reached. A copy of the database with one net stripped of wires and guides
  was prepared for that but not run.
- Whether DRT-1231 also occurs without the nets beside changed cells. The
  next step is to rerun without them, then destroy the wires of each net
  that DRT-1231 names and route again, or to pad the new cells at
  legalization.
- Shift mode, TT, slew and capacitance after repair, and sign-off.
