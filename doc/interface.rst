Floe-GSO interface specification
================================

Floe-GSO takes vertices from the shader cores, forms triangle strips into
primitives, compresses each primitive into SEC-DED protected 128-bit lines and
keeps the lines in a ring of 1,024 lines on chip, with overflow in an L2 ring.
For each tile pass that the tiler asks for, the block finds the primitives of
the open batch whose tile box holds the tile, reads their lines back, corrects
and decompresses them, and sends their vertices to rasterizer setup.

What can be seen at the ports and registers is specified here fully enough for
you to verify the block from it. The clocks, pipeline and floorplan are
described in the Floe-GSO plan.

Ports
-----

Each input is registered at the boundary and each output comes from a
flip-flop. The only exception is the reset gating of valid and ready outputs,
described under Resets.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===============================================================
Port           Dir   Width Description
============== ===== ===== ===============================================================
clk_core       in    1     Core clock, 943.4 ps (1.06 GHz)
clk_ctrl       in    1     Control clock, core divided by 2, rising on every other core
                           rising edge, arriving 0 to 100 ps after clk_core at the ports
clk_fabric     in    1     Fabric clock, 1,000 ps, asynchronous to both others
rst_core_n     in    1     Core domain reset, active low, asynchronous
rst_ctrl_n     in    1     Control domain reset, active low, asynchronous
rst_fabric_n   in    1     Fabric domain reset, active low, asynchronous
rst_l2_n       in    1     L2 port reset, active low, asynchronous. Asserted at power-up
                           and whenever L2 is reset, always together with rst_core_n
scan_en        in    1     Scan shift enable
test_mode      in    1     Test mode. Reset synchronizers are bypassed and clock gates
                           follow scan_en
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs
============== ===== ===== ===============================================================

Vertex emit (north edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ===============================================================
Port           Dir   Width Description
============== ===== ===== ===============================================================
vtx_in_valid   in    1     A vertex is offered
vtx_in_ready   out   1     The block accepts the vertex
vtx_in_data    in    256   Vertex, format under Vertex format
vtx_in_side    in    16    Sideband: [13:0] primitive ID, [14] strip cut,
                           [15] end of primitive
============== ===== ===== ===============================================================

A transfer happens on a rising clk_core edge where valid and ready are both
high. The shader must hold valid, data and side stable until the transfer.

Rasterizer setup (east edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ===========================================================
Port               Dir   Width Description
================== ===== ===== ===========================================================
setup_out_valid    out   1     A beat is offered
setup_out_ready    in    1     Setup accepts the beat
setup_out_data     out   256   Rebuilt vertex, format under Vertex format
setup_out_side     out   16    Sideband in the input format
setup_out_pass_end out   1     This beat ends the tile pass
setup_out_error    out   1     The vertex was built from data that could not be corrected
================== ===== ===== ===========================================================

All outputs of this port are held stable while valid is high and ready is
low.

Tiler (south edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==============================================================
Port            Dir   Width Description
=============== ===== ===== ==============================================================
tile_req_valid  in    1     A tile pass is requested
tile_req_ready  out   1     The block accepts the request
tile_req_data   in    32    Request, format under Tile passes
tile_emit_idle  out   1     Every accepted vertex is in a committed record
tile_store_full out   1     Emit is blocked, or about to be, for lack of storage
=============== ===== ===== ==============================================================

L2 master (west edge, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is an AXI4 master with a single transaction ID. L2 therefore
returns write responses in write address order and read data in read address
order. AXSIZE is 4 (16 bytes), AXBURST is INCR, and AXCACHE, AXPROT, AXLOCK
and AXQOS are 0. These constants are not ports and are tied at integration.

At most four write bursts and four read bursts are outstanding. A burst
covers one to four consecutive lines within one aligned group of four lines,
and it does not cross a 4 KiB boundary or the end of the ring. Once asserted,
an address or data valid is held with its payload until it is accepted, also
during a drain.

============== ===== ===== ===============================================================
Port           Dir   Width Description
============== ===== ===== ===============================================================
l2_awvalid     out   1     Write address valid
l2_awready     in    1     Write address ready
l2_awaddr      out   32    Byte address of the first line, 16-byte aligned
l2_awlen       out   8     Beats minus one, 0 to 3
l2_wvalid      out   1     Write data valid
l2_wready      in    1     Write data ready
l2_wdata       out   128   One line
l2_wstrb       out   16    All ones, or all zeros for beats sent while draining
l2_wlast       out   1     Last beat of the burst
l2_bvalid      in    1     Write response valid
l2_bready      out   1     Write response ready
l2_bresp       in    2     Write response, OKAY is 0
l2_arvalid     out   1     Read address valid
l2_arready     in    1     Read address ready
l2_araddr      out   32    Byte address of the first line
l2_arlen       out   8     Beats minus one, 0 to 3
l2_rvalid      in    1     Read data valid
l2_rready      out   1     Read data ready
l2_rdata       in    128   One line
l2_rresp       in    2     Read response, OKAY is 0
l2_rlast       in    1     Last beat of the burst
============== ===== ===== ===============================================================

Registers (south edge, clk_ctrl)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is an AXI4-Lite slave with 32-bit data and an 8-bit byte address.
AWPROT and ARPROT are not ports.

============== ===== ===== ===============================================================
Port           Dir   Width Description
============== ===== ===== ===============================================================
cfg_awvalid    in    1     Write address valid
cfg_awready    out   1     Write address ready
cfg_awaddr     in    8     Write byte address
cfg_wvalid     in    1     Write data valid
cfg_wready     out   1     Write data ready
cfg_wdata      in    32    Write data
cfg_wstrb      in    4     Write byte strobes
cfg_bvalid     out   1     Write response valid
cfg_bready     in    1     Write response ready
cfg_bresp      out   2     OKAY, or SLVERR for an unmapped address
cfg_arvalid    in    1     Read address valid
cfg_arready    out   1     Read address ready
cfg_araddr     in    8     Read byte address
cfg_rvalid     out   1     Read data valid
cfg_rready     in    1     Read data ready
cfg_rdata      out   32    Read data
cfg_rresp      out   2     OKAY, or SLVERR for an unmapped address
cfg_irq        out   1     Interrupt, level, active high
============== ===== ===== ===============================================================

The slave accepts one write and one read at a time. A write completes when
both its address and its data have been accepted, in either order, and its
response follows on the next control edge. The data of a read follow on the
control edge after its address is accepted. The slave therefore serves at most
one write and one read every three control cycles. Address bits [1:0] are
ignored. A write to a read-only register answers OKAY and changes nothing.
Byte strobes apply to the read-write fields byte by byte, and IRQ_STATUS and
COMMAND act only when cfg_wstrb[0] is set.

Fabric pass-through (west to east edge, clk_fabric)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== =============================================================
Port             Dir   Width Description
================ ===== ===== =============================================================
fabric_in_valid  in    1     Fabric beat valid
fabric_in_data   in    288   Fabric beat
fabric_out_valid out   1     fabric_in_valid delayed by three clk_fabric cycles
fabric_out_data  out   288   fabric_in_data of the same beat
================ ===== ===== =============================================================

The bus has no back-pressure. fabric_out_data changes only with a valid beat
and holds its last value otherwise.

Vertex format
-------------

Both vtx_in_data and setup_out_data use this format.

========== ===== ==========================================================
Bits       Name  Description
========== ===== ==========================================================
[31:0]     x     Screen X in pixels, IEEE 754 single precision
[63:32]    y     Screen Y in pixels, IEEE 754 single precision
[95:64]    z     Depth in [0, 1), IEEE 754 single precision
[255:96]   attr  Attributes, 160 bits, carried unchanged
========== ===== ==========================================================

Quantization
~~~~~~~~~~~~

The block stores positions as fixed point and rebuilds them on the way out,
so setup receives the quantized positions.

* X and Y become 17-bit two's complement numbers with 4 fraction bits
  (qx = round(x * 16)), covering -4,096 to 4,095.9375 pixels. Rounding is to
  nearest with ties away from zero. Values beyond the range are clamped to it,
  and so are infinities. NaN gives 0.
* Z becomes a 24-bit unsigned fraction (qz = round(z * 2^24)), rounded the
  same way and clamped to 0 to 2^24 - 1. Negative values and NaN give 0.
* A denormal input is taken as zero.

On output, x = qx / 16, y = qy / 16 and z = qz / 2^24, each exactly
representable in single precision. Zero is output as +0.0.

Tile coordinates
~~~~~~~~~~~~~~~~

The tile of a vertex is tx = qx >> (8 + TILES.SIZE) and
ty = qy >> (8 + TILES.SIZE), with an arithmetic shift, because the tile edge is
2^(4 + TILES.SIZE) pixels and qx and qy carry 4 fraction bits. A negative
result is taken as 0, and a result beyond the screen as the last tile column
or row (TILES.X_M1, TILES.Y_M1). The tile index T = ty * (TILES.X_M1 + 1) + tx
is in raster order.

Primitives and strips
---------------------

A primitive is the run of vertices that ends with a vertex whose sideband has
end of primitive set. The primitive ID of the first vertex is kept for the
whole primitive. Within a primitive, a vertex with strip cut set starts a new
strip. The bit is ignored on the first vertex of a primitive.

A primitive has 1 to 12 vertices. The twelfth vertex ends the primitive
whatever its sideband says, and the next vertex starts a new one.

Each strip of three or more vertices forms triangles from every three
consecutive vertices. The tile box of the primitive is the union of the tile
boxes (the smallest and largest tx and ty) of its triangles. A primitive with
no triangle has an empty box and matches no tile. A vertex that belongs to no
triangle (a strip of one or two vertices) still travels with its primitive.

Setup receives each vertex of a matching primitive in order. setup_out_side
holds the primitive ID, the strip cut bit as stored, and end of primitive on
the last vertex, including a primitive ended at twelve vertices. The stored
strip cut bit is 0 on the first vertex, and 0 above the last vertex in the
cuts field of the record.

Line format
-----------

A line is a 128-bit codeword of 120 payload bits and 8 check bits.

=========== ========= ===============================================================
Bits        Name      Description
=========== ========= ===============================================================
[3:0]       lap       Bits [13:10] of the line number, the low bits of its ring lap
[119:4]     data      116 bits of the primitive's bit stream
[126:120]   check     Hamming check bits c0 to c6
[127]       parity    Overall parity, even over all 128 bits
=========== ========= ===============================================================

The code is the extended Hamming (128,120) code, built as in the reference
document on fault-tolerant data buses with Hamming and dual-rail codes,
sections III and IV (encoder, syndrome generator and one-hot syndrome decoder,
with 2^k >= m + k + 1 check bits), and extended by one overall parity bit for
double-error detection. Payload bit i takes Hamming position p(i), the i-th
number in 3, 5, 6, 7, 9, ..., 127 that is not a power of two. Check bit cj is
the XOR of the payload bits whose position has bit j set. The decoder
recomputes the checks and forms the 7-bit syndrome S and the parity P of all
128 bits, with these outcomes.

=========== ======== ==============================================================
S           P        Outcome
=========== ======== ==============================================================
0           0        Clean
any         1        Single error, corrected: at payload bit p^-1(S), at check bit
                     j when S = 2^j, or at the parity bit when S = 0
not 0       0        Double error, uncorrectable
=========== ======== ==============================================================

After correction the decoder compares the lap field with bits [13:10] of the
line number that was read. A mismatch makes the line uncorrectable, because
the slot then holds a line of another lap. Note that the check cannot expose a
stale L2 line of a 16,384-line ring, which is exactly 16 laps older. That case
is covered by the rule that no line is read before its write response, and
by write_failed.

Bit stream
~~~~~~~~~~

The vertices of a primitive are coded back to back into a bit stream, bit 0
first. The stream fills the data fields of consecutive lines, with stream bit
116k + j in data bit j of line k of the primitive. A primitive starts on a new
line, and the unused end of its last line is zero.

The first vertex is coded absolutely in 232 bits, which fill the first two
lines exactly.

=========== ========================================
Stream bits Field
=========== ========================================
[13:0]      Primitive ID
[173:14]    attr
[190:174]   qx
[207:191]   qy
[231:208]   qz
=========== ========================================

Each later vertex is coded as differences from the previous vertex of its
primitive, modulo 2^17 for X and Y and 2^24 for Z. Each difference takes the
shortest class that holds it as a two's complement number.

===== ========================= ================
Class Width for X and Y         Width for Z
===== ========================= ================
0     6                         6
1     10                        10
2     14                        14
3     17 (the difference as is) 24
===== ========================= ================

The fields of a later vertex follow in this order.

=============== =========================================
Field, in order Width
=============== =========================================
class of X      2
class of Y      2
class of Z      2
attr            160
difference of X by its class
difference of Y by its class
difference of Z by its class
=============== =========================================

A vertex after the first therefore takes 184 to 224 bits, and a primitive
takes at most 2 + 22 = 24 lines.

Records
-------

Each primitive gets a 64-bit record. Records are numbered in emit order with
10-bit numbers that wrap, and the record store holds 512 of them.

=========== =============== ===========================================================
Bits        Name            Description
=========== =============== ===========================================================
[14:0]      first_line      Line number of the primitive's first line
[20:15]     tile_x0         Smallest tile column of the box
[26:21]     tile_x1         Largest tile column
[31:27]     tile_y0         Smallest tile row
[36:32]     tile_y1         Largest tile row
[47:37]     last_tile       tile_y1 * (TILES.X_M1 + 1) + tile_x1, the highest tile
                            index in the box
[51:48]     count_m1        Vertices minus one, 0 to 11
[62:52]     cuts            Bit j is the strip cut bit of vertex j + 1
[63]        write_failed    An L2 write of one of its lines did not return OKAY
=========== =============== ===========================================================

An empty box is stored as tile_x0 = 63, tile_x1 = 0, tile_y0 = 31, tile_y1 = 0
and last_tile = 0. Lines are numbered with 15-bit numbers that wrap, and the
lines of a primitive run from its first_line to the first_line of the next
record.

Ring window and L2 ring
-----------------------

The ring is a sequence of RING_SIZE lines in L2, starting at RING_BASE. Line
L is stored at byte address RING_BASE + 16 * (L mod RING_SIZE). On chip it has
the slot L mod 1024, in bank L mod 4 at row (L / 4) mod 256.

A line is written to its slot when the slot is free, that is, when L minus the
line number of the oldest unfreed line is below 1,024. Otherwise it is
written to L2 (spilled). As slots free up, the block reads spilled lines back
into their slots (refill). When the binner needs a spilled line that refill
has not brought back yet, the block reads it straight from L2. No line is read
from L2 before its write response has arrived.

At most RING_SIZE lines are in use at once, and emit waits when that many are
in use. The block keeps at most four ranges of spilled lines, and emit also
waits while all four are in use and a new range would be needed.

A write response other than OKAY sets write_failed in each record whose lines
the burst covers. A read response other than OKAY makes the lines of the beat
uncorrectable. Either counts in L2_ERRORS and sets IRQ_STATUS.L2.

Commit
~~~~~~

A record is committed once each of its lines is in its slot or has a write
response from L2, OKAY or not. Records commit in order, and only committed
records are seen by tile passes.

tile_emit_idle is high while no accepted vertex is waiting for its record to
commit. It is low from the second cycle after a vertex is accepted until the
record of that vertex commits, which is no earlier than the fifth cycle. It is
therefore low while a primitive is open, that is, after a vertex without end
of primitive.

tile_store_full is high while the record store has no free slot, while more
than RING_SIZE - 24 lines are in use, or while all four spill ranges are in
use. Emit can then stall until a batch frees storage, and the tiler must close
the open batch, or open a new one, without waiting for tile_emit_idle.

Note that RING_SIZE must hold at least the longest primitive, which the
smallest setting (1,024 lines) does.

Tile passes
-----------

The tiler requests a tile pass with this word on tile_req_data.

============= ============ ==============================================================
Bits          Name         Description
============= ============ ==============================================================
[10:0]        tile         Tile index T, which must equal y * (TILES.X_M1 + 1) + x
[16:11]       x            Tile column
[21:17]       y            Tile row
[22]          batch_last   This is the last pass of its batch
[31:23]       --           Ignored
============= ============ ==============================================================

A batch opens with its first pass, which is the first request after reset or
after a request with batch_last set. The batch holds each record that is
committed when that request is accepted and is not held by an earlier batch.
Seen from the ports, a primitive is in the batch when its last vertex was
accepted at least two cycles before the last cycle with tile_emit_idle high,
up to the request. A primitive whose last vertex is accepted after the
request is not in the batch. Within a batch the tiler must request tiles in
strictly increasing tile index, each at most once. The request for the last
tile of the screen, (TILES.X_M1 + 1) * (TILES.Y_M1 + 1) - 1, must have
batch_last set. A record in a batch is visited by the passes of that batch
only.

For each pass the block sends, in record order, each vertex of each record of
the batch whose box holds (x, y). Passes are answered in request order. The
last beat of a pass has setup_out_pass_end high. It is the last vertex of the
last matching record and therefore also has end of primitive set.

A pass that matches no record sends one token beat with setup_out_pass_end
high and with setup_out_side, setup_out_data and setup_out_error zero. A beat
with setup_out_pass_end high and end of primitive low is therefore always a
token.

Records are freed once the block has read the lines of a pass, which can be
before setup has taken the last beats of the pass. A pass of tile T frees the
records whose last_tile is at most T, in record order, and the last pass of a
batch frees all records of the batch. The block frees one record per cycle
while records remain to be freed. The tiler can send the first pass of the
next batch while the previous batch is still being sent, and the block starts
scanning it at once.

The tiler closes the last batch of a render pass only while tile_emit_idle is
high, so that the batch holds every primitive of the render pass. It can close
a batch early, at any time, and must do so when tile_store_full is high.
Primitives that miss a batch follow in the next one, in order.

Errors
~~~~~~

setup_out_error is high on a vertex when its record has write_failed set, or
when any line that holds bits of this vertex, or an earlier line of the same
primitive, was uncorrectable. With setup_out_error high, setup_out_data and
the primitive ID are undefined, but the strip cut and end of primitive bits
and the number of vertices are still those of the record. A corrected single
error is invisible at the port. It counts in ECC_CORRECTED and sets
IRQ_STATUS.CORRECTED. A line is decoded, and its error counted, each time a
pass reads it. Refill copies lines from L2 without decoding or correcting
them.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With READ_LANES at 2 the block takes one vertex per cycle on vtx_in and sends
one vertex per cycle on setup_out at the same time. This holds as long as
setup accepts each beat, the lines needed are on chip, each pass matches
enough vertices to cover its scan of two records per cycle, and the
primitives average no more than 1.75 lines per vertex. Strips of seven or
more vertices whose differences all fit class 0 meet that. Class 1 strips lie
at or just above the bound (1.75 at 12 vertices, 1.69 for very long strips),
and class 2 strips take at least 1.79.

Short primitives (three vertices or fewer) and differences of class 3 take up
to two lines per vertex, which needs all four bank accesses of a cycle. The
block then runs below one vertex per cycle each way. With READ_LANES at 1 the
read side decodes one line per cycle and sends about 0.57 vertices per cycle.

The first vertex of a pass is offered on setup_out at most 11 cycles after
the cycle in which the request is accepted (counting that cycle as 0), when
the first record scanned matches, its lines are on chip and the block is
otherwise idle. The latency is the same whether that record has an even or
an odd number.

Rate during refill
~~~~~~~~~~~~~~~~~~

Refill brings back at most one line per cycle and therefore takes at most one
of the four bank accesses of a cycle. While refill runs and the new lines have
free slots, the block takes one vertex per cycle on vtx_in as long as setup
reads take no more than 1.25 bank accesses per cycle (0.7 vertex per cycle at
1.75 lines per vertex). It takes at least 0.7 vertex per cycle in any case.
Setup gets the vertices of spilled lines only as fast as refill and direct
reads bring them from L2, and no rate is given on setup_out while those lines
are read. Once the last spill range is closed, the block again takes and
sends one vertex per cycle under the conditions above.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and
ignore writes. An address not listed answers SLVERR, and a write there
changes nothing.

========= ================== ====== ============ ==========================================
Address   Name               Access Reset        Description
========= ================== ====== ============ ==========================================
0x00      ID                 RO     0x4753_0003  Block identifier and revision
0x04      RING_BASE          RW     0x0000_0000  L2 byte address of the ring
0x08      RING_SIZE          RW     0x0000_0000  Ring size in lines
0x0C      TILES              RW     0x0001_1F3F  Screen size in tiles and tile size
0x10      STATUS             RO     --           Storage in use and tiler status
0x14      ECC_CORRECTED      RO     0            Corrected single errors
0x18      ECC_UNCORRECTABLE  RO     0            Uncorrectable lines
0x1C      L2_ERRORS          RO     0            L2 responses other than OKAY
0x20      IRQ_STATUS         RW1C   0            Interrupt causes
0x24      IRQ_ENABLE         RW     0            Interrupt enables
0x28      COMMAND            WO     --           Commands. Reads as zero
0x2C      INJECT_BIT         RW     0            Codeword bit for COMMAND
========= ================== ====== ============ ==========================================

================== ======== ============== =============================================
Register           Bits     Field          Description
================== ======== ============== =============================================
ID                 [31:8]   IDENTIFIER     0x4753_00, fixed
ID                 [7:0]    REVISION       0x03 in release 1.2. Each bit is
                                           metal-programmable
RING_BASE          [31:12]                 L2 byte address of the ring, 4 KiB aligned
RING_BASE          [11:0]                  Read as zero
RING_SIZE          [2:0]                   log2(lines) - 10. 0 to 4 give 1,024 to
                                           16,384 lines, and 5 to 7 act as 4
TILES              [5:0]    X_M1           Tile columns minus one
TILES              [12:8]   Y_M1           Tile rows minus one
TILES              [17:16]  SIZE           Tile edge 16, 32 or 64 pixels for 0, 1, 2
                                           (3 acts as 2)
STATUS             [9:0]                   Records in use
STATUS             [16]     IDLE           No record or line in use and nothing in
                                           flight
STATUS             [17]     EMIT_IDLE
STATUS             [18]     STORE_FULL
STATUS             [21:19]                 Spill ranges in use
ECC_CORRECTED      [15:0]                  Corrected single errors, saturating
ECC_UNCORRECTABLE  [15:0]                  Uncorrectable lines, saturating
L2_ERRORS          [15:0]                  L2 responses other than OKAY, saturating
IRQ_STATUS         [0]      UNCORRECTABLE  Set when ECC_UNCORRECTABLE has grown
IRQ_STATUS         [1]      L2             Set when L2_ERRORS has grown
IRQ_STATUS         [2]      CORRECTED      Set when ECC_CORRECTED has grown
IRQ_ENABLE         [2:0]                   Enables for IRQ_STATUS
COMMAND            [0]                     Write 1 to clear the three counters
COMMAND            [1]                     Write 1 to flip bit INJECT_BIT of the next
                                           line written
COMMAND            [2]                     Write 1 to flip bits INJECT_BIT and
                                           INJECT_BIT + 1 (mod 128) of the next line
                                           written. With bits 1 and 2 both set, bit 2
                                           acts
INJECT_BIT         [6:0]                   Codeword bit for COMMAND
================== ======== ============== =============================================

This specification describes release 1.2. The releases differ as follows,
and software can tell them apart by ID.

======= =========== ==========================================================
Release ID          Difference from release 1.2
======= =========== ==========================================================
1.0     0x4753_0001 No CORRECTED bit in IRQ_STATUS, and IRQ_ENABLE holds
                    bits [1:0] only
1.1     0x4753_0002 Same function and registers as release 1.2, built as a
                    change to release 1.0's layout
1.2     0x4753_0003 --
======= =========== ==========================================================

Each bit of REVISION is driven by a tie cell, with a tie cell of the
opposite value placed beside it. A later release can therefore change any
bit of REVISION by a change to the metal layers alone, and it will read its
own revision in that byte. The upper 24 bits of ID are fixed.

While STATUS.IDLE is set, EMIT_IDLE is 1 and the other fields of STATUS are 0.

cfg_irq is high while any of the three bits of IRQ_STATUS & IRQ_ENABLE is
set. It follows a register change within two clk_ctrl cycles.

The counters are kept in the core domain. The control domain reads them
directly, because the two clocks are synchronous, and sets the IRQ_STATUS bit
of a counter when that counter has grown since its previous control edge
(CORRECTED for ECC_CORRECTED, UNCORRECTABLE for ECC_UNCORRECTABLE and L2 for
L2_ERRORS). A counter has grown when it differs from the value sampled at the
previous control edge and is not zero, and a saturated counter therefore
raises its bit once. A COMMAND reaches the core domain as one core cycle pulse
within three clk_core cycles. A clear takes effect at the end of that pulse,
at a core edge that is also a control edge.

RING_BASE, RING_SIZE and TILES are copied into the core domain only while
STATUS.IDLE is high. Write them before the first vertex of a render pass.
A change made while the block is busy takes effect at its next idle cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A register write and a read of the same register
     - A read accepted no later than the later of the address and data of the
       write returns the value from before the write. A read accepted after
       the write response returns the new value. A read accepted between the
       two can return either.
   * - COMMAND clear and a counter event in the same core cycle
     - The clear wins.
   * - Counter events in one cycle (two corrected lines in one cycle)
     - Each counts.
   * - COMMAND clear and a corrected error near the control edge at which
       the clear takes effect
     - A corrected error in the core cycle that ends at that edge is not
       counted and does not set CORRECTED. Whether an error in the core cycle
       before it sets CORRECTED is not specified, and neither is whether
       errors in the first core cycle after the clear set it when they bring
       ECC_CORRECTED back to its value from before the clear. Both depend on
       which side of the shared core edge a control edge samples the
       counters. UNCORRECTABLE and L2 behave in the same way.
   * - IRQ_STATUS write-one-to-clear of a bit (UNCORRECTABLE, L2 or
       CORRECTED) and a new increase of its counter seen at the same control
       edge
     - The bit stays set.
   * - A corrected line and an uncorrectable line in the same cycle
     - Each counts in its own counter, and CORRECTED and UNCORRECTABLE are
       set at the same control edge. A single line never counts in both. One
       with a single error that its lap field or an L2 read error makes
       uncorrectable counts in ECC_UNCORRECTABLE alone and does not set
       CORRECTED.
   * - Error injection and a line written in the same cycle
     - The injection applies to the first line loaded into the encoders in or
       after the cycle of the command pulse in the core. Lines are loaded in
       line order, one or two a cycle, and the two lines of a first vertex can
       be loaded in different cycles. When two lines are loaded in one cycle,
       the older one takes it. INJECT_BIT is sampled at the pulse. A second
       command before the flip lands replaces the first, and a core reset
       cancels a pending flip.
   * - A spilled line read by the binner and refilled at the same time
     - Both are valid, and the binner takes whichever arrives first. The
       order of vertices does not change.
   * - A slot freed while its refill read is in flight
     - The refill data are dropped.
   * - Emit and a pass need the same ring bank
     - The read goes first, and the write waits in the queue of its bank.
       Emit stalls only when that queue is full.
   * - A refill write and an emit write for one bank
     - The refill write goes first.
   * - A pass read and a refill write for one bank
     - The read goes first until the refill write has waited three cycles.
       The refill write then takes the bank and the read waits. What setup
       receives, and in what order, does not change.
   * - A pass request and the commit of a record in the same cycle
     - The record is not in a batch that opens in that cycle.
   * - L2 reads and writes
     - They use independent channels, and their order at L2 is free, except
       that no line is read before its write response arrives.

Resets
------

Each reset input is asserted asynchronously and is synchronized in its domain
by two flip-flops, for assertion as well as release. The first flip-flop
feeds only the second. The synchronized reset first closes the ports of the
domain. The valid and ready outputs listed below drop at the third rising
edge of the domain clock after the reset input falls, and the logic behind
them is reset one cycle later. On release, the logic leaves reset and the
ports open at the same edge, the third after the reset input rises. Each
clock gate is on while its domain is in reset. In test_mode the reset inputs
drive the domain resets directly.

A reset must be asserted for at least four rising edges of the clock of its
domain, and each clock must run while a reset is asserted. The table gives
what each reset does when it is asserted alone.

============== ==================================================================================
Reset alone    What happens
============== ==================================================================================
rst_core_n     vtx_in_ready, tile_req_ready and setup_out_valid drop. All vertices, records,
               lines and passes in the block are discarded and the counters clear. Line and
               record numbers start at 0 after the reset. From the fifth rising edge after
               rst_core_n falls, tile_emit_idle is high and tile_store_full low. The L2 port
               raises no new address valid after the third edge. It sends the remaining beats
               of each write burst whose address was accepted and accepts each owed write
               response and read beat (the drain). A W beat first offered after the fourth
               edge has l2_wstrb zero. The core domain stays in reset, with its ports closed,
               until the drain is over, even if rst_core_n has been released. The drain ends
               at most 16 W beats plus the L2 response time of the last owed response after
               it starts. vtx_in_ready and tile_req_ready then open in the same cycle, no
               later than eight cycles after the later of the release and the last owed
               response, and setup_out_valid stays low until they open. The register block
               keeps its configuration and answers reads, with STATUS and the counters at
               their reset values. IRQ_STATUS keeps its bits, and the clearing of the
               counters sets none of them. The fabric pass-through is unaffected.
rst_ctrl_n     cfg_awready, cfg_wready, cfg_arready, cfg_bvalid and cfg_rvalid drop, and all
               registers return to their reset values except STATUS and the three counters,
               which the core domain holds. cfg_irq is therefore low from the sixth rising
               clk_ctrl edge after rst_ctrl_n falls. The counters keep counting, but an
               increase seen at a control edge while the control logic is in reset sets no
               IRQ_STATUS bit, also after the release. A response not taken by the third rising
               clk_ctrl edge after rst_ctrl_n falls is dropped. A COMMAND write acts if the
               later of its address and data was accepted before the third rising clk_ctrl edge
               after rst_ctrl_n falls, and not if it was accepted at that edge. The AXI4-Lite
               master shares this reset. The core domain keeps running with the configuration
               it has and takes the reset values at its next idle cycle.
rst_fabric_n   fabric_out_valid drops and the three pipeline stages are emptied. Beats in
               flight are lost, and so are the beats sampled before the release and at the
               first three rising clk_fabric edges after it. The beats sampled from the fourth
               edge on come out. No other domain is affected.
rst_l2_n       Clears the L2 port without a drain. l2_awvalid, l2_wvalid and l2_arvalid are
               low from the fifth rising clk_core edge after rst_l2_n falls. It is asserted
               only while rst_core_n is asserted. It is needed at power-up, when the
               flip-flops of the L2 port hold arbitrary values, and whenever L2 itself is
               reset, because L2 then owes no response.
============== ==================================================================================

After any reset ends, the first access to any port is served normally. A
vertex, tile request or register access offered in the first cycle after the
ports of the domain open is accepted. A register access offered at the
release of rst_ctrl_n is therefore accepted at the fourth rising clk_ctrl
edge after it.
