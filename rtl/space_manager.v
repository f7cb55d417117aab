// Ring space manager

module space_manager (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   cfg_ring_log2,

  input  wire [1:0]   wr_line_valid,
  output wire         wr_line_ready,
  input  wire [14:0]  wr_line_num,
  input  wire         wr_rec_valid,
  output wire         wr_rec_ready,
  input  wire [62:0]  wr_rec_data,
  input  wire [4:0]   wr_rec_lines,
  input  wire         wr_busy,

  output wire [1:0]   line_write,
  output wire [1:0]   spill_push,
  input  wire [3:0]   queue_ready,
  input  wire [3:0]   queue_pending,
  input  wire [59:0]  queue_oldest_line,
  input  wire         spill_room,
  input  wire         spill_oldest_valid,
  input  wire [14:0]  spill_oldest_line,
  input  wire         write_fail_valid,
  input  wire [14:0]  write_fail_line,
  input  wire [2:0]   write_fail_length,

  output wire         record_write_valid,
  output wire [9:0]   record_write_number,
  output wire [62:0]  record_write_data,
  output wire         failed_write_valid,
  output wire [9:0]   failed_write_number,
  output wire         retire_rd_valid,
  output wire         retire_rd_pair,
  output wire [6:0]   retire_rd_row,
  input  wire [63:0]  retire_rd_data0,
  input  wire [63:0]  retire_rd_data1,

  input  wire         rec_rd_valid,
  input  wire         rec_rd_pair,
  output wire [9:0]   sm_tail,
  output wire [9:0]   sm_committed,
  output wire [14:0]  sm_committed_line,
  input  wire         sc_scan_active,
  input  wire [9:0]   sc_scan_pos,
  input  wire [14:0]  lr_line,
  output wire [1:0]   lr_spilled,
  input  wire         pd_valid,
  input  wire [10:0]  pd_tile,
  input  wire         pd_last,
  input  wire [9:0]   pd_batch_end,

  output reg          refill_request_valid,
  output reg  [14:0]  refill_request_line,
  output reg  [2:0]   refill_request_length,
  input  wire         refill_request_ready,
  input  wire         refill_done,
  input  wire [14:0]  refill_done_next,
  output wire [14:0]  line_tail,
  input  wire         refill_oldest_valid,
  input  wire [14:0]  refill_oldest_line,
  input  wire         refill_held,
  input  wire [14:0]  refill_held_line,

  input  wire         rd_busy,
  input  wire         storage_quiet,
  output reg          tile_emit_idle,
  output reg          tile_store_full,
  output reg  [13:0]  sm_status
);

  // Ring size
  wire [2:0]  ring_log2 = (cfg_ring_log2 > 3'd4) ? 3'd4 : cfg_ring_log2;
  wire [15:0] ring_size = 16'd1024 << ring_log2;

  // Record pointers
  reg [9:0]  record_head;
  reg [9:0]  record_committed;
  reg [9:0]  record_tail;
  reg [9:0]  tail_next;
  reg [9:0]  record_credit;

  // Line pointers
  reg [14:0] line_head;
  reg [14:0] committed_line;
  reg [14:0] tail_line;

  // Lines in use from the credited tail (window) and from the oldest line
  // that still holds its L2 location (ring); both lag the loop
  reg [14:0] credit_early;
  reg [14:0] credit_step;
  reg [14:0] window_used;
  reg [14:0] floor_source;
  reg [14:0] floor_early;
  reg [14:0] floor_step;
  reg [14:0] ring_used;

  // Spill ranges, oldest first
  reg [14:0] range_start [0:3];
  reg [14:0] range_start_before [0:3];
  reg [14:0] range_finish [0:3];
  reg [14:0] range_finish_before [0:3];
  reg [2:0]  range_count;
  reg [14:0] refill_next;
  reg [4:0]  refill_in_flight;

  // Records waiting to commit, by end line
  reg [14:0] commit_end [0:3];
  reg [1:0]  commit_read;
  reg [1:0]  commit_write;
  reg [2:0]  commit_count;

  // Failed write bursts waiting for their records
  reg [14:0] fail_first [0:3];
  reg [14:0] fail_end [0:3];
  reg [2:0]  fail_count;

  // Retire FIFO and its pair read
  reg [10:0] retire_tile [0:5];
  reg [14:0] retire_line [0:5];
  reg [2:0]  retire_count;
  reg [9:0]  load_next;
  reg        load_lane0;
  reg        load_lane1;

  // Freeing bounds
  reg        done_valid;
  reg [10:0] done_tile;
  reg        done_last;
  reg [9:0]  done_end;
  reg        completed_valid;
  reg [10:0] completed_tile;
  reg [9:0]  free_end;
  reg        drain_active;
  reg [9:0]  drain_end;

  integer index;

  assign sm_tail = record_tail;
  assign sm_committed = record_committed;
  assign sm_committed_line = committed_line;
  assign line_tail = tail_line;

  // Incoming lines

  // A line goes to its slot while the slot is free, otherwise to L2
  reg         slot_free0;
  reg         slot_free1;
  reg         ring_room1;
  reg         ring_room2;
  wire        lane0 = wr_line_valid[0];
  wire        lane1 = wr_line_valid[1];
  wire        to_ring0 = lane0 & slot_free0;
  wire        to_ring1 = lane1 & slot_free1;
  wire        to_spill0 = lane0 & !slot_free0;
  wire        to_spill1 = lane1 & !slot_free1;
  wire        any_spill = to_spill0 | to_spill1;
  wire [1:0]  bank0 = wr_line_num[1:0];
  wire [1:0]  bank1 = wr_line_num[1:0] + 2'd1;
  wire [14:0] line_before = wr_line_num - 15'd1;
  wire [14:0] line_after = wr_line_num + 15'd1;

  // A spill extends the newest range when it starts at that range's end;
  // the newest bounds are kept in registers of their own for this compare
  reg  [14:0] newest_finish;
  reg  [14:0] newest_finish_before;
  reg         ranges_full;
  reg  [2:0]  ranges_allocated;
  wire        range_extends = (ranges_allocated != 3'd0)
                            & (to_spill0 ? (newest_finish == wr_line_num) : (newest_finish_before == wr_line_num));

  wire [15:0] ring_used_wide = {1'b0, ring_used};
  wire        ring_room = lane1 ? ring_room2 : ring_room1;
  wire        queues_room = (!to_ring0 | queue_ready[bank0]) & (!to_ring1 | queue_ready[bank1]);
  wire        spill_ok = !any_spill | (spill_room & (range_extends | !ranges_full));

  assign wr_line_ready = !rst & ring_room & queues_room & spill_ok;

  wire        line_accept = lane0 & wr_line_ready;
  wire [1:0]  accepted = line_accept ? (lane1 ? 2'd2 : 2'd1) : 2'd0;
  wire        spill_accept = line_accept & any_spill;
  wire [14:0] first_spilled = to_spill0 ? wr_line_num : line_after;
  wire [14:0] first_spilled_before = to_spill0 ? line_before : wr_line_num;
  wire [14:0] spill_finish = lane1 ? wr_line_num + 15'd2 : line_after;
  wire [14:0] spill_finish_before = lane1 ? line_after : wr_line_num;

  assign line_write = line_accept ? {to_ring1, to_ring0} : 2'b00;
  assign spill_push = line_accept ? {to_spill1, to_spill0} : 2'b00;

  // Window and ring counts from registered steps of the tails; the three
  // possible sums are formed ahead so that the accept only selects one
  wire [14:0] refill_age = refill_oldest_line - tail_line;
  wire [14:0] held_age = refill_held_line - tail_line;
  wire        refill_older = refill_oldest_valid & refill_age[14];
  wire        held_older = refill_held & held_age[14];
  wire [14:0] held_against_refill = refill_held_line - refill_oldest_line;
  wire [14:0] oldest_read = (held_older & (!refill_older | held_against_refill[14])) ? refill_held_line : refill_oldest_line;

  wire [14:0] window_base = window_used - credit_step;
  wire [14:0] ring_base = ring_used - floor_step;
  wire [14:0] window_plus1 = window_base + 15'd1;
  wire [14:0] window_plus2 = window_base + 15'd2;
  wire [14:0] ring_plus1 = ring_base + 15'd1;
  wire [14:0] ring_plus2 = ring_base + 15'd2;
  wire [14:0] head_plus1 = line_head + 15'd1;
  wire [14:0] head_plus2 = line_head + 15'd2;
  wire [14:0] window_next = (accepted == 2'd2) ? window_plus2 : (accepted == 2'd1) ? window_plus1 : window_base;
  wire [14:0] ring_next = (accepted == 2'd2) ? ring_plus2 : (accepted == 2'd1) ? ring_plus1 : ring_base;

  always @(posedge clk) begin
    if (rst) begin
      line_head <= 15'd0;
      credit_early <= 15'd0;
      credit_step <= 15'd0;
      window_used <= 15'd0;
      floor_source <= 15'd0;
      floor_early <= 15'd0;
      floor_step <= 15'd0;
      ring_used <= 15'd0;
    end else begin
      line_head <= (accepted == 2'd2) ? head_plus2 : (accepted == 2'd1) ? head_plus1 : line_head;
      credit_early <= tail_line;
      credit_step <= tail_line - credit_early;
      window_used <= window_next;
      floor_source <= (refill_older | held_older) ? oldest_read : tail_line;
      floor_early <= floor_source;
      floor_step <= floor_source - floor_early;
      ring_used <= ring_next;
    end
  end

  // Room flags for the next cycle, from the count it will have
  wire [15:0] ring_limit1 = ring_size - 16'd1;
  wire [15:0] ring_limit2 = ring_size - 16'd2;

  always @(posedge clk) begin
    if (rst) begin
      slot_free0 <= 1'b1;
      slot_free1 <= 1'b1;
      ring_room1 <= 1'b1;
      ring_room2 <= 1'b1;
    end else begin
      slot_free0 <= window_next[14:10] == 5'd0;
      slot_free1 <= (window_next[14:10] == 5'd0) & (window_next[9:0] != 10'h3ff);
      ring_room1 <= {1'b0, ring_next} <= ring_limit1;
      ring_room2 <= {1'b0, ring_next} <= ring_limit2;
    end
  end

  // Spill ranges and refill

  // A spill is entered in the range table a cycle after it is taken, to
  // keep the accept off the table's wide update. The spilled lines cannot
  // be read before their record commits, so the lag is not seen.
  reg        pending_valid;
  reg        pending_create;
  reg [14:0] pending_start;
  reg [14:0] pending_start_before;
  reg [14:0] pending_finish;
  reg [14:0] pending_finish_before;

  // The oldest range closes once it is empty and no refill is pending, and
  // not while a pending extension is aimed at it
  wire       range_close = (range_count != 3'd0) & (range_start[0] == range_finish[0])
                         & (refill_in_flight == 5'd0) & !refill_request_valid
                         & !(pending_valid & !pending_create & (range_count == 3'd1));
  wire [2:0] kept_ranges = range_count - {2'd0, range_close};

  // An extension of a range that closes in the same cycle starts a new one
  wire       spill_extends = spill_accept & range_extends & !(range_close & (ranges_allocated == 3'd1));
  wire       spill_creates = spill_accept & !spill_extends;
  wire       table_creates = pending_valid & pending_create;
  wire       table_extends = pending_valid & !pending_create;
  wire [2:0] extend_index = kept_ranges - 3'd1;

  // Bounds the tail has passed are pulled up to it, so that every compare
  // against a read line stays within half the line number space
  wire [14:0] tail_before = tail_line - 15'd1;
  wire [14:0] refill_done_line = refill_done_next - 15'd1;
  reg  [14:0] kept_start [0:3];
  reg  [14:0] kept_start_before [0:3];
  reg  [14:0] kept_finish [0:3];
  reg  [14:0] kept_finish_before [0:3];
  reg  [14:0] passed_start;
  reg  [14:0] passed_finish;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      passed_start = tail_line - range_start[index];
      passed_finish = tail_line - range_finish[index];
      kept_start[index] = passed_start[14] ? range_start[index] : tail_line;
      kept_start_before[index] = passed_start[14] ? range_start_before[index] : tail_before;
      kept_finish[index] = passed_finish[14] ? range_finish[index] : tail_line;
      kept_finish_before[index] = passed_finish[14] ? range_finish_before[index] : tail_before;
    end

    // Refill advances the oldest range on its bank write or drop; a value
    // behind the tail is pulled up a cycle later
    if (refill_done) begin
      kept_start[0] = refill_done_next;
      kept_start_before[0] = refill_done_line;
    end
  end

  // Shift out a closed range, then start or extend the newest
  reg [14:0] moved_start [0:3];
  reg [14:0] moved_start_before [0:3];
  reg [14:0] moved_finish [0:3];
  reg [14:0] moved_finish_before [0:3];

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      if (range_close & (index < 3)) begin
        moved_start[index] = kept_start[index + 1];
        moved_start_before[index] = kept_start_before[index + 1];
        moved_finish[index] = kept_finish[index + 1];
        moved_finish_before[index] = kept_finish_before[index + 1];
      end else begin
        moved_start[index] = kept_start[index];
        moved_start_before[index] = kept_start_before[index];
        moved_finish[index] = kept_finish[index];
        moved_finish_before[index] = kept_finish_before[index];
      end
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (table_creates & (index[2:0] == kept_ranges)) begin
        range_start[index] <= pending_start;
        range_start_before[index] <= pending_start_before;
        range_finish[index] <= pending_finish;
        range_finish_before[index] <= pending_finish_before;
      end else if (table_extends & (index[2:0] == extend_index)) begin
        range_start[index] <= moved_start[index];
        range_start_before[index] <= moved_start_before[index];
        range_finish[index] <= pending_finish;
        range_finish_before[index] <= pending_finish_before;
      end else begin
        range_start[index] <= moved_start[index];
        range_start_before[index] <= moved_start_before[index];
        range_finish[index] <= moved_finish[index];
        range_finish_before[index] <= moved_finish_before[index];
      end
    end
  end

  wire [14:0] newest_passed = tail_line - newest_finish;

  wire [2:0] allocated_next = ranges_allocated - {2'd0, range_close} + {2'd0, spill_creates};

  always @(posedge clk) begin
    if (rst) begin
      range_count <= 3'd0;
      ranges_allocated <= 3'd0;
      ranges_full <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      range_count <= kept_ranges + {2'd0, table_creates};
      ranges_allocated <= allocated_next;
      ranges_full <= allocated_next == 3'd4;
      pending_valid <= spill_accept;
    end
    pending_create <= spill_creates;
    pending_start <= first_spilled;
    pending_start_before <= first_spilled_before;
    pending_finish <= spill_finish;
    pending_finish_before <= spill_finish_before;
    if (spill_accept) begin
      newest_finish <= spill_finish;
      newest_finish_before <= spill_finish_before;
    end else if (!newest_passed[14]) begin
      newest_finish <= tail_line;
      newest_finish_before <= tail_before;
    end
  end

  // Read lanes: a line is off chip while it lies in a range
  reg  [3:0]  lane0_in;
  reg  [3:0]  lane1_in;
  reg  [14:0] lane_from_start;
  reg  [14:0] lane_to_finish;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      lane_from_start = lr_line - range_start[index];
      lane_to_finish = lr_line - range_finish[index];
      lane0_in[index] = (index < range_count) & !lane_from_start[14] & lane_to_finish[14];
      lane_from_start = lr_line - range_start_before[index];
      lane_to_finish = lr_line - range_finish_before[index];
      lane1_in[index] = (index < range_count) & !lane_from_start[14] & lane_to_finish[14];
    end
  end

  assign lr_spilled = {lane1_in != 4'd0, lane0_in != 4'd0};

  // Refill the oldest range into free slots, in bursts that stay in one
  // aligned group and hold only lines with their write response. The burst
  // is planned a cycle ahead and goes out only if the refill pointer and
  // the oldest range have not changed since.
  wire [14:0] refill_to_finish = range_finish[0] - refill_next;
  wire [14:0] refill_to_acked = spill_oldest_line - refill_next;
  wire [14:0] refill_from_tail = refill_next - tail_line;
  wire [14:0] refill_to_window = tail_line + 15'd1024 - refill_next;
  wire        refill_in_range = (range_count != 3'd0) & !refill_to_finish[14] & (refill_to_finish != 15'd0);
  wire        refill_acked = !spill_oldest_valid | (!refill_to_acked[14] & (refill_to_acked != 15'd0));
  wire        refill_slot_free = refill_from_tail[14:10] == 5'd0;
  wire        refill_behind = refill_from_tail[14];

  function [2:0] clip;
    input [2:0] length;
    input [14:0] distance;
    begin
      if ((distance[14:2] == 13'd0) & ({1'b0, distance[1:0]} < length))
        clip = {1'b0, distance[1:0]};
      else
        clip = length;
    end
  endfunction

  wire [2:0] refill_group = 3'd4 - {1'b0, refill_next[1:0]};
  wire [2:0] refill_clipped = clip(clip(clip(refill_group, refill_to_finish), spill_oldest_valid ? refill_to_acked : 15'd4), refill_to_window);

  reg        plan_ready;
  reg [2:0]  plan_length;
  reg        plan_fresh;

  wire refill_want = plan_ready & plan_fresh & !refill_request_valid & !range_close;
  wire refill_accept = refill_request_valid & refill_request_ready;
  wire refill_restart = table_creates & (kept_ranges == 3'd0);
  wire refill_moves = range_close | refill_restart | refill_want | refill_behind;

  always @(posedge clk) begin
    if (rst) begin
      plan_ready <= 1'b0;
      plan_fresh <= 1'b0;
    end else begin
      plan_ready <= refill_in_range & refill_acked & refill_slot_free & (refill_in_flight <= 5'd12);
      plan_fresh <= !refill_moves;
    end
    plan_length <= refill_clipped;
  end

  always @(posedge clk) begin
    if (rst) begin
      refill_request_valid <= 1'b0;
      refill_in_flight <= 5'd0;
      refill_next <= 15'd0;
    end else begin
      if (refill_accept)
        refill_request_valid <= 1'b0;
      else if (refill_want)
        refill_request_valid <= 1'b1;
      refill_in_flight <= refill_in_flight + (refill_accept ? {2'd0, refill_request_length} : 5'd0) - {4'd0, refill_done};
      // Take a range created as the last one closes first. It becomes range
      // 0, and entry 1, which holds no range then, is never reset.
      if (refill_restart)
        refill_next <= pending_start;
      else if (range_close)
        refill_next <= kept_start[1];
      else if (refill_want)
        refill_next <= refill_next + {12'd0, plan_length};
      else if (refill_behind)
        refill_next <= tail_line;
    end
  end

  always @(posedge clk) begin
    if (refill_want) begin
      refill_request_line <= refill_next;
      refill_request_length <= plan_length;
    end
  end

  // Records: take, commit and write_failed

  wire [9:0]  records_held = record_head - record_credit;
  wire        record_room = !records_held[9];
  wire        fail_pending = fail_count != 3'd0;

  // The head and commit records share a record bank only with none or four
  // records waiting, so the take and a write_failed write never collide
  wire        record_take = wr_rec_valid & (commit_count != 3'd4) & record_room & !rst;

  assign wr_rec_ready = record_take;
  assign record_write_valid = record_take;
  assign record_write_number = record_head;
  assign record_write_data = wr_rec_data;

  // A record commits when no line before its end waits in a bank queue or
  // for a write response. Both conditions only get easier as lines drain,
  // so they are registered, for the head record and for the one after it.
  wire [1:0]  commit_after = commit_read + 2'd1;
  wire [14:0] head_end = commit_end[commit_read];
  wire [14:0] after_end = commit_end[commit_after];
  reg  [3:0]  head_banks_clear;
  reg  [3:0]  after_banks_clear;
  reg  [14:0] bank_distance;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      bank_distance = queue_oldest_line[15 * index +: 15] - head_end;
      head_banks_clear[index] = !queue_pending[index] | !bank_distance[14];
      bank_distance = queue_oldest_line[15 * index +: 15] - after_end;
      after_banks_clear[index] = !queue_pending[index] | !bank_distance[14];
    end
  end

  wire [14:0] head_spill_distance = spill_oldest_line - head_end;
  wire [14:0] after_spill_distance = spill_oldest_line - after_end;
  wire        head_in_place = (head_banks_clear == 4'hf) & (!spill_oldest_valid | !head_spill_distance[14]);
  wire        after_in_place = (after_banks_clear == 4'hf) & (!spill_oldest_valid | !after_spill_distance[14]);

  // Failed bursts: the front entry is checked against the head a cycle
  // after the list or the head last changed
  reg         commit_ready;
  reg         fail_settled;
  reg         fail_front_stale;
  wire [14:0] fail_reach = fail_first[0] - head_end;
  wire        head_failed = fail_pending & fail_reach[14];
  wire        fail_clear = !fail_pending | (fail_settled & !fail_front_stale);
  wire        record_commit = (commit_count != 3'd0) & commit_ready & fail_clear;
  wire        fail_pop = fail_pending & fail_settled & fail_front_stale & !write_fail_valid;

  assign failed_write_valid = record_commit & head_failed;
  assign failed_write_number = record_committed;

  wire [14:0] fail_passed = committed_line - fail_end[0];

  always @(posedge clk) begin
    if (rst) begin
      commit_read <= 2'd0;
      commit_write <= 2'd0;
      commit_count <= 3'd0;
      commit_ready <= 1'b0;
      record_head <= 10'd0;
      record_committed <= 10'd0;
      committed_line <= 15'd0;
      fail_settled <= 1'b0;
      fail_front_stale <= 1'b0;
    end else begin
      if (record_take) begin
        commit_write <= commit_write + 2'd1;
        record_head <= record_head + 10'd1;
      end
      if (record_commit) begin
        commit_read <= commit_read + 2'd1;
        record_committed <= record_committed + 10'd1;
        committed_line <= head_end;
      end
      commit_count <= commit_count + {2'd0, record_take} - {2'd0, record_commit};
      if (record_commit)
        commit_ready <= (commit_count >= 3'd2) & after_in_place;
      else
        commit_ready <= (commit_count != 3'd0) & head_in_place;
      fail_settled <= !(record_commit | fail_pop | write_fail_valid);
      fail_front_stale <= !fail_passed[14];
    end
  end

  always @(posedge clk) begin
    if (record_take)
      commit_end[commit_write] <= wr_rec_data[14:0] + {10'd0, wr_rec_lines};
  end

  // Failed bursts merge when they touch, and when the list is full, which
  // can only widen write_failed to a record lying between two of them
  wire [14:0] fail_new_end = write_fail_line + {12'd0, write_fail_length};
  wire [2:0]  fail_last = fail_count - 3'd1;
  wire        fail_merge = fail_pending & ((fail_end[fail_last[1:0]] == write_fail_line) | (fail_count == 3'd4));

  always @(posedge clk) begin
    if (rst)
      fail_count <= 3'd0;
    else
      fail_count <= fail_count - {2'd0, fail_pop} + {2'd0, write_fail_valid & !fail_merge};
  end

  always @(posedge clk) begin
    if (fail_pop) begin
      for (index = 0; index < 3; index = index + 1) begin
        fail_first[index] <= fail_first[index + 1];
        fail_end[index] <= fail_end[index + 1];
      end
    end
    if (write_fail_valid) begin
      if (fail_merge) begin
        fail_end[fail_last[1:0]] <= fail_new_end;
      end else begin
        fail_first[fail_count[1:0]] <= write_fail_line;
        fail_end[fail_count[1:0]] <= fail_new_end;
      end
    end
  end

  // Recycle loop

  // One register-to-register cycle: head tile compare, end compares, tail
  // and line tail advance
  wire next_is_newest = tail_next == record_committed;
  wire head_done = retire_tile[0] <= completed_tile;
  wire may_free = drain_active ? (record_tail != drain_end)
                               : (completed_valid & (record_tail != free_end) & head_done);
  wire free = (retire_count != 3'd0) & ((retire_count != 3'd1) | next_is_newest) & may_free;

  always @(posedge clk) begin
    if (rst) begin
      record_tail <= 10'd0;
      tail_next <= 10'd1;
      tail_line <= 15'd0;
    end else if (free) begin
      record_tail <= tail_next;
      tail_next <= tail_next + 10'd1;
      tail_line <= (retire_count != 3'd1) ? retire_line[1] : committed_line;
    end
  end

  // Pass completion, applied a cycle after it arrives
  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      completed_valid <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      done_valid <= pd_valid;
      if (done_valid & done_last) begin
        drain_active <= 1'b1;
        completed_valid <= 1'b0;
      end else begin
        if (done_valid)
          completed_valid <= 1'b1;
        if (drain_active & (record_tail == drain_end))
          drain_active <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    done_tile <= pd_tile;
    done_last <= pd_last;
    done_end <= pd_batch_end;
    if (done_valid & done_last)
      drain_end <= done_end;
    if (done_valid & !done_last) begin
      completed_tile <= done_tile;
      free_end <= done_end;
    end
  end

  // Retire reads take the pair that the scanner leaves, two records at a time
  wire [9:0] load_after = load_next + 10'd1;
  wire [2:0] load_pending = {2'd0, load_lane0} + {2'd0, load_lane1};
  wire       load_wanted = (load_next != record_committed) & (retire_count + load_pending <= 3'd4);
  wire       load_blocked = rec_rd_valid & (rec_rd_pair == load_next[1]);
  wire       load_issue = load_wanted & !load_blocked;
  wire       load_both = !load_next[0] & (load_after != record_committed);

  assign retire_rd_valid = load_issue;
  assign retire_rd_pair = load_next[1];
  assign retire_rd_row = load_next[8:2];

  always @(posedge clk) begin
    if (rst) begin
      load_next <= 10'd0;
      load_lane0 <= 1'b0;
      load_lane1 <= 1'b0;
    end else begin
      load_lane0 <= load_issue & !load_next[0];
      load_lane1 <= load_issue & (load_next[0] | load_both);
      if (load_issue)
        load_next <= load_next + (load_both ? 10'd2 : 10'd1);
    end
  end

  // Retire FIFO: the next contents are formed with and without a pop, and
  // the free only selects between them, to keep the loop short
  wire [10:0] push_tile0 = load_lane0 ? retire_rd_data0[47:37] : retire_rd_data1[47:37];
  wire [14:0] push_line0 = load_lane0 ? retire_rd_data0[14:0] : retire_rd_data1[14:0];
  wire [10:0] push_tile1 = retire_rd_data1[47:37];
  wire [14:0] push_line1 = retire_rd_data1[14:0];
  wire [1:0]  pushed = {1'b0, load_lane0} + {1'b0, load_lane1};
  wire [2:0]  count_kept = retire_count + {1'b0, pushed};
  wire [2:0]  count_popped = retire_count + {1'b0, pushed} - 3'd1;
  wire [2:0]  retire_last = retire_count - 3'd1;

  reg  [10:0] kept_tile [0:5];
  reg  [14:0] kept_line [0:5];
  reg  [10:0] popped_tile [0:5];
  reg  [14:0] popped_line [0:5];

  always @* begin
    for (index = 0; index < 6; index = index + 1) begin
      kept_tile[index] = retire_tile[index];
      kept_line[index] = retire_line[index];
      if ((index[2:0] == retire_count) & (pushed != 2'd0)) begin
        kept_tile[index] = push_tile0;
        kept_line[index] = push_line0;
      end else if ((index[2:0] == retire_count + 3'd1) & (pushed == 2'd2)) begin
        kept_tile[index] = push_tile1;
        kept_line[index] = push_line1;
      end

      popped_tile[index] = retire_tile[index];
      popped_line[index] = retire_line[index];
      if ((index < 5) & (index[2:0] < retire_last)) begin
        popped_tile[index] = retire_tile[index + 1];
        popped_line[index] = retire_line[index + 1];
      end else if ((index[2:0] == retire_last) & (pushed != 2'd0)) begin
        popped_tile[index] = push_tile0;
        popped_line[index] = push_line0;
      end else if ((index[2:0] == retire_count) & (pushed == 2'd2)) begin
        popped_tile[index] = push_tile1;
        popped_line[index] = push_line1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      retire_count <= 3'd0;
    else
      retire_count <= free ? count_popped : count_kept;
  end

  always @(posedge clk) begin
    for (index = 0; index < 6; index = index + 1) begin
      retire_tile[index] <= free ? popped_tile[index] : kept_tile[index];
      retire_line[index] <= free ? popped_line[index] : kept_line[index];
    end
  end

  // Slot credit once the tail and the scan in progress have passed
  wire [9:0] tail_ahead = record_tail - record_credit;
  wire [9:0] scan_ahead = sc_scan_pos - record_credit;

  always @(posedge clk) begin
    if (rst)
      record_credit <= 10'd0;
    else if (sc_scan_active & (scan_ahead < tail_ahead))
      record_credit <= sc_scan_pos;
    else
      record_credit <= record_tail;
  end

  // Status

  wire [9:0]  records_in_use = record_head - record_tail;
  wire        storage_idle = (record_head == record_tail) & (line_head == tail_line) & (ranges_allocated == 3'd0)
                           & (commit_count == 3'd0) & !wr_busy & !rd_busy & storage_quiet;
  wire [15:0] full_mark = ring_size - 16'd24;

  always @(posedge clk) begin
    if (rst) begin
      tile_emit_idle <= 1'b1;
      tile_store_full <= 1'b0;
      sm_status <= 14'd0;
    end else begin
      tile_emit_idle <= !wr_busy & (record_committed == record_head);
      tile_store_full <= records_held[9] | (ring_used_wide > full_mark) | ranges_full;
      sm_status <= {ranges_allocated, storage_idle, records_in_use};
    end
  end

endmodule
