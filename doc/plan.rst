Floe-GSO plan
=============

Floe-GSO is the geometry-shader output ring of the GPU, one flat block,
``floe_gso``, on ASAP7 with M8 and M9 removed. Its core clock runs at
1.06 GHz. Data flows north to south into the ring and west to east out of
it. The ports and registers are specified in the Floe-GSO interface
specification.

Clocks and resets
-----------------

============ ======================== ======== ===================================
Clock        func                     shift    Domain
============ ======================== ======== ===================================
clk_core     943.4 ps                 5 ns     every unit but the two below
clk_ctrl     1,886.8 ps, core / 2     5 ns     reg_block AXI4-Lite side
clk_fabric   1,000 ps, asynchronous   5 ns     fabric_pipeline
============ ======================== ======== ===================================

clk_ctrl is a generated clock (divide by 2) of clk_core, defined on its
port, and paths between the two are timed as synchronous. Its arrival window
of 0 to 100 ps after clk_core is given as inter-clock uncertainty, with
100 ps more hold uncertainty on core-to-control paths and 100 ps more setup
uncertainty on control-to-core paths. The window cannot be written as source
latency, because signoff measures the latency of a generated clock itself and
rejects a source latency set on it. A core event is counted in the core
domain until a control edge samples it. A control command is a toggle that
the core domain turns into one pulse. No path joins clk_fabric to the other
clocks.

Each domain has one ``reset_sync`` of two flip-flops, which synchronizes
assertion as well as release and is bypassed by the reset port in test_mode.
The first stage feeds only the second, to keep a metastable value out of
logic. The synchronizer output closes the ports of the domain through a
flip-flop, and the logic reset follows one cycle later from a flip-flop that
also waits for a third stage. All other flip-flops take a synchronous reset,
because ASAP7 has no scan flip-flop with an asynchronous reset. rst_l2_n has
a separate synchronizer in the core domain and clears ``l2_master`` alone.
The logic reset of the core domain is held while ``l2_master`` drains.

Units
-----

==================== ============================================================
Module               Function
==================== ============================================================
vtx_in_slice         Two-entry register slice at the north pins
position_quantizer   Single precision to fixed point, and the vertex tile
strip_assembler      Strip position and cuts, triangle boxes, primitive box,
                     record fields
delta_coder          Absolute or class-coded differences per vertex
line_packer          Back-to-back packing into 116-bit data fields, line numbers
                     and lap bits, up to three lines a cycle into a line queue
secded_encoder       (128,120) encoder, two instances
ring_store           Four ring_sram banks, a write queue per bank, the bank
                     arbiter, commit tracking of on-chip writes
record_store         Four record_sram banks, read as pairs 0/1 and 2/3
space_manager        Record and line pointers, commit, batch bounds for freeing,
                     the recycle loop and retire FIFO, spill ranges, refill and
                     direct-read control, tiler status
l2_master            AXI4 bursts for spills, refills and direct reads, drain
tile_scanner         Request register, batch open, scan of READ_LANES records a
                     cycle from max(tail, batch start) to the batch end, tile test
line_fetcher         Line ranges of matched records, READ_LANES line reads a
                     cycle, pass completion
secded_decoder       Syndrome, correction, lap check, READ_LANES instances
vertex_decompressor  Bit stream window, vertex extraction, difference
                     accumulation, fixed point to single precision, sideband
setup_out_slice      Two-entry register slice at the east pins
reg_block            AXI4-Lite slave, configuration and its core copy, counters,
                     interrupt, commands
fabric_pipeline      Three register stages on clk_fabric, data gated by valid
clock_gate           ICGx1 with test enable
reset_sync           Reset synchronizer with test bypass
ring_sram            fakeram_256x128 wrapper
record_sram          fakeregfile_128x64 wrapper
==================== ============================================================

Synthesis units
---------------

Synthesis maps most units as modules of their own, so that a fix inside one
of them leaves the gates of every other unit as they were. Sign-off's
equivalence check then finds the unchanged units gate for gate, and a
metal-only fix needs to touch only the unit that it changes. These units
carry ``(* keep_hierarchy *)``:

- vtx_in_slice, position_quantizer, strip_assembler and delta_coder
- both secded_encoder and both secded_decoder instances
- record_store, setup_out_slice, reg_block and fabric_pipeline

The line packer, space manager, ring store, L2 master, line fetcher, tile
scanner and vertex decompressor are mapped together with the top level. Paths through
three or four of them end in one cycle. A tile match reaches the line fetch
through the space manager's range check and the ring arbiter, for example.
The mapper sees one module at a time, with every input arriving at the clock
edge and every output due at the period, so it cannot shorten a path that is
split across modules. Kept apart, six of these units missed setup by
493 ps after placement. Merged, their worst path after placement came
within 1.5 ps of a flat synthesis's, but 2,207 endpoints still failed,
most of them on the line packer's write handshake with the space manager,
which the first release-1.2 run also found worst after the tree. With the
line packer merged as well, TNS after global placement fell from -134 ns
to -3.5 ns, as low as a flat synthesis's (run record *Runs units-1 to
units-4 and flat-1*). A fix in one of these seven units changes the gates of
all of them, and its equivalence is proved over the merged logic.
The wrappers are mapped with the unit that holds them.

flow/scripts/synth.sh flattens the mapped netlist afterwards without
changing a gate. Every later stage and sign-off read one module whose names
join the module path with dots, as before.

Signals between the parts
-------------------------

The write path (vtx_in_slice to secded_encoder), the storage
(ring_store, record_store, space_manager, l2_master) and the read path
(tile_scanner to setup_out_slice) meet on the clk_core signals below. Line
numbers are 15 bits and record numbers 10 bits. Both wrap, and all
comparisons between them are made relative to the tail.

Write path to storage
~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================================
Signal             Dir   Width Meaning
================== ===== ===== ==============================================================
wr_line_valid      out   2     Lines offered, lane 0 the older. Lane 1 only with lane 0
wr_line_ready      in    1     Both offered lines are taken
wr_line_num        out   15    Line number of lane 0. Lane 1 holds the next line
wr_line_word0      out   128   Codeword of lane 0
wr_line_word1      out   128   Codeword of lane 1
wr_rec_valid       out   1     A record is offered, after all its lines were taken
wr_rec_ready       in    1     The record is taken
wr_rec_data        out   63    Record bits [62:0]. The storage adds write_failed
wr_rec_lines       out   5     Number of lines of the primitive, 2 to 24
wr_busy            out   1     An accepted vertex has no record taken yet
================== ===== ===== ==============================================================

Read path and storage
~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================================
Signal             Dir   Width Meaning
================== ===== ===== ==============================================================
rec_rd_valid       out   1     The scanner reads a record pair this cycle
rec_rd_pair        out   1     0 for banks 0 and 1, 1 for banks 2 and 3
rec_rd_row         out   7     Row of both banks
rec_rd_data0       in    64    Record 4 * row + 2 * pair, one cycle later
rec_rd_data1       in    64    Record 4 * row + 2 * pair + 1, one cycle later
sm_tail            in    10    Oldest unfreed record
sm_committed       in    10    Next record to commit
sm_committed_line  in    15    Line after the last line of the newest committed record
sc_scan_active     out   1     A pass is being scanned
sc_scan_pos        out   10    Lowest record that the scan in progress can still read
lr_valid           out   2     Line reads. Lane 1 only with lane 0, and it reads the next
                               line of the same record
lr_line            out   15    Line number of lane 0
lr_ready           in    2     Lanes taken, lane 1 only with lane 0
lr_rvalid          in    2     Read data of the lanes taken one cycle earlier
lr_rline0          in    15    Line number of lane 0 data
lr_rword0          in    128   Codeword of lane 0
lr_rword1          in    128   Codeword of lane 1
lr_rcheck0         in    8     Overall parity and syndrome of lane 0
lr_rcheck1         in    8     Overall parity and syndrome of lane 1
lr_rerror          in    2     The line came from L2 with a response other than OKAY
pd_valid           out   1     A pass is complete, with all its line reads taken
pd_tile            out   11    Its tile index
pd_last            out   1     It was the last pass of its batch
pd_batch_end       out   10    Record after the last record of its batch
================== ===== ===== ==============================================================

A pass is complete once its last line read has been taken. The storage can
then free the records that lie before pd_batch_end and whose last_tile is at
most pd_tile. Records before the batch end of a pass with pd_last set are
freed without a tile compare. A record slot is credited to emit only once
both the tail and sc_scan_pos have passed it.

Status and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

================== ============= ===== =======================================================
Signal             From          Width Meaning
================== ============= ===== =======================================================
cfg_ring_base      reg_block     20    RING_BASE[31:12], core copy
cfg_ring_log2      reg_block     3     RING_SIZE, 0 to 4
cfg_tiles_x_m1     reg_block     6     TILES.X_M1, core copy
cfg_tiles_y_m1     reg_block     5     TILES.Y_M1, core copy
cfg_tile_shift     reg_block     2     TILES.SIZE, 0 to 2
cmd_clear          reg_block     1     One-cycle pulse to clear the counters
cmd_inject         reg_block     1     One-cycle pulse to inject into the next line
cmd_inject_double  reg_block     1     Two bits, with cmd_inject
cfg_inject_bit     reg_block     7     INJECT_BIT
ecc_corrected      decoders      2     Corrected line, per lane, one-cycle pulses
ecc_uncorrectable  decoders      2     Uncorrectable line, per lane
l2_error           l2_master     2     Responses other than OKAY in the cycle, write and read
sm_status          space_manager 14    [9:0] records in use, [10] idle, [13:11] spill ranges
================== ============= ===== =======================================================

Pipeline
--------

First vertex of a pass
~~~~~~~~~~~~~~~~~~~~~~

The first vertex of a pass is offered 10 cycles after the request is
accepted, when the first record matches and its lines are on chip. The
record data register was added in closure, because the tile test and the
match queues behind the read of the record banks missed setup by 194 ps at
placement.

===== ===========================================================
Cycle Stage
===== ===========================================================
0     tile_req_valid and tile_req_ready high
1     request register
2     record address to the record banks
3     record data register
4     tile test, match register
5     line addresses, bank select, ring read
6     line data, syndrome
7     correction, lap check
8     unpack the first vertex
9     fixed point to single precision
10    output slice register, setup_out_valid high
===== ===========================================================

The scanner issues a read only while its match queue (eight entries) has
room for two entries from each read in flight, and its end queue holds ten,
one more than the matches can need.

Recycle loop
~~~~~~~~~~~~

The tail frees at most one record per cycle. A retire FIFO of six entries
holds last_tile and first_line of the records after the tail. In one cycle the
last_tile of the head entry is compared with the completed tile, the tail is
compared with the drain end and with the batch end of the last completed pass,
the tail advances and the line tail takes the next record's first_line (for
the newest committed record, sm_committed_line). This loop is a single-cycle
register-to-register path with no timing exception. The retire FIFO is
refilled two records at a time from the record bank pair that the scanner is
not reading in that cycle. The credit to emit is registered after the loop.

Throughput
~~~~~~~~~~

A vertex after the first takes 184 to 224 bits, about 1.7 lines. Writing and
reading one vertex per cycle each therefore needs about 3.4 of the four bank
accesses in each cycle. Reads go first, and the per-bank write queues absorb
the conflicts.

A bank is held for a read as soon as a lane addresses it, before the spill
ranges tell whether the line is on chip. The address, enable and writes of
the bank then depend only on registers. A held bank whose line turns out to
be spilled is read all the same and its data are dropped, and no bank is held
while a direct read is outstanding. The spill range check takes the line from
a copy of the line register of the line fetcher, and that copy serves only
the check.

The line packer can produce three lines in the cycle that ends a primitive,
but the encoders take two a cycle. A line queue of six entries is therefore
placed between them, and the packer stalls only when it has no room for
three.

Memories
--------

============= ===================== ===== ============ ========== ========
Store         Macro                 Count Size (um)    Area (um2) Ports
============= ===================== ===== ============ ========== ========
ring window   fakeram_256x128       4     16.72 x 84   5,617.9    1RW
records       fakeregfile_128x64    4     8.36 x 33.6  1,123.6    1R1W
total                               8                  6,741.5
============= ===================== ===== ============ ========== ========

Both macros block M1 to M4 over their whole area. Their signal pins are on
M4 along one long edge, and their supply pins are M4 stripes across the
macro. Each has a single Liberty view, typical at 0.7 V, with 218 ps from
clock to output and 50 ps of setup on each input. Timing closure derates
these figures by 10 %. Each figure below that rests on them is an estimate
until the macros have slow and fast views.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

The logic is planned at about 48,000 cells. About 12,000 of them are scan
flip-flops (SDFHx1, 0.36 um2 each, 4,400 um2 in all) and the rest are gates
of about 0.07 um2 on average (2,600 um2). The logic with scan is therefore
estimated at 7,000 um2, a figure that the first synthesis replaces. With the
macros, 13,742 um2 must be placed. At 52 % utilization the core needs
26,430 um2, which at 1.6:1 is 205.6 um wide and 128.5 um high.

The core is laid out in units of 2.16 um, which hold whole rows (0.27 um),
sites (0.054 um) and M4 and M5 tracks (0.048 um). An exact 1.6:1 ratio needs
a multiple of 8 by 5 units, and the nearest such core is 96 by 60 units.

=============================== ===================================
Item                            Value
=============================== ===================================
Macros                          6,741.5 um2
Logic with scan (estimate)      7,000 um2
Core                            207.36 x 129.6 um, 26,874 um2
Utilization (estimate)          51.1 %
Core offset, east and west      3.456 um (72 M5 tracks, 64 sites)
Core offset, north and south    2.16 um (8 rows, 45 M4 tracks)
Die                             214.272 x 133.92 um, 28,695 um2
=============================== ===================================

The offsets hold the pins and keep cells clear of them. They are also in the
ratio 1.6:1, which gives the die the aspect ratio of the core exactly and
keeps the corner of the core on the rows, sites and tracks. These figures are
the estimate of the plan. The synthesized design is about twice as large,
and the outline was therefore sized from the synthesis instead and fixed at
RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6695cc9, after the first pass through the
clock trees and routing (run full-1) and the closure changes that its
reports called for (runs place-5 and place-6). From then on the outline below
is fixed, and an RTL change needs a reason from a report, a review or a
failing test.

=============================== ===================================
Item                            Value (run place-6)
=============================== ===================================
READ_LANES                      2
Synthesized cells               98,519 (SLVT 13.0 %)
Synthesized area                18,979 um2, of which macros 6,741.5
Cells with scan, at floorplan   13,525 um2
Core                            248.40 x 155.52 um, 38,631 um2
Die                             252.72 x 159.84 um, 40,395 um2
Utilization at floorplan        52.5 %
Aspect ratio of the core        1.597 : 1
=============================== ===================================

The core is the nearest one on the 2.16 um grid to 52 % utilization at
1.6:1 for the scan netlist and the macros. The offsets are 2.16 um on every
side.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

The sign-off reports of run full-2 called for two changes to the vertex
decompressor, and the gate-level simulation of run full-3 for a third, in the
space manager. The setup miss of full-2 in the decompressor, 88.6 ps at SS on
364 window_data endpoints, ran from ``class_pending`` through one BUFx24 that
drove the window select to 80 to 116 loads, 246 ps to the farthest. The same
net broke the slew limit. Among the other nets of more than 32 loads on paths within 10 % of
the period, the FIFO read pointer (-39.8 ps) and the vertex offset ``b``
(-30.2 ps) fed the same window and the vertex alignment.

============ =============================================================
Commit       Change
============ =============================================================
f193655      The class and offset registers are copied for each of eight
             groups of window bit lanes, and the select of each copy drives
             about 75 bits. The first-chunk flag, which was stored but never read,
             is removed, and a chunk is 118 bits.
9b2694d      The FIFO read pointer is copied per group too, and each group
             aligns its 29 vertex bits with its copy of the offset.
d0c4c10      In the space manager, a spill range entered in the cycle that
             the last open range closes now sets the refill pointer. Before
             the change, the close took priority and loaded the pointer from
             an empty entry of the range table that no reset had cleared. In
             the gate-level run of full-3, test batches at seed 2 read a ring
             slot from L2 that had not been spilled.
============ =============================================================

The register copies carry the keep attribute, because synthesis merges
equal registers. Synthesis of the RTL of d0c4c10 gives 108,245 cells
(SLVT 12.4 %, run full-7), against 98,519 at freeze. The outline stays as frozen.

Pins per edge
~~~~~~~~~~~~~

Pins on the east and west edges are placed on M4 and those on the north and
south edges on M5, both at a pitch of 0.048 um. The tracks are counted
along the frozen core, 248.40 um on the north and south edges and 155.52 um
on the east and west edges.

====== ========================================== ===== ======= ======
Edge   Ports                                      Pins  Tracks  Share
====== ========================================== ===== ======= ======
north  vertex emit                                274   5,175   5.3 %
east   rasterizer setup, fabric out               565   3,240   17.4 %
west   L2 port, fabric in                         657   3,240   20.3 %
south  tiler, registers, test, clocks, resets     176   5,175   3.4 %
====== ========================================== ===== ======= ======

The west edge is the fullest. Because the AXI4 constants are tied at
integration, the L2 port has 368 pins, and the fabric input adds 289.

Ring bank load
~~~~~~~~~~~~~~

A later vertex takes 6 class bits, 160 attribute bits and 18 to 58
difference bits, which is 184 to 224 bits, or 1.59 to 1.93 data fields of
116 bits. The first vertex fills two lines and each primitive starts on a new
line. A primitive of n vertices therefore takes 2 + ceil(B / 116) lines, where
B is the bit count of its later vertices. One vertex written and one read in each
cycle need twice the lines per vertex in bank accesses, out of the four that
the single-port banks give.

================================= ======= ====== ================ ==============
Primitive                         Bits    Lines  Lines per vertex Accesses
                                  a later                         per cycle
                                  vertex
================================= ======= ====== ================ ==============
12-vertex strip, class 0          184     20     1.67             3.33
10-vertex strip, class 0          184     17     1.70             3.40
12-vertex strip, class 1          196     21     1.75             3.50
10-vertex strip, class 1          196     18     1.80             3.60
12-vertex strip, class 3          224     24     2.00             4.00
triangle or shorter, any class    any     2 n    2.00             4.00
================================= ======= ====== ================ ==============

Long strips with small differences load the banks to 3.3 to 3.6 accesses a
cycle, which leaves 10 to 17 % of the bank cycles for conflicts. Lines rotate
over the four banks, and each bank sees the same share. Separate triangles,
primitives of one or two vertices, and strips whose differences all need
class 3 take two lines for each vertex and all four accesses. The banks then
cannot sustain one vertex in and one out per cycle, and the workload run must
therefore use strips like those in the upper rows. The two read lanes and the two
encoders are loaded in the same ratio, 1.7 of 2 lines a cycle at 1.7 lines a
vertex.

Retire FIFO depth
~~~~~~~~~~~~~~~~~

The tail frees one record a cycle, and each free needs two entries of the
retire FIFO (the head, and the record after it, whose first_line ends the
lines of the head). The FIFO is refilled by reads of two records from the bank pair
that the scanner is not reading, and the data arrive two cycles after the
read. The room check of the fill is registered, and an entry that the tail
frees therefore counts as held until the next cycle. The scanner alternates pairs every
cycle, and so does the pair that the fill needs next. Once the fill pauses for
one cycle, the pair it needs next is the one that the scanner holds, and it
loses a second cycle. With six entries the steady state repeats every four
cycles.

===== ============ ============= ================= ========= ============================
Cycle Scanner pair Fill needs    Entries at start  In flight Fill
===== ============ ============= ================= ========= ============================
n     A            B             3                 0         reads B
n+1   B            A             2                 2         reads A, using all 6 places
n+2   A            B             3 (2 arrive)      2         no room
n+3   B            B             4 (2 arrive)      0         waits for the scanner
===== ============ ============= ================= ========= ============================

Four records arrive and four are freed in each four cycles, so the loop
sustains one free per cycle. With five entries the fill cannot issue its
second read in cycle n+1 and the loop frees six records in seven cycles. With
four it frees two in three.

First vertex of a pass
~~~~~~~~~~~~~~~~~~~~~~

The pipeline table above reaches setup_out_valid in cycle 10, which leaves
one of the 11 cycles of the specification spare. With READ_LANES at 1 the
second line of the first vertex is read one cycle later, which gives 11
cycles and none spare. A scan that starts on an odd record uses one lane in its first cycle and adds
nothing, because that record is still read in cycle 2.

SRAM read stage
~~~~~~~~~~~~~~~

Cycle 5 is the longest stage. It runs from the clock of a ring bank through
the wire to the decoders east of the ring, the bank-to-lane select and the
syndrome, to the register that ends the cycle. Each of the seven Hamming
checks is the XOR of 64 bits (63 payload bits and the check bit itself), which
takes 6 levels of two-input XOR. The overall parity covers all 128 bits and
takes 7 levels, which set the depth. The budget below is at SS, 0.63 V and
100 C, with the XOR delay read from the kit's Liberty at 40 ps input slew and
2.9 fF load.

======================================================= ============
Item                                                    ps
======================================================= ============
Clock period                                            943.4
Setup uncertainty                                       28
Available                                               915.4
SRAM clock to output, 218 ps plus 10 %                  240
Wire from the western pair to the decoders, 100 to      90
120 um with repeaters (estimate)
Bank-to-lane select, 4 to 1 in two levels (estimate)    80
Parity tree, 7 levels at 40 ps (LVT) to 50 ps (RVT)     280 to 350
Capture flip-flop setup                                 20
5 % OCV on the path                                     35 to 40
Total                                                   745 to 820
Margin                                                  95 to 170
======================================================= ============

Placement showed that the lane select in front of the trees costs more than
the estimate (the lane-1 syndrome missed by 70 ps). The ring store therefore
works out the parity and syndrome of the read word of each bank, and of each
staged line as it is written, and the lane select picks 8 check bits instead
of 128 data bits. This takes four trees at the banks and one at the staging
buffer in place of one at each decoder. If the stage still misses after
closure, the last level of the parity tree moves into cycle 6, which holds
only the syndrome decode and the correcting XOR. The record read has the
same 240 ps from the macro, but its data is registered in cycle 3 ahead of
the tile test, and the records sit next to the tile scanner.

L2 drain
~~~~~~~~

``l2_master`` keeps at most four write bursts outstanding, counting a burst
from the cycle in which its address is offered until its write response
arrives, and a burst has at most four beats. When rst_core_n asserts alone, at
most 4 x 4 = 16 W beats remain to be sent, one in every cycle in which
l2_wready is high. An address that is already offered stays valid until L2
accepts it, as AXI4 requires, and is among the four. l2_bready and l2_rready
stay high throughout, and owed read beats are taken as they come. The drain
therefore ends at most 16 W beats after it starts plus the time that L2 takes
to return the last owed response, and a reset of the core alone lasts at least
that long.

Floorplan
---------

The ring is the centre of the floorplan, because the vertex paths run into it
from the north and out of it to the east. Its four banks stand in one row
across the middle of the core as two mirrored pairs. In each pair the western
bank is flipped so that the pins of both banks face a logic channel of 12 um
between them. The channel holds the write queues of that pair and its
address and enable registers. The two pairs stand back to back, which makes
the row 90.88 um wide and 84 um high.

Above the ring, in a band under the vertex pins, lie the vertex input slice,
the strip assembler, the compressor, the encoders and the line queue. The
record banks stand east of the ring in two columns, one bank pair to a row,
with their pins facing a channel between the columns where the tile scanner
reads them. The space manager lies beside them. The binner, its decoders and
the setup slice fill the east of the core, with the setup pins on the east
edge. ``l2_master`` and its spill and refill buffers lie along the west edge
next to the L2 pins.

The fabric bus runs in a corridor along the south edge, clear of the macros.
Its first stage sits at the west pins, its second at mid-width and its third
at the east pins, so each stage drives about 100 um. The fabric pins take the
southern end of the west and east edges, below the L2 and setup pins. The
register block, the tiler input and the test, clock and reset pins share the
south band. With the ring row centred in the core, the south band is
36.7 um high and the north band 34.8 um (floorplan of run r12).

Read data of the western ring pair cross the eastern pair on M6, which is the
only horizontal layer over a macro. The track budget for that crossing is
given under Power grid.

Clock tree
----------

Each clock has one tree from its port, built by the tree stage from BUFx4,
BUFx8 and BUFx12 with a BUFx12 root, and routed on M4 to M7. Synthesis gives
clk_core 45 clock gates with 68 to 344 registers each, spread over up to
128 um. Before the tree is built, the registers of each gate are split by
location into groups of at most 20, and each group gets a separate ICGx4
(395 gates). The tree is built only on the port nets. Each gate therefore
drives its group directly and is clocked like a leaf buffer, and each enable
reaches a gate one cell above the registers, in place of the top of a
subtree two or three levels deep (run tree-1, recorded in *Clock gates
against their enables*).

Once the tree is built, every driver of register, gate or SRAM clock pins
is sized for the slew at those pins. A gate goes from ICGx4 to ICGx5, and
a gate that ICGx5 does not bring under the limit is split in two along the
longer side of its group, each half with a gate beside it. A leaf buffer
goes up to BUFx16f. The limit is 48 ps at SS by the placement estimate:
sign-off's 60 ps at TT less 5 ps, divided by 1.31 (extracted against
estimated slew on the same pins in run full-4, 85.7 against 65.4 ps) and
multiplied by 1.16 (SS against TT by the estimate on the widest groups,
where the wire dominates). The stronger ICGx6p67DC and ICGx8DC are not
used, because their enable setup at SS is about 30 ps longer than ICGx4's
by their tables. In run full-4, without this sizing, the widest ICGx4
groups read 85.7 ps at TT once extracted.

The tree builder still clocks the gates on a separate tree, up to 110 ps
before the registers that launch their enables. After the first repair of
slew, load and setup, each gate whose enable still misses therefore gets a
chain of up to six BUFx2 at its clock pin, and a shorter setup repair
follows. The chain is only as long as the paths launched by the registers of
the gate allow with 10 ps to spare, because those registers move with it.

The SRAM clock pins are taken off the net before the tree is built, because
the builder would otherwise clock them from a separate macro tree. Each of
them gets a BUFx8 leaf, fed from the level above the register leaf nearest
to it. clk_ctrl gets delay buffers at its port until its mean register
insertion matches that of clk_core, because the crossings between the two
are timed with the 0 to 100 ps window that the SDC adds to their
uncertainty.

Targets
~~~~~~~

On-chip variation is 5 % early and 5 % late on cells and wires. A setup path
whose launch and capture clocks part at the root therefore loses about a
tenth of the insertion delay, and a path whose clocks part at a leaf's parent
loses almost nothing. The targets keep that loss within about 3 % of the
period on the worst paths.

=============================================== ============== =====================================
Figure, clk_core at SS, extracted               Target         Derivation
=============================================== ============== =====================================
Mean register insertion delay                   300 ps         30 ps of variation loss at the root,
                                                               3.2 % of 943.4 ps
Register skew, whole tree                       60 ps          6 % of the period, under the 5 % OCV
                                                               loss of the full insertion
SRAM clock pins against the mean register       within 20 ps   the SRAMs' setup and hold windows
                                                               share the registers' tree
Clock slew at the register pins, TT             60 ps          the specification's limit
=============================================== ============== =====================================

The layout-figures check measures the first three on the final database,
and the sign-off run the fourth.

=============================================== ============ ============ ============ ============ ==============
Measured, extracted                             full-2       full-3       full-4       full-7       release-1.2-3
=============================================== ============ ============ ============ ============ ==============
Mean register insertion delay, SS               348.5 ps     334.6 ps     306.7 ps     306.7 ps     351.7 ps
Register skew, SS                               88.1 ps      98.5 ps      136.6 ps     135.0 ps     76.7 ps
Register skew, FF                               52.5 ps      64.3 ps      77.7 ps      75.7 ps      57.6 ps
SRAM clock pins against the mean register, SS   +36.3 ps     +19.5 ps     +31.4 ps     +31.6 ps     +23.1 ps
Clock slew at the register pins, TT             137.6 ps     43.3 ps      85.7 ps      40.4 ps      37.8 ps
Clock network power on the workload             19.4 mW      19.1 mW      15.4 mW      15.7 mW      16.0 mW
=============================================== ============ ============ ============ ============ ==============

In full-4 the cloned gates and their delay chains took the clock gate
enables out of the worst paths (setup -9.5 ps against -75.3 ps in full-3),
and mean insertion and clock power fell. Skew rose, as the delay chains
intend, so the whole-tree skew target no longer describes the tree. Sign-off
bounds the skew between the registers at the ports instead, and that is
45.0 ps against 47.2 ps for clk_core at SS. Clock slew broke its limit,
because a clone drives its group of up to 20 registers with no buffer
between, and some groups spread over more than 20 um (21 x 29 um for
``u_vertex_decompressor.window_slot[2].gate``). The SRAM clock pins arrive
31.4 ps after the register mean, outside the 20 ps target. A late SRAM
clock costs hold at the SRAM inputs, and the hold misses of full-4 lie at
the write-data pins of ring bank 3.

In full-7 the gates are sized and split for slew after the tree is built
(Clock tree, above), and clock slew at TT is 40.4 ps. Insertion and skew
are as in full-4, because the tree and its delay chains are built the same
way, and clock power rose by 0.3 mW. The SRAM clock pins still arrive
31.6 ps after the register mean, outside the 20 ps target, but hold at the
SRAM inputs met at FF (+5.5 ps worst over the block, sign-off of full-7).

Release 1.2's release run (release-1.2-3) builds the tree the same way on
its own netlist, with the spare flip-flops on clk_core. Mean insertion at
SS is 351.7 ps, register skew 76.7 ps at SS, and the SRAM clock pins
arrive 23.1 ps after the register mean, still outside the 20 ps target;
hold at FF met by 5.4 ps in its sign-off run. The figures come from the
layout-figures check of that run's hand-off and from its sign-off run.

Spare cells and revision ties
-----------------------------

A fix after tape-out is cheapest in the metal layers alone, so the base
layers hold spare cells for it. flow/scripts/spares.tcl places 50 groups
after the power grid and before global placement. Their cells are FIRM, so
no placer or repair moves them, and do-not-touch, so that timing repair,
the tree and the ECO stage leave them alone. The spare flip-flops are the
exception, because a do-not-touch flip-flop stops the tree builder. Nothing
in those stages edits a cell whose inputs are tied and whose outputs are
open, and the spare map checks that every spare is where the spare stage
placed it.

Release 1.1's change took 18 flip-flops, 77 gates (16 XOR2, 26 inverters,
6 AND2, 6 AND3, 7 AND4, 5 OR4, 2 OR2, 4 NOR2, 1 NAND3, 2 AO21, 1 AO22 and 1
OA21) and 164 BUFx2 for hold (run eco-irq-2). A metal-only fix of that kind is a few state bits with their compare
and enable logic, so each group holds the mix below. A larger fix takes
cells from the neighbouring groups, 26 to 28 um away.

======================= ===== ==================================================
Cell                    Count Use
======================= ===== ==================================================
SDFHx1 (LVT)            2     state bits
BUFx2                   4     hold delay and repeaters
INVx1                   4     polarity
NAND2x1, NOR2x1         2, 2  decode
AND2x2, OR2x2           2, 2  enables
NAND3x1, AND4x1, OR4x1  1, 1, 1 wide decode and compare trees
AO21x1, OA21x2          1, 1  set and clear terms
AOI21x1, OAI21x1        1, 1
AO22x1, AOI22x1         1, 1  two-way selects
XOR2x1, XNOR2x1         2, 1  compares and parity
TIEHIx1, TIELOx1        1, 1  new constants
======================= ===== ==================================================

That is 32 cells a group and 1,600 in all, about 1.4 % of the placed
cells. The logic is RVT, as the fixes of release 1.1 were. The inputs of
each row of a group are held low by TIELO cells of their own, at most ten
pins each (400 in all), so that a fix disconnects one spare input without
touching the others. The outputs are open.

The groups start from a grid of 9 by 6 points, 27.6 x 25.9 um apart. Each
point moves to the nearest place outside the macros, their halos, the bank
channels and the crowded tiles, and a point with none within half a pitch
is dropped. Then a group is added wherever a cell site still lies more than
24 um from a group centre. The middles of the bank channels lie 25 to 33 um
from anything outside them, so five groups stand in the channels, whose
partial blockages keep the routing there light. The crowded tiles are those
of 5 um whose routing demand, in the global route of the first release-1.2
run, lay above the core's 90th percentile (flow/spare_keepouts.txt, written
by scripts/congestion_map.py). In that route 7 of 51 groups touched such a
tile, and in the route of trial fallback-1, with the keep-outs, 2 of 50 did,
both in the 92nd percentile (run record *Release 1.2 run, first attempt*).
Every design cell lies within 30 um of a group, which the spare map checks
on the final database.

The spare flip-flops are clocked from clk_core ahead of the tree and are
not stitched into the scan chains. Sign-off counts an unclocked register as
unconstrained, and a fix that uses one finds its clock pin already on the
balanced tree. A chain through the spares would have to be cut and stitched
again by any fix that used one, so their scan enable, scan input and data
input are tied low. The tree gets 100 more sinks, 0.6 % of its registers.
Nothing observes the spares, so scan tests none of their faults. They are
not part of the function, and no coverage figure of the project counts
them.

Each bit of ID's revision byte comes from a tie cell of its own
(revision_tie, a kit cell instance that synthesis keeps). The spare stage
marks the eight ties and their nets do-not-touch, and after detailed
placement flow/scripts/detail_place.tcl puts a tie of the opposite value in
the next free site of the same row and fixes both. A later release changes
a bit of REVISION by moving the bit's net from one tie to the other in the
metal layers.

Power grid
----------

Rails are on M1 and M2, and straps on M5 and M7 (vertical) and M6
(horizontal). VDD and VSS straps alternate half a pitch apart. M5 straps
cross the M4 supply stripes of the macros and connect to them at twice the
core density. A strap holds every track on which a minimum-width wire
would come closer to it than the minimum spacing of 0.032 um. Tracks on M6
and M7 are 0.064 um apart, and the track next to each edge of a strap lies
exactly at that spacing and stays free, so an M6 strap holds 7 tracks and an
M7 strap 9.

====== ============ ======== ================================ ==================
Layer  Direction    Width    Straps of each rail              Tracks over the
                                                              core, each rail
====== ============ ======== ================================ ==================
M5     vertical     0.12 um  one every 5.376 um (2.688 over   not reported
                             macros)
M6     horizontal   0.416 um one every 5.376 um               8.2 to 8.3 %
M7     vertical     0.544 um two every 5.376 um               20.7 to 20.9 %
====== ============ ======== ================================ ==================

The track shares are those of the hand-off track report of run full-7, which
the release run read again (scripts/grid_tracks.tcl, on the final database),
as did release 1.2's release run, release-1.2-3.
Over the macros alone they are 8.0 to 8.6 % on M6 and 20.9 to 21.9 % on M7.
The power grid stage's own report (flow/scripts/pdn.tcl) gives 9.4 to 9.5 %
and 23.0 to 23.3 % for the same straps, because it divides the strap width,
two spacings and one wire width by the pitch. That counts 8 tracks for an M6
strap and 10 for an M7 strap, one more than the routing grid loses.

The grid was sized from the IR map of run full-2, whose grid had M6 straps of
0.288 um and one M7 strap of each rail every 5.376 um. Its drop was 4.89 %
on VDD and 4.39 % on VSS, against the limit of 3 %. Most of it lay in the
horizontal spread from the bump columns, which are 50 um apart, to the
logic and the record banks between them. M6 carries that spread together
with the rails.

The grid was rebuilt on the final database of full-2 with the same instance
powers, feed points and layer resistances as its sign-off run, and solved
for each change alone.

========================================================== ======== ========
Grid on full-2's final database                            VDD      VSS
========================================================== ======== ========
full-2 grid, one feed point on each strap under a pad      4.89 %   4.39 %
full-2 grid, 7 feed points over each pad's 16 um           3.37 %
and two M7 straps of each rail a pitch                     2.96 %
and M6 straps of 0.416 um                                  2.50 %   1.95 %
and M6 straps of 0.544 um instead                          2.06 %
========================================================== ======== ========

The second M7 strap costs no routing, because M7 took 0.75 % of the
global-route demand of full-2. M6 is widened one step of its width table and not two,
because over a macro it is the only horizontal layer (see below).

IR budget
~~~~~~~~~

The supply is taken as 0.7 V nominal at the typical corner, which is the
macros' Liberty condition and the corner of the static IR check. The limit is
3 % of it, 21 mV on each rail.

================ ============ ====================================================
Load             Power (mW)   Basis
================ ============ ====================================================
ring macros      24           4 x 6 mW at full activity, the specification's figure
record macros    8            4 x 2 mW at full activity, the specification's figure
logic            20           estimate, below
total            52           74 mA on each rail at 0.7 V
================ ============ ====================================================

The logic figure is an estimate. About 12,000 flip-flops at 1.1 fJ of clock
energy a cycle (the TT Liberty of DFFHQNx1) take 14 mW at 1.06 GHz, and the
clock tree and the data logic at 15 % activity add about 6 mW. The power of
the workload run replaces it.

The estimate was far below the design as built. The workload power of run
full-7 was 133.5 mW on the 0.040 mm2 die (3.3 W/mm2), 191 mA on each rail,
and that of release 1.2's release run (release-1.2-3) 134.3 mW, 192 mA.

Each rail is fed from bumps on a 50 um square array, with the VSS array offset
by 25 um from the VDD array, and each pad is 16 um across. A pad lands on
each M7 strap of its rail that runs under it, over its whole length. At two
straps of each rail every 5.376 um, that is six straps. The static IR check
takes seven feed points on each of them, spread evenly over the 16 um of the
pad. Over the 248.40 x 155.52 um core, 5 columns and 3 rows of the bumps of
each rail fall on the block. Each rail is therefore fed by 15 bumps at 630
points, about 12.7 mA a bump.

The drop of the block alone must stay within 3 %. The drop of the chip from
its bumps to the pads comes on top of it, and chip integration must budget
for both.

M6 over the eastern ring pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

About 560 to 710 signals cross the eastern ring pair, and over a macro M6 is
their only horizontal layer. The pair is 84 um high, which gives 1,312 M6
tracks. Over the macros the grid holds 16.6 % of the M6 tracks for both
rails (hand-off track report of full-7), about 220 of them, and leaves about
1,090, so the crossing uses 51 to 65 % of the free tracks. The M6 share of
the grid over the macros therefore cannot grow much further. Where the IR map asks for
more metal, M7 takes it first, because few signals cross the ring row from
north to south.
