Floe-GSO plan
=============

Floe-GSO is the geometry-shader output ring of the GPU, one flat block,
``floe_gso``, on ASAP7 with M8 and M9 removed. Its core clock runs at
1.06 GHz. What the ports and registers do is given in doc/interface.rst. This
page gives the clocks, the units and the signals between them, the pipeline,
the memories and the floorplan, with the sizes and margins derived.

Clocks and resets
-----------------

============ ======================== ======== ===================================
Clock        func                     shift    Domain
============ ======================== ======== ===================================
clk_core     943.4 ps                 5 ns     every unit but the two below
clk_ctrl     1,886.8 ps, core / 2     5 ns     reg_block AXI4-Lite side
clk_fabric   1,000 ps, asynchronous   5 ns     fabric_pipeline
============ ======================== ======== ===================================

clk_ctrl is a generated clock (divide by 2) of clk_core, defined on its own
port, so paths between the two are timed as synchronous. Its arrival window
of 0 to 100 ps after clk_core is given as early and late source latency.
A core event is counted in the core domain until a control edge samples it,
and a control command is a toggle that the core domain turns into one pulse.
No path joins clk_fabric to the other clocks.

Each domain has one ``reset_sync`` (two flip-flops, assertion and release
both synchronized, bypassed by the reset port in test_mode). Its output
closes the domain's ports at once, and a third flip-flop resets the logic one
cycle later. Every other flip-flop takes a synchronous reset, because ASAP7
has no scan flip-flop with an asynchronous reset. rst_l2_n has its own
synchronizer in the core domain and clears ``l2_master`` alone. The core
domain's logic reset is held while ``l2_master`` drains.

Units
-----

Data flows north to south into the ring and west to east out of it.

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

Signals between the parts
-------------------------

The write path (vtx_in_slice to secded_encoder), the storage
(ring_store, record_store, space_manager, l2_master) and the read path
(tile_scanner to setup_out_slice) meet on the signals below. Line numbers are
15 bits and record numbers 10 bits, both wrapping, and every comparison
between them is made relative to the tail. All are clk_core signals.

Write path to storage
~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================================
Signal             Dir   Width Meaning
================== ===== ===== ==============================================================
wr_line_valid      out   2     Lines offered; lane 1 only with lane 0, lane 0 is older
wr_line_ready      in    1     Both offered lines are taken
wr_line_num        out   15    Line number of lane 0; lane 1 is the next line
wr_line_word0      out   128   Codeword of lane 0
wr_line_word1      out   128   Codeword of lane 1
wr_rec_valid       out   1     A record is offered, after all its lines were taken
wr_rec_ready       in    1     The record is taken
wr_rec_data        out   63    Record bits [62:0]; write_failed is the storage's
wr_rec_lines       out   5     Number of lines of the primitive, 2 to 24
wr_busy            out   1     An accepted vertex has no record taken yet
================== ===== ===== ==============================================================

Read path and storage
~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ==============================================================
Signal             Dir   Width Meaning
================== ===== ===== ==============================================================
rec_rd_valid       out   1     The scanner reads a record pair this cycle
rec_rd_pair        out   1     0: banks 0 and 1, 1: banks 2 and 3
rec_rd_row         out   7     Row of both banks
rec_rd_data0       in    64    Record 4 * row + 2 * pair, one cycle later
rec_rd_data1       in    64    Record 4 * row + 2 * pair + 1, one cycle later
sm_tail            in    10    Oldest unfreed record
sm_committed       in    10    Next record to commit
sm_committed_line  in    15    Line after the last line of the newest committed record
sc_scan_active     out   1     A pass is being scanned
sc_scan_pos        out   10    Lowest record that the scan in progress can still read
lr_valid           out   2     Line reads; lane 1 only with lane 0, lane 1 reads the next
                               line of the same record
lr_line            out   15    Line number of lane 0
lr_ready           in    2     Lanes taken; lane 1 only with lane 0
lr_rvalid          in    2     Read data of the lanes taken one cycle earlier
lr_rline0          in    15    Line number of lane 0 data
lr_rword0          in    128   Codeword of lane 0
lr_rword1          in    128   Codeword of lane 1
lr_rerror          in    2     The line came from L2 with a response other than OKAY
pd_valid           out   1     A pass is complete: every line read of it was taken
pd_tile            out   11    Its tile index
pd_last            out   1     It was the last pass of its batch
pd_batch_end       out   10    Record after the last record of its batch
================== ===== ===== ==============================================================

A pass is complete once its last line read has been taken, so the storage can
free the records whose last_tile is at most pd_tile and that lie before
pd_batch_end. Records before the batch end of a pass with pd_last set are
freed without a tile compare. A record slot is credited to emit only once
both the tail and sc_scan_pos have passed it.

Status and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

================== ============ ===== ========================================================
Signal             From         Width Meaning
================== ============ ===== ========================================================
cfg_ring_base      reg_block    20    RING_BASE[31:12], core copy
cfg_ring_log2      reg_block    3     RING_SIZE, 0 to 4
cfg_tiles_x_m1     reg_block    6     TILES.X_M1, core copy
cfg_tiles_y_m1     reg_block    5     TILES.Y_M1, core copy
cfg_tile_shift     reg_block    2     TILES.SIZE, 0 to 2
cmd_clear          reg_block    1     One-cycle pulse: clear counters
cmd_inject         reg_block    1     One-cycle pulse: inject into the next line
cmd_inject_double  reg_block    1     With cmd_inject: two bits
cfg_inject_bit     reg_block    7     INJECT_BIT
ecc_corrected      decoders     2     Corrected line, per lane, one-cycle pulses
ecc_uncorrectable  decoders     2     Uncorrectable line, per lane
l2_error           l2_master    1     Response other than OKAY, one per response
sm_status          space_mgr    14    [9:0] records in use, [10] idle, [13:11] spill ranges
================== ============ ===== ========================================================

Pipeline
--------

First vertex of a pass
~~~~~~~~~~~~~~~~~~~~~~

The first vertex of a pass is offered 9 cycles after the request is accepted,
when the first record matches and its lines are on chip. Two cycles of the
11-cycle bound are spare, and any stage added in closure is paid from them.

===== ===========================================================
Cycle Stage
===== ===========================================================
0     tile_req_valid and tile_req_ready high
1     request register
2     record address to the record banks
3     record data, tile test, match register
4     line addresses, bank select, ring read
5     line data, syndrome
6     correction, lap check
7     unpack the first vertex
8     fixed point to single precision
9     output slice register, setup_out_valid high
===== ===========================================================

Recycle loop
~~~~~~~~~~~~

The tail frees at most one record per cycle. A retire FIFO of six entries
holds last_tile and first_line of the records after the tail. In one cycle the
head entry's last_tile is compared with the completed tile, the tail is
compared with the drain end and with the batch end of the last completed pass,
the tail advances and the line tail takes the next record's first_line (for
the newest committed record, sm_committed_line). This loop is a single-cycle
register-to-register path with no timing exception. The retire FIFO is
refilled two records at a time from the record bank pair that the scanner is
not reading in that cycle. The credit to emit is registered after the loop.

Throughput
~~~~~~~~~~

A vertex after the first takes 184 to 229 bits, about 1.7 lines. Writing and
reading one vertex per cycle each therefore needs about 3.4 of the four bank
accesses in each cycle. Reads go first, and the per-bank write queues absorb
the conflicts. The line packer can produce three lines in the cycle that ends
a primitive, but the encoders take two a cycle, so a line queue of six
entries sits between them and the packer stalls only when it has no room for
three.
