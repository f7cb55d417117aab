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
  reg [14:0] credit_late;
  reg [14:0] credit_step;
  reg [14:0] window_used;
  reg [14:0] floor_source;
  reg [14:0] floor_early;
  reg [14:0] floor_late;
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
  wire       lane0 = wr_line_valid[0];
  wire       lane1 = wr_line_valid[1];
  wire       slot_free0 = window_used[14:10] == 5'd0;
  wire       slot_free1 = slot_free0 & (window_used[9:0] != 10'h3ff);
  wire       to_ring0 = lane0 & slot_free0;
  wire       to_ring1 = lane1 & slot_free1;
  wire       to_spill0 = lane0 & !slot_free0;
  wire       to_spill1 = lane1 & !slot_free1;
  wire       any_spill = to_spill0 | to_spill1;
  wire [1:0] bank0 = wr_line_num[1:0];
  wire [1:0] bank1 = wr_line_num[1:0] + 2'd1;

  // A spill range_extends the newest range when it starts at that range's end
  wire [2:0]  newest = range_count - 3'd1;
  wire        range_extends = (range_count != 3'd0)
                      & (to_spill0 ? (range_finish[newest[1:0]] == wr_line_num)
                                   : (range_finish_before[newest[1:0]] == wr_line_num));

  wire [15:0] ring_used_wide = {1'b0, ring_used};
  wire        ring_room = lane1 ? (ring_used_wide + 16'd2 <= ring_size) : (ring_used_wide + 16'd1 <= ring_size);
  wire        queues_room = (!to_ring0 | queue_ready[bank0]) & (!to_ring1 | queue_ready[bank1]);
  wire        spill_ok = !any_spill | (spill_room & (range_extends | (range_count != 3'd4)));

  assign wr_line_ready = !rst & ring_room & queues_room & spill_ok;

  wire        line_accept = lane0 & wr_line_ready;
  wire [1:0]  accepted = line_accept ? (lane1 ? 2'd2 : 2'd1) : 2'd0;
  wire [14:0] first_spilled = to_spill0 ? wr_line_num : wr_line_num + 15'd1;
  wire [14:0] spill_finish = wr_line_num + {13'd0, accepted};

  assign line_write = line_accept ? {to_ring1, to_ring0} : 2'b00;
  assign spill_push = line_accept ? {to_spill1, to_spill0} : 2'b00;

  always @(posedge clk) begin
    if (rst)
      line_head <= 15'd0;
    else
      line_head <= line_head + {13'd0, accepted};
  end

  // Window and ring counts, updated from registered steps of the tails
  wire [14:0] refill_age = refill_oldest_line - tail_line;
  wire [14:0] held_age = refill_held_line - tail_line;
  wire        refill_older = refill_oldest_valid & refill_age[14];
  wire        held_older = refill_held & held_age[14];
  wire [14:0] held_against_refill = refill_held_line - refill_oldest_line;
  wire [14:0] oldest_read = (held_older & (!refill_older | held_against_refill[14])) ? refill_held_line : refill_oldest_line;

  always @(posedge clk) begin
    if (rst) begin
      credit_early <= 15'd0;
      credit_late <= 15'd0;
      credit_step <= 15'd0;
      window_used <= 15'd0;
      floor_source <= 15'd0;
      floor_early <= 15'd0;
      floor_late <= 15'd0;
      floor_step <= 15'd0;
      ring_used <= 15'd0;
    end else begin
      credit_early <= tail_line;
      credit_late <= credit_early;
      credit_step <= tail_line - credit_early;
      window_used <= window_used + {13'd0, accepted} - credit_step;
      floor_source <= (refill_older | held_older) ? oldest_read : tail_line;
      floor_early <= floor_source;
      floor_late <= floor_early;
      floor_step <= floor_source - floor_early;
      ring_used <= ring_used + {13'd0, accepted} - floor_step;
    end
  end

  // Spill ranges and refill

  // The oldest range closes once it is empty and no refill is pending
  wire range_close = (range_count != 3'd0) & (range_start[0] == range_finish[0])
                   & (refill_in_flight == 5'd0) & !refill_request_valid
                   & !(line_accept & any_spill);
  wire [2:0] kept_ranges = range_count - {2'd0, range_close};

  reg [14:0] next_start [0:3];
  reg [14:0] next_finish [0:3];
  reg [14:0] start_behind;
  reg [14:0] finish_behind;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      next_start[index] = range_start[index];
      next_finish[index] = range_finish[index];
    end

    // Refill advances the oldest range on its bank write or drop
    if (refill_done)
      next_start[0] = refill_done_next;

    // Keep every bound at or above the tail
    for (index = 0; index < 4; index = index + 1) begin
      start_behind = tail_line - next_start[index];
      finish_behind = tail_line - next_finish[index];
      if (!start_behind[14])
        next_start[index] = tail_line;
      if (!finish_behind[14])
        next_finish[index] = tail_line;
    end

    if (range_close) begin
      for (index = 0; index < 3; index = index + 1) begin
        next_start[index] = next_start[index + 1];
        next_finish[index] = next_finish[index + 1];
      end
    end

    if (line_accept & any_spill) begin
      if (range_extends) begin
        next_finish[newest[1:0]] = spill_finish;
      end else begin
        next_start[kept_ranges[1:0]] = first_spilled;
        next_finish[kept_ranges[1:0]] = spill_finish;
      end
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      range_start[index] <= next_start[index];
      range_start_before[index] <= next_start[index] - 15'd1;
      range_finish[index] <= next_finish[index];
      range_finish_before[index] <= next_finish[index] - 15'd1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      range_count <= 3'd0;
    else
      range_count <= kept_ranges + {2'd0, line_accept & any_spill & !range_extends};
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
  // aligned group and hold only lines with their write response
  wire [14:0] refill_to_finish = range_finish[0] - refill_next;
  wire [14:0] refill_to_acked = spill_oldest_line - refill_next;
  wire [14:0] refill_from_tail = refill_next - tail_line;
  wire [14:0] refill_to_window = tail_line + 15'd1024 - refill_next;
  wire        refill_in_range = (range_count != 3'd0) & refill_to_finish[14] == 1'b0 & (refill_to_finish != 15'd0);
  wire        refill_acked = !spill_oldest_valid | (!refill_to_acked[14] & (refill_to_acked != 15'd0));
  wire        refill_slot_free = refill_from_tail[14:10] == 5'd0;
  wire        refill_behind = refill_from_tail[14];
  wire        refill_want = refill_in_range & refill_acked & refill_slot_free & !refill_request_valid
                          & (refill_in_flight <= 5'd12) & !range_close;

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
  wire       refill_accept = refill_request_valid & refill_request_ready;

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
      if (range_close)
        refill_next <= next_start[0];
      else if (line_accept & any_spill & (range_count == 3'd0))
        refill_next <= first_spilled;
      else if (refill_want)
        refill_next <= refill_next + {12'd0, refill_clipped};
      else if (refill_behind)
        refill_next <= tail_line;
    end
  end

  always @(posedge clk) begin
    if (refill_want) begin
      refill_request_line <= refill_next;
      refill_request_length <= refill_clipped;
    end
  end

  // Records: take, commit and write_failed

  wire [9:0]  records_held = record_head - record_credit;
  wire        record_room = !records_held[9];
  wire        fail_pending = fail_count != 3'd0;
  wire        bank_clash = fail_pending & (record_head[1:0] == record_committed[1:0]);
  wire        record_take = wr_rec_valid & (commit_count != 3'd4) & record_room & !bank_clash & !rst;

  assign wr_rec_ready = record_take;
  assign record_write_valid = record_take;
  assign record_write_number = record_head;
  assign record_write_data = wr_rec_data;

  // A record commits when no line before its end waits in a bank queue or
  // for a write response
  wire [14:0] head_end = commit_end[commit_read];
  reg  [3:0]  bank_clear;
  reg  [14:0] bank_distance;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      bank_distance = queue_oldest_line[15 * index +: 15] - head_end;
      bank_clear[index] = !queue_pending[index] | !bank_distance[14];
    end
  end

  wire [14:0] spill_distance = spill_oldest_line - head_end;
  wire        spill_clear = !spill_oldest_valid | !spill_distance[14];
  wire [14:0] fail_passed = committed_line - fail_end[0];
  wire        fail_stale = fail_pending & !fail_passed[14];
  wire [14:0] fail_reach = fail_first[0] - head_end;
  wire        head_failed = fail_pending & fail_reach[14];
  wire        record_commit = (commit_count != 3'd0) & (bank_clear == 4'hf) & spill_clear & !fail_stale;

  assign failed_write_valid = record_commit & head_failed;
  assign failed_write_number = record_committed;

  always @(posedge clk) begin
    if (rst) begin
      commit_read <= 2'd0;
      commit_write <= 2'd0;
      commit_count <= 3'd0;
      record_head <= 10'd0;
      record_committed <= 10'd0;
      committed_line <= 15'd0;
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
    end
  end

  always @(posedge clk) begin
    if (record_take)
      commit_end[commit_write] <= wr_rec_data[14:0] + {10'd0, wr_rec_lines};
  end

  // Failed bursts merge when they touch, and when the list is full, which
  // can only widen write_failed to a record lying between two of them
  wire [14:0] fail_new_end = write_fail_line + {12'd0, write_fail_length};
  wire [2:0]  fail_kept = fail_count - {2'd0, fail_stale};
  wire [2:0]  fail_newest = fail_kept - 3'd1;
  wire [2:0]  fail_last = fail_count - 3'd1;
  wire        fail_merge = (fail_kept != 3'd0) & ((fail_end[fail_last[1:0]] == write_fail_line) | (fail_kept == 3'd4));

  always @(posedge clk) begin
    if (rst) begin
      fail_count <= 3'd0;
    end else begin
      fail_count <= fail_kept + {2'd0, write_fail_valid & !fail_merge};
    end
  end

  always @(posedge clk) begin
    if (fail_stale) begin
      for (index = 0; index < 3; index = index + 1) begin
        fail_first[index] <= fail_first[index + 1];
        fail_end[index] <= fail_end[index + 1];
      end
    end
    if (write_fail_valid) begin
      if (fail_merge) begin
        fail_end[fail_newest[1:0]] <= fail_new_end;
      end else begin
        fail_first[fail_kept[1:0]] <= write_fail_line;
        fail_end[fail_kept[1:0]] <= fail_new_end;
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

  // Retire FIFO: pop with the free, push the pair read a cycle earlier
  wire [2:0]  retire_base = retire_count - {2'd0, free};
  wire [10:0] push_tile0 = load_lane0 ? retire_rd_data0[47:37] : retire_rd_data1[47:37];
  wire [14:0] push_line0 = load_lane0 ? retire_rd_data0[14:0] : retire_rd_data1[14:0];
  wire [10:0] push_tile1 = retire_rd_data1[47:37];
  wire [14:0] push_line1 = retire_rd_data1[14:0];
  wire [1:0]  pushed = {1'b0, load_lane0} + {1'b0, load_lane1};

  always @(posedge clk) begin
    if (rst)
      retire_count <= 3'd0;
    else
      retire_count <= retire_base + {1'b0, pushed};
  end

  always @(posedge clk) begin
    for (index = 0; index < 6; index = index + 1) begin
      if (index[2:0] < retire_base) begin
        if (free & (index < 5)) begin
          retire_tile[index] <= retire_tile[index + 1];
          retire_line[index] <= retire_line[index + 1];
        end
      end else if ((index[2:0] == retire_base) & (pushed != 2'd0)) begin
        retire_tile[index] <= push_tile0;
        retire_line[index] <= push_line0;
      end else if ((index[2:0] == retire_base + 3'd1) & (pushed == 2'd2)) begin
        retire_tile[index] <= push_tile1;
        retire_line[index] <= push_line1;
      end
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
  wire        storage_idle = (record_head == record_tail) & (line_head == tail_line) & (range_count == 3'd0)
                           & (commit_count == 3'd0) & !wr_busy & !rd_busy & storage_quiet;
  wire [15:0] full_mark = ring_size - 16'd24;

  always @(posedge clk) begin
    if (rst) begin
      tile_emit_idle <= 1'b1;
      tile_store_full <= 1'b0;
      sm_status <= 14'd0;
    end else begin
      tile_emit_idle <= !wr_busy & (record_committed == record_head);
      tile_store_full <= records_held[9] | (ring_used_wide > full_mark) | (range_count == 3'd4);
      sm_status <= {range_count, storage_idle, records_in_use};
    end
  end

endmodule
