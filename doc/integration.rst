Integration notes
=================

Floe-GSO is one flat hard block, ``floe_gso``, that sits between the shader
cores (north), rasterizer setup (east), the L2 and its fabric (west) and the
tiler and control bus (south). It is built on the ASAP7 stack of the
product, without M8 and M9. What the block does at its ports is specified in
the interface specification, which wins where it differs from these notes.

Figures taken from a layout name the run that made them. They come from
run release-1.2-3, the release run of release 1.2 (commit d4f14c9, one
``make signoff`` from a clean clone), which ended in SIGNOFF PASS.
Each table of such figures names the hand-off file or report it was copied
from, and after a new run you refresh the table from that file. Release 1.2
keeps the outline, pins, clocks and budgets of releases 1.0 and 1.1; its
insertion delays, timing, power and scan chains are its own. The figures of
release 1.0 (run full-7) are in runs/release-1.0.rst.

Outline and pins
----------------

The die is 252.72 x 159.84 um with the core inset by 2.16 um on each side.
Coordinates below are in the frame of the block, with the origin at the lower
left corner of the die. The outline has been fixed since RTL freeze.

Each signal pin is a 0.024 x 0.084 um rectangle at the die edge, on M4 on
the east and west edges and on M5 on the north and south edges. Pins of one
bus sit on consecutive tracks, 0.048 um apart, and you must bring the wires
in on the same layer and track. The clock ports are placed 4 um apart with
1 um of free track on each side.

============================= ====== ===== ===== ================== =================
Interface                     Edge   Layer Pins  First pin (um)     Last pin (um)
============================= ====== ===== ===== ================== =================
vertex emit, ``vtx_in_*``     north  M5    274   x 119.820          x 132.924
rasterizer setup,             east   M4    276   y 91.644           y 104.844
``setup_out_*``
fabric out, ``fabric_out_*``  east   M4    289   y 13.596           y 27.420
fabric in, ``fabric_in_*``    west   M4    289   y 13.596           y 27.420
L2 AXI4 master, ``l2_*``      west   M4    368   y 89.484           y 107.100
registers, ``cfg_*``          south  M5    99    x 106.860          x 111.564
scan inputs, ``scan_in``      south  M5    16    x 113.724          x 114.444
clocks, resets, ``scan_en``,  south  M5    25    x 122.364          x 130.380
``test_mode``, ``scan_out``
tiler, ``tile_*``             south  M5    36    x 139.020          x 140.700
============================= ====== ===== ===== ================== =================

The table is taken from ``floe_gso_pins.txt`` in the hand-off of run
release-1.2-3, which lists every port with its edge, layer, extent and pitch. All 1,672 pins
are placed, and the abstract LEF carries the same shapes.

Clocks
------

============ ============= =========== =================================================
Clock        Period        Shift mode  Source
============ ============= =========== =================================================
clk_core     943.4 ps      5 ns        chip core clock, 1.06 GHz
clk_ctrl     1,886.8 ps    5 ns        clk_core divided by 2 outside the block
clk_fabric   1,000 ps      5 ns        fabric clock, asynchronous to the other two
============ ============= =========== =================================================

Your divider makes clk_ctrl from clk_core. Every rising edge of clk_ctrl must
come from a rising edge of clk_core, and it must arrive at the clk_ctrl port
0 to 100 ps after that clk_core edge arrives at the clk_core port, at every
corner. The block times the paths between the two clocks as synchronous. It
adds the 100 ps window to the hold uncertainty from clk_core to clk_ctrl and
to the setup uncertainty from clk_ctrl to clk_core, so a divider outside the
window breaks hold or setup on those paths. clk_fabric has no timed path to
the other clocks. Uncertainty is 28 ps for setup and 8 ps for hold on all
clocks.

Inside the block the clocks reach their registers with the insertion delays
below. The Liberty views carry them as the clock tree paths of each clock
port, so you can balance the chip's tree against them.

=================================== ======================= ============
Clock sinks                         Insertion at SS (ps)    Skew (ps)
=================================== ======================= ============
clk_core registers                  321.5 to 398.2, mean    76.7
                                    351.7
clk_core SRAM clock pins            367.8 to 384.8, mean    17.1
                                    374.8
clk_ctrl registers                  mean 354.5              6.4
clk_fabric registers                173.3 to 288.5, mean    115.2
                                    218.4
=================================== ======================= ============

The figures are those of run release-1.2-3, from the layout-figures check
of its hand-off (``layout_figures_SS.txt``, extracted parasitics). The clk_core skew includes delay chains at
some clock gates, which clock their registers later on purpose. The
registers at the ports of each clock lie within 28.8 ps (clk_core), 3.8 ps
(clk_ctrl) and 45.1 ps (clk_fabric) of each other at SS, by the sign-off
run's clocks check, against budgets of 47.2, 94.3 and 50 ps.

Port budgets
------------

Each input is registered at the boundary and each output comes from a
flip-flop, apart from the reset gating of the valid and ready outputs. Each
interface leaves the share of its clock period below to the chip, for inputs
and outputs alike. The minimum delay is 0 on all ports. Budgets count from
the mean arrival of the clock at the block's registers, not from the clock
port, which is why the hand-off SDC names a register clock pin as the
reference of each port delay.

========================== ============================== =========== ======= ==========
Interface                  Ports                          Clock       Share   Delay (ps)
========================== ============================== =========== ======= ==========
vertex emit                ``vtx_in_*``                   clk_core    50%     471.7
rasterizer setup           ``setup_out_*``                clk_core    40%     377.4
tiler                      ``tile_*``                     clk_core    40%     377.4
L2 AXI4 master             ``l2_*``                       clk_core    55%     518.9
registers, AXI4-Lite       ``cfg_*``                      clk_ctrl    50%     943.4
fabric pass-through        ``fabric_*``                   clk_fabric  45%     450.0
scan chains 0 to 13,       ``scan_in[13:0]``,             clk_core    50%     471.7
scan_en, test_mode         ``scan_out[13:0]``
scan chain 14              ``scan_in[14]``,               clk_ctrl    50%     943.4
                           ``scan_out[14]``
scan chain 15              ``scan_in[15]``,               clk_fabric  50%     500.0
                           ``scan_out[15]``
========================== ============================== =========== ======= ==========

These are the budgets of the functional mode (constraints/func.sdc). In this
mode the resets are asynchronous, and each is bounded to one clk_core period
from its port to its synchronizer, with no hold check. In scan shift
(constraints/shift.sdc) all clocks run at 5 ns and each port, resets
included, has 2,500 ps outside the block against the clock of its domain.
Both modes drive each input with a BUFx4_ASAP7_75t_R and load each port with
10 fF.

The hand-off SDC of each mode (``floe_gso_func.sdc``, ``floe_gso_shift.sdc``)
has these budgets written out port by port. The Liberty views model the
functional mode with scan_en and test_mode at 0.

The sessions that write the Liberty views time the block at each corner with
the functional constraints less the driving cells, and with the parasitics
they extract. Their figures therefore differ from the sign-off run, which
keeps the drivers. Paths through the SRAMs rest on their typical-only view
derated by 10%, and these figures are estimates.

======== ======================= =======================
Corner   Setup WNS (ps)          Hold WNS (ps)
======== ======================= =======================
SS       +0.4                    +19.9
TT       +133.3                  +12.2
FF       +177.8                  +5.4
======== ======================= =======================

The figures are from the ``handoff: extracted`` lines of the hand-off log of
run release-1.2-3. Its sign-off run read +0.35 ps of setup at SS and
+5.4 ps of hold at FF, with the driving cells.

Resets
------

The four resets are active low and asserted asynchronously. The block
synchronizes assertion as well as release in the domain of the reset. The
clock of the domain must therefore run while its reset is asserted, or the
ports do not close and the logic is not reset. Hold each reset asserted for
at least four rising edges of its clock (eight clk_core cycles for
rst_ctrl_n). While a
domain is in reset its ports accept nothing, and a transfer offered in the
first cycle after they open is accepted.

============== ==================================================================================
Reset alone    What it does, and what you must do
============== ==================================================================================
rst_core_n     Clears the vertex, ring, binner and tiler logic and the counters. The registers
               keep their values. The L2 port finishes every write burst whose address it has
               sent, with l2_wstrb at zero, and takes every response it is owed before the core
               domain leaves reset, so L2 must keep answering. This takes at most 16 W beats
               plus the time L2 needs for the last owed response.
rst_ctrl_n     Returns every register to its reset value and drops cfg_irq. The core keeps
               running with the configuration it has. The AXI4-Lite master that drives the
               cfg port must be reset by the same signal, because accesses in flight get no
               response.
rst_fabric_n   Empties the three fabric stages. Beats in flight are lost. No other domain is
               affected.
rst_l2_n       Clears the L2 port at once, without waiting for responses. Assert it at
               power-up and whenever L2 is reset, always together with rst_core_n, and
               release it no later than rst_core_n.
============== ==================================================================================

At power-up, assert all four resets with the clocks running. In test_mode the
reset ports drive the domain resets directly.

L2 port and ring
----------------

The L2 port is an AXI4 master with 128-bit data and one transaction ID. The
AXI4 signals that do not change are not ports, and you tie them at the L2
side as below.

============================= ==========================================
Signal                        Value
============================= ==========================================
AWSIZE, ARSIZE                4 (16 bytes a beat)
AWBURST, ARBURST              INCR
AWCACHE, ARCACHE              0
AWPROT, ARPROT                0
AWLOCK, ARLOCK                0
AWQOS, ARQOS                  0
AWID, ARID                    one fixed ID
============================= ==========================================

On the register port, AWPROT and ARPROT are not ports either, and you tie
them to 0.

The block keeps its overflow in a ring of 16-byte lines in L2, placed by
RING_BASE (4 KiB aligned) and RING_SIZE (1,024 to 16,384 lines, 16 to
256 KiB). The whole ring must lie below 4 GiB, and nothing else may write it
while the block holds lines there. Write RING_BASE, RING_SIZE and TILES
before the first vertex of a render pass, because the block takes them only
while it is idle.

Tiler
-----

The tiler requests one pass per tile and groups passes into batches. Within a
batch it requests tiles in strictly increasing raster order, each at most
once. Its request for the last tile of the screen must have batch_last set,
because no later request could close that batch. It must close the last batch
of a render pass only while tile_emit_idle is high, and must close the open
batch, or open a new one, whenever tile_store_full is high. The interface
specification gives the full rules.

Power
-----

The grid assumes that each rail is fed from bumps on a 50 um square array.
VDD bumps sit at x = 10 + 50i and y = 40 + 50j um, and VSS bumps at
x = 35 + 50i and y = 15 + 50j um, which is the VDD array moved by 25 um in
both directions. Each pad is 16 um across and must connect to every M7 strap
of its rail that runs under it, over the whole length of the pad, through a
via array between the pad and M7. The M7 straps of each rail are 0.544 um wide
and 2.688 um apart, so a pad lands on six of them. The static IR check takes
seven feed points on each of those straps, spread evenly over the 16 um of
the pad. Over the die this gives 15 bumps and 630 feed points on each rail
(flow/scripts/settings.tcl, Bumps, and flow/scripts/pdn.tcl). A pad that
touches its straps at one point only, as the checks of run full-2 assumed,
raises the drop by about a third (Floe-GSO plan, Power grid). The IR result
below is for the array as given.

=========================== ================= ================= ====================
Rail                        Power             Current           Static IR drop
=========================== ================= ================= ====================
VDD                         134.3 mW          192 mA at 0.7 V   2.51% (17.6 mV)
VSS                         134.3 mW          192 mA at 0.7 V   1.95% (13.7 mV)
=========================== ================= ================= ====================

The figures are from the sign-off report of run release-1.2-3, with the
power on the testbench workload at TT, macros included, 67.5 mW of it in
the eight SRAMs. The SRAM power rests on their typical-only view and is an estimate.

Within the block the static drop is held to 3% of the supply on each rail,
from ideal supplies at the feed points. Release-1.2-3 meets it, with the
worst drop at the record SRAMs. The drop in the supply
network, package and bumps of the chip up to the feed points adds to the
drop in the block. Your budget for the chip is therefore the total allowed at
the cells less the 3% of the block.

The grid shares M5 to M7 with the signals. The track report of the hand-off
gives, per rail, the share of the M6 and M7 tracks that the grid holds over
the core and over the eight macros, beside the static IR drop of the rail
from the sign-off report of the same run.

========= ========== ========== =========== =========== ==================
Rail      M6, core   M7, core   M6, macros  M7, macros  Static IR drop
========= ========== ========== =========== =========== ==================
VDD       8.2%       20.7%      8.0%        21.9%       2.51% (limit 3%)
VSS       8.3%       20.9%      8.6%        20.9%       1.95% (limit 3%)
both      16.6%      41.6%      16.6%       42.8%
========= ========== ========== =========== =========== ==================

The table is taken from ``floe_gso_tracks.txt`` in the hand-off of run
release-1.2-3; the grid is release 1.0's, whose hand-off read the same
shares. The power grid
stage reports one track more a strap for the same straps (Floe-GSO plan,
Power grid).

Routing blockages
-----------------

The abstract LEF obstructs every layer from M1 to M7 over the whole outline,
so the chip can route nothing across the block. Because the product stack
has no M8 or M9, chip wires must go around it. For that reason the fabric bus
crosses from west to east through three register stages inside the block. On M5 to M7 the block holds its power straps (M5 and M7 vertical, M6
horizontal) and its signals, and its supply pins in the LEF are those
straps.

Scan
----

The block has 16 scan chains, chain n from scan_in[n] to scan_out[n], each
within one clock domain. Shift runs with test_mode and scan_en high and all
clocks at 5 ns. In test_mode the clock gates follow scan_en and the reset
ports drive the domain resets directly. Each scan flip-flop inverts, so a
chain with an odd number of flip-flops returns its input inverted.

=========== ============ ============ ==========
Chains      Clock        Flip-flops   Inverts
=========== ============ ============ ==========
0, 1,       clk_core     1,066 each   no
3 to 8,
10 to 13
2, 9        clk_core     1,067 each   yes
14          clk_ctrl     193          yes
15          clk_fabric   870          no
=========== ============ ============ ==========

The table is taken from ``scan_chains.txt`` of run release-1.2-3 (15,989
scan flip-flops in chains). The 100 spare flip-flops stay out of the
chains. The chains are stitched after placement, so their
order and lengths follow the layout and change from run to run.
The four first stages of the reset synchronizers are not scanned.

Hand-off views
--------------

``make handoff`` writes every view of release 1.2's final database into
``build/handoff/``, reads each one back with the tool that uses it, and
lists them in ``manifest.txt`` with the commit and build that made them. It
also writes the spare map.

=========================== =============================================================
File                        Content
=========================== =============================================================
``floe_gso.gds``            final layout on M1 to M7
``floe_gso.lef``            abstract with outline, pins and obstructions
``floe_gso.v``              final netlist with scan, without fill and tap cells
``floe_gso_SS.lib`` and     timing model of the ports at SS, TT and FF, each written
TT, FF                      with only its corner loaded
``floe_gso_SS.spef`` and    parasitics of the final layout. ASAP7 has one set of
TT, FF                      extraction rules, so the three files hold the same values
``floe_gso_func.sdc``,      constraints of each mode, with every port budget written out
``floe_gso_shift.sdc``
``derive.tcl``              the script that derives the technology without M8 and M9
``floe_gso_pins.txt``       every port with its edge, layer, extent and pitch
``floe_gso_tracks.txt``     share of M6 and M7 tracks held by the grid per rail, beside
                            the rail's static IR drop
``manifest.txt``            every file with its commit, checkout state, build and run
``floe_gso_spares.txt``     every spare cell and hold tie with its master, place,
                            orientation and group, and each revision tie of ID with the
                            tie of the opposite value beside it
=========================== =============================================================

You read the views on the derived technology. To derive it from the
installed kit, run::

    tclsh derive.tcl $FLOW_HOME/platforms/asap7 OUT_DIR

It writes the technology LEF ``asap7_tech_m7.lef``, the RC and track
settings and the KLayout layer map without M8, M9, V7 and V8 into OUT_DIR.

The read-back of either target shows that each view opens. OpenROAD reads
the LEF on the derived technology and each Liberty file in a separate
session, and each is compared with the ports of the netlist. The SDC of each
mode loads on the netlist without fill with no object left unmatched.
KLayout opens the GDS and finds no shape above M7. The run record *Hand-off
views of full-2, read back* (run handoff-1) gives the read-back of full-2 and
each check failing on a bad input.

Rebuilding the views
--------------------

From a clean checkout, with the tools of the README installed, run::

    make signoff

It derives the platform, synthesizes, runs every stage of release 1.2 to the
GDS, and then runs its sign-off, its hand-off views and its own checks. The
track report takes each rail's IR drop from the sign-off run.
``make handoff`` alone reuses the sign-off report in
``build/signoff/full/``, and fails if that report judged another final
database. HANDOFF_RUN names the run in the manifest, and defaults to the
build folder's name. Releases 1.0 and 1.1 are rebuilt from their own
commits, as the README's release table gives.

The whole build takes several hours. In release-1.2-3, on eight cores,
synthesis took 5 minutes, global placement 5, the tree 15, global routing
20, detailed routing 44, the ECO stage 113 (two repair rounds, each routing
the whole die again), the sign-off run about 45, the hand-off views 9 and
the own checks about 9: 4 h 31 min in all (runs/release-1.2.rst).
