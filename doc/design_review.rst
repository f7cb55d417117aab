Design review
=============

Before any design work, the requirements and the plan were read by reviewers
who had no part in the plan. They worked concrete cases through it step by
step (area and pins against the floorplan, timing budgets across boundaries
and corners, the clock, reset and power plans, and the hazards of the block),
recomputed its budgets and kept only the faults that they could show with a
failing case. Findings R1 to R15 come from the first reading, and S1 to S6
from a later reading of the corrected plan. Each fix below is now part of the
interface specification and the plan. T1 and T2 are gaps in the testbench
that were found when its runs were checked against this table, T3 is a gap
that gatesim found, and M24 is a mutant that survived because the RTL held
state that nothing read.

Each finding is covered by a testbench run (named by its plusarg, for
example test=batches), a property of one of the two protocol models, or a
check of the signoff flow. The covering item must fail on the design without
the fix. The last column says whether the items are in place and, if so,
whether they pass.

Status
------

Checks of the signoff flow are those of run full-7 (run record *Full passes
with sized clock gates and the slew-repairing ECO*) on the RTL of commit
d0c4c10. It ended in SIGNOFF PASS with 29 checks passed and none open. The
release run of commit 33d41c7 (run record *Release 1.0 run*), the last full
sign-off run, took the same RTL from a clean clone to GDS, ended in SIGNOFF
PASS and read the same figures. Figures of earlier runs are named where they
are given. Testbench runs are those of the same RTL and testbench, run as
signoff runs them, under Verilator with the default seed. You run both models
with make model, and the four-state reset simulation with make fourstate
(scripts/fourstate/run.sh).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check or run
     - Result
   * - signoff slack
     - Passes in full-7 and in the release run, with setup +5.6 ps at SS
       (func) and hold +5.5 ps at FF. signoff/pending is empty.
   * - signoff clocks
     - Passes in full-7 and in the release run, with a clock slew of 40.4 ps
       at TT (limit 60 ps) and a port skew of 45.4 ps for clk_core at SS
       (limit 47.2 ps)
   * - signoff electrical
     - Passes in full-7 and in the release run, with no pin over the slew
       limit. The ECO of full-7 added 4 buffers on the 112-load net whose 43
       pins read up to 0.369 ns in full-6.
   * - signoff gatesim
     - Passes in full-7 and in the release run, all 24 runs on the
       synthesized and the final netlist
   * - All other signoff checks, among them bench, mutants, coverage, equiv,
       rtl, crossings, sdc, ir, drc and lvs
     - Pass in full-7 and in the release run. lock passes in full-7. In the
       release run lock and record were not applicable (see the run record).
   * - Testbench runs
     - All pass in full-7's bench check. test=l2_errors passes also with
       seeds 2 to 7, 9 and 12 (+verilator+seed+N).
   * - Workload run
     - 1.000 written and 1.000 binned vertices per cycle (full-7)
   * - Latency run
     - 10 cycles (full-7), one more than planned, for the record data
       register that closure added in front of the tile test
   * - signoff coverage, all runs together
     - 99.2 % of the lines and 98.1 % of the branches of the RTL (full-7)
   * - model/ring_messages.m
     - 4,134,959 states explored with no error in 49 s
   * - model/space_pipeline.m
     - 8,259,138 states explored with no error in 163 s
   * - Four-state reset simulation
     - Passes in full-7 and in the release run, with 23 control outputs
       known in 420 samples after reset

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 22 12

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
     - test=batches (passes that free slots while emit goes on),
       test=backpressure, assertion "pass reads a record slot that emit has
       reused" in model/ring_messages.m and, cycle by cycle, in
       model/space_pipeline.m
     - in place, passes
   * - R2
     - When the last pass of batch 1 (tile 2,039) completes, the tail moves on
       to record 300, the first of batch 2. Its last tile is lower, so it and
       the rest of batch 2 are freed before any of their passes.
     - serious
     - A completed pass frees records only up to the end of its batch. The last
       pass of a batch frees the rest of that batch without the tile compare,
       and the completed tile is cleared for the next batch.
     - test=batches, assertion "pass misses a matching record of its batch" in
       model/ring_messages.m
     - in place, passes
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
     - test=batches, test=ecc, the L2 model of every run, which fails on a read
       of a line before its write response, assertions "pass reads a line before
       its bank write", "pass reads a line of another lap" and "line read from
       L2 before its write response" in model/ring_messages.m
     - in place, passes
   * - R4
     - Once one line had spilled, every later line spilled too, so emit was
       held to the L2 write rate of 1 / 1.7 = 0.59 vertex a cycle with the
       window empty.
     - serious
     - A line goes to its slot whenever the slot is free, even while older
       lines wait in L2. Spilled lines are kept as at most four ranges that
       refill closes in order, and refill writes have a guaranteed share of
       bank cycles.
     - test=spill, where lines go to their slots while older lines wait in L2,
       each checked against its codeword, and test=workload, which measures
       the emit rate while refill closes a spill range (see T1). No model
       property covers the rate.
     - in place, passes
   * - R5
     - The last primitive of a render pass is still in the compressor when
       the tiler's first pass is accepted three cycles later. It falls into
       the next batch, which at the end of a frame never runs.
     - serious
     - A batch holds the records committed when its first pass is accepted.
       tile_emit_idle is high only while no accepted vertex waits for its
       record to commit, and the tiler closes the last batch of a render pass
       only while it is high.
     - test=batches, whose scoreboard requires each primitive in exactly one
       batch. Every run fails if tile_emit_idle is high while a primitive is
       open.
     - in place, passes
   * - R6
     - rst_core_n falls with two W beats of a four-beat spill accepted. After
       reset, the next burst's beats complete the old burst, and stale B and R
       responses are taken as answers to new requests.
     - serious
     - Under rst_core_n alone the L2 port issues no new address, sends the
       remaining beats of each accepted burst with l2_wstrb zero and accepts
       each owed response. The core domain stays in reset until this drain
       is over.
     - test=reset_core, whose L2 model fails on a new address or a data beat
       after rst_core_n, a beat with l2_wstrb zero outside a drain, or ports
       that reopen with responses still owed. Two of its three core resets fall
       in mid-traffic. In the one of rst_core_n alone the W channel is held,
       so that data beats are owed, and the run fails unless the drain sends
       them with l2_wstrb zero (8 beats at the default seed).
     - in place, passes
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
     - test=reset_ctrl (rst_ctrl_n between edges during an AXI4-Lite write and
       read, and rst_fabric_n with beats in flight), test=reset_core (see
       T2), four-state reset simulation (no control output unknown in or
       after reset)
     - in place, passes. The four-state simulation passes in full-7.
   * - R8
     - A spill write gets SLVERR, and the refill returns the previous lap's
       line, a valid codeword. A DECERR read returns zeros, which are a
       codeword too.
     - serious
     - A write response other than OKAY sets write_failed in each record
       that the burst covers, and a read response other than OKAY makes the
       beat's line uncorrectable. Both count in L2_ERRORS, set IRQ_STATUS.L2
       and give setup_out_error. The lap bits expose a stale line.
     - test=l2_errors, whose random-latency L2 model answers SLVERR or DECERR to
       8 % of write bursts, SLVERR to 8 % of read bursts and zeros for stale
       lines, and which checks setup_out_error, L2_ERRORS, IRQ_STATUS.L2 and the
       stale line counted as uncorrectable. model/ring_messages.m leaves out L2
       errors.
     - in place, passes at the default seed and at seeds 2 to 7, 9 and 12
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
     - signoff ir check fed at the M7 straps under the pads of the worst offset,
       and the grid-tracks check (scripts/grid_tracks.tcl), which fails when
       the grid holds more than 45 % of the M6 tracks over the macros
     - passes in full-7 and in the release run with a static drop of 2.48 %
       on VDD and 1.94 % on VSS, against 3 %, with M6 straps of 0.416 um and
       two M7 straps of each rail a pitch. Over the core the grid holds 8.2
       to 8.3 % of the M6 and 20.7 to 20.9 % of the M7 tracks of each rail,
       and over the macros 16.6 % of the M6 tracks for both rails (hand-off
       track report of full-7, read the same in the release run). Full-3
       passed with 2.50 % and 1.96 %, and full-2 missed with 4.89 % and
       4.39 %.
   * - R10
     - With the scanner alternating bank pairs every cycle and a record read
       of two cycles, a retire FIFO of four entries frees two records every
       three cycles.
     - serious
     - The retire FIFO has six entries, and the scanner reads aligned even
       and odd pairs (a scan that starts on an odd record uses one lane in
       its first cycle).
     - test=batches, whose burst of frees requires at least 0.85 free per cycle,
       with the scanner idle; assertions "retire reads wait two cycles running"
       and "retire FIFO overflows" in model/space_pipeline.m, which runs the
       six-entry FIFO against the scanner cycle by cycle
     - in place, passes
   * - R11
     - The divider outside the block puts clk_ctrl 31 to 88 ps behind
       clk_core. A core-to-control path of 36 ps fails hold for any delay
       above 27 ps, while an SDC with both edges aligned shows 27 ps of slack.
     - serious
     - clk_ctrl arrives 0 to 100 ps after clk_core at the ports. The SDC adds
       the window to the uncertainty of the crossings that it can hurt, hold
       from clk_core to clk_ctrl and setup from clk_ctrl to clk_core, because
       a source latency on a generated clock would replace the measured one.
     - constraints/func.sdc (100 ps on top of the hold and setup
       uncertainty of those crossings), and the signoff sdc and slack checks
       at SS and FF
     - in place. The sdc and slack checks pass in full-7 and in the release
       run (setup +5.6 ps at SS, hold +5.5 ps at FF).
   * - R12
     - A 14-bit primitive ID, strip cut, end of primitive and end of pass do
       not fit in setup_out_side[15:0].
     - serious
     - setup_out_side keeps the format of the input sideband, and
       setup_out_pass_end and setup_out_error are separate ports.
     - test=strips (strip cuts), test=batches (token beats of passes with no
       match). The scoreboard of every run compares setup_out_side,
       setup_out_pass_end and setup_out_error.
     - in place, passes
   * - R13
     - The newest record has no next record to end its lines, so the last
       primitive of a frame is never freed.
     - lesser
     - The lines of the newest committed record end at the committed line
       pointer (sm_committed_line).
     - test=batches, which like every run requires STATUS.IDLE with no record in
       use after the last pass, liveness "storage can empty" in
       model/ring_messages.m
     - in place, passes
   * - R14
     - The shipped fakeram_256x128 model ORs each write into the old word and
       drives X without a chip enable, so every line is corrupt from the
       first wrap of the ring.
     - lesser
     - The project supplies simulation models of both macros.
     - test=workload, which runs through several wraps of the ring. Every run
       uses the macro models of the project.
     - in place, passes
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
     - in place, passes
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
     - test=batches (a record over every tile holds the tail), assertion "pass
       reads a record of another batch" in model/ring_messages.m and
       model/space_pipeline.m
     - in place, passes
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
     - test=ring_full (1,024-line ring, fails if tile_store_full never rises),
       test=spill (RING_SIZE of 4,096 lines, tiler closing the open batch on
       tile_store_full), deadlock check, invariant "lines in use within the
       ring" and liveness "storage can empty" in model/ring_messages.m
     - in place, passes
   * - S3
     - rst_core_n was the only reset of l2_master, which cleared only after
       it had received every owed response. At power-up its flip-flops hold
       arbitrary counts of owed responses, and after an L2 reset nothing is
       owed any more, so it waits forever.
     - serious
     - rst_l2_n, asserted at power-up and with every L2 reset and always
       together with rst_core_n, clears the L2 port at once. The drain is
       used only when rst_core_n is asserted alone.
     - test=reset_core (rst_l2_n with rst_core_n in its third reset) in signoff
       gatesim (random and all-ones starts), four-state reset simulation
     - in place. The four-state simulation passes in full-7 and in the
       release run. gatesim passes 24 of 24 in both, on the synthesized and
       the final netlist.
       In full-3 test=batches at seed 2 on the synthesized netlist failed.
       The cause was the priority of the refill pointer in the space manager
       (fixed in d0c4c10), not the reset.
   * - S4
     - A token beat at the end of every pass and a stop at each batch change
       keep setup below one vertex a cycle. A pass of 50 vertices reaches
       50/51.
     - serious
     - setup_out_pass_end is set on the last vertex of a pass, and a token
       beat is sent only for a pass with no match. The next batch's first
       pass is accepted and scanned while the previous batch is still being
       fetched and sent.
     - test=workload (FIGURE vertices_binned_per_cycle over whole batches of up
       to four passes, so that pass ends and batch changes count), test=batches
       (a token beat only for a pass with no match)
     - in place, passes with 1.000 binned vertices per cycle
   * - S5
     - A spill write of line 20,000 gets SLVERR. If its record waits for an
       OKAY, no later record ever commits. If it commits, the stale line at
       that L2 address in a 16,384-line ring is exactly 16 laps older, has
       the same lap bits and decodes cleanly.
     - serious
     - A record commits on any write response. A response other than OKAY
       sets write_failed in every record whose lines the burst covers, and
       every vertex of such a record has setup_out_error high.
     - test=l2_errors (RING_SIZE of 4,096 lines, SLVERR or DECERR on 8 % of
       spill writes), whose scoreboard requires setup_out_error on every vertex
       of a record that such a burst covers. No run uses a 16,384-line ring, and
       model/ring_messages.m leaves out L2 errors.
     - in place, passes at the default seed and at seeds 2 to 7, 9 and 12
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
     - test=reset_core (rst_core_n asserted 342 ps before an edge at which
       vtx_in_valid, vtx_in_ready, setup_out_valid and setup_out_ready are
       all high, once alone and once with rst_l2_n, and once with the source
       stopped), test=reset_ctrl (rst_ctrl_n between edges, once during a
       write response and a read, once before an edge that takes a write
       address, write data and a read address, and once before a core edge
       that takes a vertex and a setup beat), signoff timing port budgets
       (constraints/func.sdc) and crossings check
     - in place. Both runs pass. The crossings and slack checks pass in
       full-7 and in the release run.
   * - T1
     - No run measured the emit rate while refill closes the spill ranges, so
       a design that holds emit while any range is open, the failure of R4,
       passed every run. Mutant 99, which lets a refill write take its bank
       from the reads at once, survived, and no run could show whether it
       slows emit.
     - serious
     - test=workload holds the tiler once, with RING_SIZE at 4,096 lines,
       until the window is full and 64 lines have spilled, stops the shader
       and starts it again when the first line comes back from L2. From then
       to the last R beat emit must take one vertex a cycle while setup
       reads leave it the bank accesses, and 0.7 in any case. Over the 1,500
       cycles after it both ways must reach one vertex a cycle. The interface
       specification states the rate (Rate during refill).
     - test=workload, seen to fail on a copy of space_manager that holds
       every line bound for its slot while a spill range is open (14
       vertices in 182 cycles of refill)
     - in place, passes with 190 vertices in 190 cycles of refill (10 binned,
       read from L2), and 1,500 written and 1,500 binned in the 1,500 cycles
       after it. Mutant 99 still survives (see Mutants).
   * - T2
     - No run asserted a reset while vtx_in_valid and vtx_in_ready, or
       setup_out_valid and setup_out_ready, were both high, so a design that
       closes the core ports from the raw reset input, or stops the core
       domain under rst_ctrl_n or rst_fabric_n, passed.
     - serious
     - Each reset is asserted 342 ps before a core edge that takes a vertex
       and a setup beat. In test=reset_core that is rst_core_n alone, with W
       beats owed that the drain must send with l2_wstrb zero, and rst_core_n
       with rst_l2_n. In test=reset_ctrl it is rst_fabric_n and rst_ctrl_n,
       each alone for 20 cycles of its clock. vtx_in_ready and
       setup_out_valid must still be high just before that edge, and the core
       must take vertices and send beats after the other domain's ports have
       closed. The first access after each reset ends must be served. This
       covers a vertex and a tile pass, a register read and write at the
       fourth control edge, and a fabric beat.
     - test=reset_core and test=reset_ctrl, seen to fail on a copy of
       reset_sync whose port enable is gated by the reset input, and on a
       copy whose setup slice opens only with the control ports
     - in place, passes (8 W beats drained, 10 vertices and 2 beats under
       rst_fabric_n, and 14 and 4 under rst_ctrl_n)
   * - T3
     - The only spill range closes in the cycle in which a new range is
       entered. Refill then restarts from an entry of the range table that
       holds no range. From a stale value behind the tail it reads L2 lines
       that were never spilled, and from one ahead of it refill stops and the
       binner reads the range from L2 pass after pass. The bench's traffic
       never reached this cycle, so only gatesim from random starts saw it.
     - serious
     - A new range now takes priority over the close, so refill starts at
       it (commit d0c4c10, run record *Refill priority: a spill range
       created as the last one closes*). The bench seeds its
       traffic from ``+seed``, and test=batches runs at seed 113, which
       reaches the coincidence. Once emit is idle and every line in use has
       its slot, STATUS must show no spill range in use within 2,048 cycles.
     - test=batches +seed=113, seen to fail on the space manager of
       d0c4c10^ at core cycle 1462 (L2 read of slot 144 never written) from
       a zero start, and at cycle 5485 (a spill range still in use) from a
       random start
     - in place, passes (spill ranges empty 64 cycles after emit goes idle)
   * - M24
     - Mutant 24 held vertex_decompressor window_first[1] at 1 and survived.
       The flag was moved along the window but never read, because record
       starts come from the descriptor queue.
     - lesser
     - The flag was dead state. It was removed from vertex_decompressor and
       line_fetcher in commit f193655.
     - signoff mutants, which can no longer draw it
     - removed

Checked and holding
-------------------

The reviewers also recomputed the macro and logic area against the outline,
the pins on each edge, the M6 tracks over the eastern ring pair, the SRAM read
stage, the first-vertex table, the ring bank load for strips and the size of
the (128,120) code, and found that they hold. The plan derives each of them
under Sizes and margins, where the bank load is also given for short
primitives, which use all four bank accesses of a cycle.

Mutants
-------

The signoff mutant check draws 30 mutants over all modules and 20 in control
logic, and needs 26 and 14 of them caught. On the current RTL (commit
d0c4c10) with the testbench of T1, T2 and T3 the bench catches 28 of 30 and
18 of 20 in runs full-4, full-7 and the release run, as it did in run
full-2 on the frozen RTL. The draw follows the RTL.
The numbers in the table are therefore those of the current run, while
mutants 3, 5, 9 and 19 below were drawn on earlier RTL. The proof that
replaces a mutant which changes no output did not run, because yosys-abc
stops on an internal assertion (Abc_ObjAddFanin). The equivalent mutants in
the table below therefore still count as survivors.

Mutant 3 made the line fetcher take a stale end line as the limit of a record
whose end was not yet known. The first two lines of the record were then read
a cycle late when the record came on the odd lane, and the first vertex of a
pass that opens on an odd record took 11 cycles instead of 10. That is within
the bound of 11, but a scan that starts on an odd record reads it in its first
cycle (Floe-GSO plan, First vertex of a pass). test=latency therefore now
fails when a pass that opens on an odd record takes longer than one that opens
on an even record.

Mutant 9 inverted bit 0 of the start of the fourth spill range in the test of
the second read lane. When that range starts on an odd line, a pair whose
second line is the first spilled one reads that line from its slot, which
still holds a line of the previous lap. test=spill and test=l2_errors now
build four ranges from the case. A batch frees records in three steps, and the
fill overflows the window after each step. L2 takes no read address meanwhile,
so refill closes no range. Each range must start exactly 1,024 lines after the
tail, STATUS must show four ranges and tile_store_full must be high, and the
tiler then closes the batch. The first pass of the next batch opens on a
record that reads the last on-chip line and the first line of the fourth range
as one pair, and its vertices must come out without setup_out_error.

Two survivors of an earlier bench were caught the same way. Mutant 5 left
cfg_arready high after a read was accepted. The control monitor now requires
cfg_awready, cfg_wready and cfg_arready low from the handshake until the
response is taken, because the slave accepts one write and one read at a time.
Mutant 19 left the vertex input slice out of tile_emit_idle. Every core
monitor now fails when tile_emit_idle is high two to four cycles after a vertex
handshake, which allows the flag one cycle to register it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 42 20

   * - Mutant
     - Change
     - Why it survives
     - Answer
   * - 1
     - vertex_decompressor, bit 2 of window_count stuck at 0 in the refill
       offset of window entry 0, in lane group 6 (bits 90 to 104 of a chunk)
     - Entry 0 takes a refill only when the window is empty, and bit 2 of
       the count is then 0 anyway. In every other state entry 0 keeps its
       chunk. A yosys proof of vertex_decompressor against the changed copy
       (equiv_make, equiv_simple) finds every register and output equal.
       The same change on entry 4, where a window of four chunks takes one
       more, fails all twelve runs.
     - none, equivalent
   * - 2
     - line_packer, queue entry 4 takes line 0 as well in every cycle in which
       the encoders load
     - Entry 4 gets a new line only in a cycle without a load, because the
       packer pushes only with three or fewer lines queued. A load pops two
       lines, so entry 4 is empty after it and is rewritten before it is
       read again.
     - none, equivalent
   * - 95
     - tile_scanner loads d_x in every cycle
     - d_x is read only while d_valid is set, in the cycle after a record
       read is issued, and it is loaded in that read cycle either way.
     - none, no output changes
   * - 99
     - ring_store gives a refill write the bank at once instead of after
       three cycles of reads
     - Only the timing of binner reads during refill changes, and the
       specification orders refill writes against emit writes only. Emit is
       not slowed, because with the mutant test=workload took 189 vertices in
       189 cycles of refill. While refill runs the binner waits mostly on lines
       from L2 (11 binned in those cycles), so a read and a refill write
       seldom meet in one bank.
     - none, timing the specification leaves free
