Integration notes
=================

Floe-GSO is one flat hard block, ``floe_gso``, placed in the chip between the
shader cores (north), the rasterizer setup unit (east), the L2 and its fabric
(west) and the tiler and control bus (south). It is built for the product's
ASAP7 stack without M8 and M9. This page lists what you must provide around
the block and what it assumes of the chip. The interface specification gives
the behaviour at every port, and where the two differ, it wins.

Edges and budgets
-----------------

Every input is registered at the boundary and every output comes from a
flip-flop. Each interface may use the share of its clock period below outside
the block, for its input and output delays alike.

====== ==================================== =========== =============================
Edge   Interface                            Clock       Outside budget
====== ==================================== =========== =============================
north  vertex emit (vtx_in)                 clk_core    50 %
east   rasterizer setup (setup_out)         clk_core    40 %
east   fabric out                           clk_fabric  45 %
west   fabric in                            clk_fabric  45 %
west   L2, AXI4 master (l2)                 clk_core    55 %
south  tiler (tile)                         clk_core    40 %
south  registers, AXI4-Lite slave (cfg)     clk_ctrl    50 %
south  test, clocks and resets              --          50 % of 5 ns in scan shift
====== ==================================== =========== =============================

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. The fabric pins take the southern end of the west and east edges.

Clocks
------

============ ============ ======= ===========================================================
Clock        Period       Shift   Source
============ ============ ======= ===========================================================
clk_core     943.4 ps     5 ns    chip core clock, 1.06 GHz
clk_ctrl     1,886.8 ps   5 ns    clk_core divided by 2 outside the block
clk_fabric   1,000 ps     5 ns    fabric clock, asynchronous to the other two
============ ============ ======= ===========================================================

Your divider must put every rising edge of clk_ctrl on a rising edge of
clk_core, and clk_ctrl must arrive 0 to 100 ps after clk_core at the block's
ports, at every corner. The block times the paths between the two clocks as
synchronous and repairs hold against both ends of that window, so a divider
outside it breaks hold or setup on those paths. clk_fabric has no timed path
to the other clocks. In scan shift every clock runs at 5 ns.

Resets
------

The four resets are active low. Each is asserted asynchronously, and the
block synchronizes assertion as well as release in the reset's own domain.
The domain's clock must therefore run while its reset is asserted, or the
ports are not closed and the logic is not reset. Hold every reset asserted for
at least four rising edges of its own clock (eight clk_core cycles for
rst_ctrl_n). While a domain is in reset its ports accept nothing, and a
transfer offered in the first cycle after they open is accepted.

============== ==============================================================================
Reset          What you must do
============== ==============================================================================
rst_core_n     Can be asserted alone. The L2 port then finishes every write burst whose
               address it has offered and collects every owed response before the core
               domain leaves reset, so L2 must keep answering. This takes at most 16 W beats plus
               the time L2 needs for the last owed response.
rst_ctrl_n     Can be asserted alone. The AXI4-Lite master that drives the cfg port must be
               reset by the same signal. The core keeps running with its configuration.
rst_fabric_n   Can be asserted alone. Fabric beats in flight are lost.
rst_l2_n       Assert it at power-up and whenever L2 is reset, always together with
               rst_core_n, and release it no later than rst_core_n. It clears the L2 port
               without waiting for responses that L2 will never send.
============== ==============================================================================

At power-up, assert all four resets with the clocks running. In test_mode the
reset ports drive the domain resets directly.

L2 port
-------

The L2 port is an AXI4 master with 128-bit data. The AXI4 signals that are
constant are not ports, and you tie them at the L2 side as below.

============================= ==========================================
Signal                        Value
============================= ==========================================
AWSIZE, ARSIZE                4 (16 bytes a beat)
AWBURST, ARBURST              INCR
AWCACHE, ARCACHE              0
AWPROT, ARPROT                0
AWLOCK, ARLOCK                0
AWQOS, ARQOS                  0
AWID, ARID                    one fixed ID for all transactions
============================= ==========================================

With a single ID, L2 returns write responses in write address order and read
data in read address order. Bursts have 1 to 4 beats, and at most four write
bursts are outstanding. Beats sent while the core domain drains have
l2_wstrb at zero and must leave memory unchanged. On the register port,
AWPROT and ARPROT are not ports either, and you tie them to 0.

L2 ring
-------

The block keeps its overflow in a ring of 16-byte lines in L2, which you
place with two registers. RING_BASE must be 4 KiB aligned, and the ring
covers RING_SIZE lines from it.

========= ============ ==========
RING_SIZE Lines        Bytes
========= ============ ==========
0         1,024        16 KiB
1         2,048        32 KiB
2         4,096        64 KiB
3         8,192        128 KiB
4         16,384       256 KiB
========= ============ ==========

The whole ring must lie below 4 GiB, and nothing else may write it while the
block holds lines there. Every setting holds the longest primitive (24
lines). A smaller ring makes tile_store_full close batches sooner. At 16,384
lines the ring never fills before the record store does, because 512
primitives of at most 24 lines take 12,288 lines. Write RING_BASE, RING_SIZE
and TILES before the first vertex of a render pass, because the block copies
them only while it is idle.

Tiler
-----

The tiler requests one pass per tile and groups passes into batches.

* A batch opens with the first request after reset or after a request with
  batch_last set. Set batch_last on the last pass of each batch.
* Within a batch, request tiles in strictly increasing tile index (raster
  order), each at most once, with the tile index equal to
  y * (TILES.X_M1 + 1) + x.
* Close the last batch of a render pass only while tile_emit_idle is high.
  Otherwise its last primitives miss the batch.
* Close the open batch, or open a new one, whenever tile_store_full is high,
  without waiting for tile_emit_idle. Emit may be stalled for lack of storage
  at that point, and only a batch can free it.
* You can send the next batch's first pass while the previous batch is still
  being sent. Passes are answered in request order.

Setup sees the last beat of each pass with setup_out_pass_end high. For a
pass with matches this is the last vertex of its last matching record. A pass
with no match sends one token beat, which is the only beat with
setup_out_pass_end high and end of primitive low.

Power
-----

The power grid assumes that each rail is fed from bumps on a 50 um square
array, with the VSS array offset from the VDD array by 25 um in both
directions, and pads 16 um across. The chip must connect each pad down to
every M7 strap of its rail that runs under the pad. The grid is sized for
any position of the arrays over the block, down to 8 bumps per rail in two
rows. At full activity the block draws about 52 mW (32 mW of macros and
about 20 mW of logic, an estimate until the workload run gives the power),
which is about 74 mA on each rail at 0.7 V. Within the block the static drop
is held to 3 % of the supply on each rail. The drop of the chip's supply up
to the bumps adds to it and must be budgeted at chip level.

Routing stack
-------------

The block routes signals on M1 to M7, and its power grid uses M5 to M7. It
has no geometry above M7, and the product stack has no M8 or M9, so chip
wires cannot cross the block and must go around it. The fabric bus crosses
the block from west to east through its own three register stages for that
reason.

Scan
----

The block has 16 scan chains from scan_in[15:0] to scan_out[15:0], each
within one clock domain. Shift runs with test_mode and scan_en high and every
clock at 5 ns. In test_mode the clock gates follow scan_en.

Hand-off views
--------------

The Makefile's hand-off target builds the views below from a clean checkout,
through the whole flow.

============== ===================================================================
View           Content
============== ===================================================================
GDS            final layout of the block on M1 to M7
LEF            abstract with the outline, pins and obstructions
Liberty        timing model of the block's ports at the sign-off corners
netlist        final Verilog netlist, with scan
SPEF           parasitics extracted from the final layout
SDC            constraints of the functional and scan shift modes
============== ===================================================================

With them come the script that derives the reduced technology from the
installed ASAP7 kit and the report of the share of M6 and M7 tracks that the
grid holds on each rail.
