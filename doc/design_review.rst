Design review
=============

Before any design work, the requirements and the plan were read by reviewers
who had no part in the plan. They worked concrete cases through it step by
step (area and pins against the floorplan, timing budgets across boundaries
and corners, the clock, reset and power plans, and the block's own hazards),
recomputed its budgets and kept only the faults that they could show with a
failing case. Findings R1 to R15 come from the first reading. S1 to S6 come
from a later reading of the corrected plan. Every fix below is now part of
the interface specification and the plan.

Each finding is covered by a testbench run (named by its plusarg, for
example test=batches), a property of one of the two protocol models, or a
check of the signoff flow. The covering item must fail on the design without
the fix. The last column says whether that item exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 22 7

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A batch holds records 0 to 299 on a screen 60 tiles wide. The pass of
       tile 59 frees records 0 to 49, emit writes records 512 to 561 into
       their slots, and the pass of tile 60, which scans from the batch's
       first record, sends those new primitives. A stalled scan that the tail
       overtakes does the same.
     - serious
     - Each pass scans from the later of the tail and the batch start to the
       batch end. A record slot is credited to emit only after the tail and
       the lowest record that the scan in progress can still read
       (sc_scan_pos) have both passed it.
     - test=batches, test=backpressure, assertion "pass reads a record slot
       that emit has reused" in model/ring_messages.m and, cycle by cycle, in
       model/space_pipeline.m
     - planned
   * - R2
     - When the last pass of batch 1 (tile 2,039) completes, the tail moves on
       to record 300, the first of batch 2. Its last tile is lower, so it and
       the rest of batch 2 are freed before any of their passes.
     - serious
     - A completed pass frees records only up to its own batch end. The last
       pass of a batch frees the rest of that batch without the tile compare,
       and the completed tile is cleared for the next batch.
     - test=batches, assertion "pass misses a matching record of its batch"
       in model/ring_messages.m and model/space_pipeline.m
     - planned
   * - R3
     - In a batch of one primitive, the record is written while its last line
       still waits in a bank write queue behind reads. The first pass reads
       that slot three cycles later, gets the previous lap's line, which is a
       valid codeword, and sends a wrong vertex with no error.
     - serious
     - A record commits only when each of its lines is in its slot or has an
       L2 write response. Refill advances only on the bank write. Every line
       carries lap bits [13:10] of its line number, and a mismatch after
       correction makes the line uncorrectable.
     - test=batches, test=ecc, assertions "pass reads a line before its bank
       write" and "pass reads a line of another lap without an error" in
       model/ring_messages.m
     - planned
   * - R4
     - Once one line had spilled, every later line spilled too, so emit was
       held to the L2 write rate of 1 / 1.7 = 0.59 vertex a cycle with the
       window empty.
     - serious
     - A line goes to its slot whenever the slot is free, even while older
       lines wait in L2. Spilled lines are kept as at most four ranges that
       refill closes in order, and refill writes have a guaranteed share of
       bank cycles.
     - test=spill, which requires emit to return to one vertex a cycle once
       refill has closed the ranges
     - planned
   * - R5
     - The last primitive of a render pass is still in the compressor when
       the tiler's first pass is accepted three cycles later. It falls into
       the next batch, which at the end of a frame never runs.
     - serious
     - A batch holds the records committed when its first pass is accepted.
       tile_emit_idle is high only while no accepted vertex waits for its
       record to commit, and the tiler closes the last batch of a render pass
       only while it is high.
     - test=batches, whose scoreboard requires every primitive in exactly one
       batch
     - planned
   * - R6
     - rst_core_n falls with two W beats of a four-beat spill accepted. After
       reset, the next burst's beats complete the old burst, and stale B and R
       responses are taken as answers to new requests.
     - serious
     - Under rst_core_n alone the L2 port issues no new address, sends the
       remaining beats of every accepted burst with l2_wstrb zero and accepts
       every owed response. The core domain stays in reset until this drain
       is over.
     - test=resets, whose L2 model fails on a stray W beat or an unexpected
       B or R
     - planned
   * - R7
     - rst_ctrl_n falls between edges. At the next edge cfg_awready, still
       high, accepts a write while the register block clears, and cfg_bvalid
       drops without a handshake. A gated register holds setup_out_valid high
       through reset.
     - serious
     - The synchronized reset closes the domain's ports at the edge that
       registers it, and the logic behind them is reset one cycle later.
       Every clock gate is on while its domain is in reset. The AXI4-Lite
       master shares rst_ctrl_n.
     - test=resets, four-state reset simulation (no control output unknown
       after reset)
     - planned
   * - R8
     - A spill write gets SLVERR, and the refill returns the previous lap's
       line, a valid codeword. A DECERR read returns zeros, which are a
       codeword too.
     - serious
     - A write response other than OKAY sets write_failed in every record
       that the burst covers, and a read response other than OKAY makes the
       beat's line uncorrectable. Both count in L2_ERRORS, set IRQ_STATUS.L2
       and give setup_out_error. The lap bits expose a stale line.
     - test=spill, with a random-latency L2 model that answers SLVERR and
       DECERR, assertion "pass reads a line of another lap without an error"
       in model/ring_messages.m
     - planned
   * - R9
     - With 32 mW of macros, about 20 mW of logic and one feed point per
       bump, a mesh model over 25 offsets of the bump array read a static
       drop of 2.45 to 4.43 %, above 3 % at 12 offsets. Wider straps would
       take half the M6 tracks over the ring banks, where 560 to 710 signals
       must cross.
     - serious
     - Each bump feeds every M7 strap of its rail under its 16 um pad, and
       the grid is sized for the worst offset of the array (two bump rows
       over the block). The grid starts at a quarter of the M7 tracks and a
       sixth of the M6 tracks for both rails.
     - signoff ir check fed at the M7 straps under the pads of the worst
       offset, and the project's track-share report
     - planned
   * - R10
     - With the scanner alternating bank pairs every cycle and a record read
       of two cycles, a retire FIFO of four entries frees two records every
       three cycles.
     - serious
     - The retire FIFO has six entries, and the scanner reads aligned even
       and odd pairs (a scan that starts on an odd record uses one lane in
       its first cycle).
     - test=frees, which requires one free a cycle while the scanner is busy
     - planned
   * - R11
     - The divider outside the block puts clk_ctrl 31 to 88 ps behind
       clk_core. A core-to-control path of 36 ps fails hold for any delay
       above 27 ps, while an SDC with both edges aligned shows 27 ps of slack.
     - serious
     - clk_ctrl arrives 0 to 100 ps after clk_core at the ports, and the SDC
       states this window as early and late source latency on clk_ctrl.
     - signoff timing, sdc and slack checks (hold at both ends of the window,
       SS and FF)
     - planned
   * - R12
     - A 14-bit primitive ID, strip cut, end of primitive and end of pass do
       not fit in setup_out_side[15:0].
     - serious
     - setup_out_side keeps the input sideband's format, and
       setup_out_pass_end and setup_out_error are ports of their own.
     - test=strips, test=nomatch
     - planned
   * - R13
     - The newest record has no next record to end its lines, so the last
       primitive of a frame is never freed.
     - lesser
     - The lines of the newest committed record end at the committed line
       pointer (sm_committed_line).
     - test=batches, which requires STATUS.IDLE after the last pass of a
       frame, liveness "storage can empty" in model/ring_messages.m
     - planned
   * - R14
     - The shipped fakeram_256x128 model ORs each write into the old word and
       drives X without a chip enable, so every line is corrupt from the
       first wrap of the ring.
     - lesser
     - The project supplies its own simulation models of both macros.
     - test=workload, which runs through several wraps of the ring
     - planned
   * - R15
     - A one-cycle core event registered into the control domain is lost
       between control edges, and a command one control cycle long is seen
       twice in the core.
     - lesser
     - The counters stay in the core domain and the control domain reads them
       directly, setting an IRQ_STATUS bit when a counter has grown since its
       previous edge. A COMMAND reaches the core as one pulse, by toggle
       detection.
     - test=registers, test=ecc
     - planned
   * - S1
     - Records 0 to 199 form a batch, and record 0 covers every tile, so the
       tail stays at 0 until the last pass completes. The next batch's first
       pass, accepted as soon as that pass completes, scans from the tail
       through the old records and sends again those that hold its tile.
     - serious
     - Each batch has a start pointer, the previous batch's end, and a pass
       scans from the later of the start and the tail. Once the last pass of
       a batch is sent, the tail frees everything before that batch's end
       without the tile compare.
     - test=batches, assertion "pass reads a record of another batch" in
       model/ring_messages.m
     - planned
   * - S2
     - A 4,096-line L2 ring filled with 10-vertex strips of about 17 lines
       runs out of lines after about 240 primitives, while the record store
       still has room. Emit stalls, tile_emit_idle is low because a primitive
       is open, and tile_store_full is low because it reported only the
       record store, so emit and the tiler wait on each other.
     - serious
     - tile_store_full is also high while the lines in use are within 24
       lines of RING_SIZE or all four spill ranges are in use, and the tiler
       must then close the open batch. Every RING_SIZE setting (1,024 lines
       or more) holds the longest primitive of 24 lines.
     - test=spill (RING_SIZE of 4,096 lines, tiler closing batches only on
       tile_store_full), deadlock check and liveness "storage can empty" in
       model/ring_messages.m
     - planned
   * - S3
     - rst_core_n was the only reset of l2_master, which cleared only after
       it had received every owed response. At power-up its flip-flops hold
       arbitrary counts of owed responses, and after an L2 reset nothing is
       owed any more, so it waits forever.
     - serious
     - rst_l2_n, asserted at power-up and with every L2 reset and always
       together with rst_core_n, clears the L2 port at once. The drain is
       used only when rst_core_n is asserted alone.
     - test=resets in signoff gatesim (random and all-ones starts),
       four-state reset simulation
     - planned
   * - S4
     - A token beat at the end of every pass and a stop at each batch change
       keep setup below one vertex a cycle. A pass of 50 vertices reaches
       50/51.
     - serious
     - setup_out_pass_end is set on the last vertex of a pass, and a token
       beat is sent only for a pass with no match. The next batch's first
       pass is accepted and scanned while the previous batch is still being
       fetched and sent.
     - test=workload (FIGURE vertices_binned_per_cycle at least 1.0 over
       passes and batch changes), test=nomatch
     - planned
   * - S5
     - A spill write of line 20,000 gets SLVERR. If its record waits for an
       OKAY, no later record ever commits. If it commits, the stale line at
       that L2 address in a 16,384-line ring is exactly 16 laps older, has
       the same lap bits and decodes cleanly.
     - serious
     - A record commits on any write response. A response other than OKAY
       sets write_failed in every record whose lines the burst covers, and
       every vertex of such a record has setup_out_error high.
     - test=spill (RING_SIZE of 16,384 lines, SLVERR on a spill write),
       assertion "pass reads a line of another lap without an error" in
       model/ring_messages.m
     - planned
   * - S6
     - rst_core_n falls 300 ps before an edge while vtx_in_valid and
       vtx_in_ready are high. Gating ready from the asynchronous reset drops
       it inside the shader's setup window (ready must be stable 472 ps
       before the edge at the pin), and AXI logic that keeps running sees the
       same.
     - serious
     - Assertion is synchronized as well as release. The ports close from
       the registered reset, the L2 drain starts from it, and the logic is
       reset one cycle later.
     - test=resets (reset asserted 300 ps before an edge with valid and ready
       high), signoff timing port budgets and crossings check
     - planned

Checked and holding
-------------------

The reviewers also recomputed the macro and logic area against the outline,
the pins on each edge, the M6 tracks over the eastern ring pair, the SRAM read
stage, the first-vertex table, the ring bank load for strips and the size of
the (128,120) code, and found that they hold. The plan derives each of them
under Sizes and margins, where the bank load is also given for short
primitives, which use all four bank accesses of a cycle.
