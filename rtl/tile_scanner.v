// Tile pass scanner
module tile_scanner #(
  parameter READ_LANES = 2
) (
  input clk,
  input rst,
  input ports_open,
  input tile_req_valid,
  output tile_req_ready,
  input [31:0] tile_req_data,
  input [9:0] sm_tail,
  input [9:0] sm_committed,
  input [14:0] sm_committed_line,
  output rec_rd_valid,
  output rec_rd_pair,
  output [6:0] rec_rd_row,
  input [63:0] rec_rd_data0,
  input [63:0] rec_rd_data1,
  output sc_scan_active,
  output [9:0] sc_scan_pos,
  output [1:0] mq_valid,
  output [54:0] mq_entry0,
  output [54:0] mq_entry1,
  input [1:0] mq_pop,
  output eq_valid,
  output [14:0] eq_line,
  input eq_pop,
  output busy
);

  // Two reads in flight (data and test stages) besides the one issued,
  // each pushing up to two entries; a record's end is queued at most once
  // more than the matches (the record being fetched)
  localparam MATCH_DEPTH = 8;
  localparam END_DEPTH = 10;

  // Request register, two entries so that a request can be taken every cycle
  reg [1:0] request_count;
  reg request_ready;
  reg [48:0] request0;
  reg [48:0] request1;

  reg batch_open;
  reg [9:0] open_end;
  reg [14:0] open_end_line;

  wire accept = tile_req_valid & tile_req_ready;
  wire opens = !batch_open;
  wire [9:0] entry_end = opens ? sm_committed : open_end;
  wire [14:0] entry_end_line = opens ? sm_committed_line : open_end_line;
  wire [48:0] incoming = {entry_end_line, entry_end, opens, tile_req_data[22:0]};

  assign tile_req_ready = request_ready & ports_open;

  always @(posedge clk) begin
    if (rst)
      batch_open <= 1'b0;
    else if (accept)
      batch_open <= !tile_req_data[22];
  end

  // Latch the batch end when its first pass is accepted
  always @(posedge clk) begin
    if (accept & opens) begin
      open_end <= sm_committed;
      open_end_line <= sm_committed_line;
    end
  end

  // Scan state of the pass in progress
  reg scan_valid;
  reg [9:0] scan_pos;
  reg [9:0] scan_left;
  reg [10:0] scan_tile;
  reg [5:0] scan_x;
  reg [4:0] scan_y;
  reg scan_batch_last;
  reg [9:0] scan_batch_end;
  reg [14:0] scan_end_line;

  reg [9:0] batch_start;
  reg [9:0] batch_end;
  reg [9:0] batch_size;

  reg [3:0] match_count;
  reg d_valid;
  reg t_valid;

  // Lanes of the aligned pair at the scan position
  wire odd = scan_pos[0];
  wire has_one = scan_left != 10'd0;
  wire has_two = scan_left > 10'd1;
  wire lane0 = !odd & has_one;
  wire lane1 = (READ_LANES == 2) ? (odd ? has_one : has_two) : (odd & has_one);
  wire [1:0] step = {1'b0, lane0} + {1'b0, lane1};
  wire final_read = scan_left == {8'd0, step};

  // Leave room for the matches of the reads in flight and this one
  wire [1:0] in_flight = {1'b0, d_valid} + {1'b0, t_valid};
  wire room = match_count <= (4'd6 - {1'b0, in_flight, 1'b0});
  wire issue = scan_valid & room;
  wire finishing = issue & final_read;

  assign rec_rd_valid = issue & (lane0 | lane1);
  assign rec_rd_pair = scan_pos[1];
  assign rec_rd_row = scan_pos[8:2];
  assign sc_scan_active = scan_valid;
  assign sc_scan_pos = scan_pos;

  // Start position: the batch start, or the tail once it is inside the batch
  wire start = (request_count != 2'd0) & (!scan_valid | finishing);
  wire request_opens = request0[23];
  wire [9:0] request_end = request0[33:24];
  wire [9:0] end_from_tail = batch_end - sm_tail;
  wire tail_inside = end_from_tail <= batch_size;
  wire [9:0] new_size = request_end - batch_end;
  wire [9:0] start_pos = request_opens ? batch_end : (tail_inside ? sm_tail : batch_start);
  wire [9:0] start_left = request_opens ? new_size : (tail_inside ? end_from_tail : batch_size);

  always @(posedge clk) begin
    if (rst) begin
      request_count <= 2'd0;
      request_ready <= 1'b1;
    end else begin
      request_count <= request_count + {1'b0, accept} - {1'b0, start};
      request_ready <= (request_count + {1'b0, accept} - {1'b0, start}) < 2'd2;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      if (request_count == 2'd2)
        request0 <= request1;
      else if (accept)
        request0 <= incoming;
    end else if (accept & (request_count == 2'd0)) begin
      request0 <= incoming;
    end
    if (accept & (request_count == (start ? 2'd2 : 2'd1)))
      request1 <= incoming;
  end

  always @(posedge clk) begin
    if (rst)
      batch_end <= 10'd0;
    else if (start & request_opens)
      batch_end <= request_end;
  end

  always @(posedge clk) begin
    if (start & request_opens) begin
      batch_start <= batch_end;
      batch_size <= new_size;
    end
  end

  always @(posedge clk) begin
    if (rst)
      scan_valid <= 1'b0;
    else if (start)
      scan_valid <= 1'b1;
    else if (finishing)
      scan_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (start) begin
      scan_pos <= start_pos;
      scan_left <= start_left;
      scan_tile <= request0[10:0];
      scan_x <= request0[16:11];
      scan_y <= request0[21:17];
      scan_batch_last <= request0[22];
      scan_batch_end <= request_end;
      scan_end_line <= request0[48:34];
    end else if (issue) begin
      scan_pos <= scan_pos + {8'd0, step};
      scan_left <= scan_left - {8'd0, step};
    end
  end

  // Record data stage
  reg [1:0] d_lanes;
  reg [1:0] d_last;
  reg d_final;
  reg [10:0] d_tile;
  reg [5:0] d_x;
  reg [4:0] d_y;
  reg d_batch_last;
  reg [9:0] d_batch_end;
  reg [14:0] d_end_line;

  always @(posedge clk) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      d_lanes <= {lane1, lane0};
      d_last <= {final_read & lane1, final_read & lane0 & !lane1};
      d_final <= final_read;
      d_tile <= scan_tile;
      d_x <= scan_x;
      d_y <= scan_y;
      d_batch_last <= scan_batch_last;
      d_batch_end <= scan_batch_end;
      d_end_line <= scan_end_line;
    end
  end

  // Test stage: the record data are registered as they leave the banks,
  // so that the tile test and the queues start from flip-flops
  reg [1:0] t_lanes;
  reg [1:0] t_last;
  reg t_final;
  reg [10:0] t_tile;
  reg [5:0] t_x;
  reg [4:0] t_y;
  reg t_batch_last;
  reg [9:0] t_batch_end;
  reg [14:0] t_end_line;
  reg [63:0] t_data0;
  reg [63:0] t_data1;

  always @(posedge clk) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= d_valid;
  end

  always @(posedge clk) begin
    if (d_valid) begin
      t_lanes <= d_lanes;
      t_last <= d_last;
      t_final <= d_final;
      t_tile <= d_tile;
      t_x <= d_x;
      t_y <= d_y;
      t_batch_last <= d_batch_last;
      t_batch_end <= d_batch_end;
      t_end_line <= d_end_line;
      t_data0 <= rec_rd_data0;
      t_data1 <= rec_rd_data1;
    end
  end

  // Tile test
  wire fits0 = (t_data0[20:15] <= t_x) & (t_x <= t_data0[26:21]) & (t_data0[31:27] <= t_y) & (t_y <= t_data0[36:32]);
  wire fits1 = (t_data1[20:15] <= t_x) & (t_x <= t_data1[26:21]) & (t_data1[31:27] <= t_y) & (t_y <= t_data1[36:32]);
  wire hit0 = t_valid & t_lanes[0] & fits0;
  wire hit1 = t_valid & t_lanes[1] & fits1;
  wire marker = t_valid & t_final & !hit0 & !hit1;

  // Match entries: record fields, pass end flag and the pass for completion
  wire [21:0] pass_fields = {t_batch_end, t_batch_last, t_tile};
  wire [54:0] entry0 = {pass_fields, t_final & !hit1, 1'b0, t_data0[63], t_data0[62:48], t_data0[14:0]};
  wire [54:0] entry1 = {pass_fields, t_final, 1'b0, t_data1[63], t_data1[62:48], t_data1[14:0]};
  wire [54:0] marker_entry = {pass_fields, 1'b1, 1'b1, 31'd0};

  wire [1:0] push_count = {1'b0, hit0} + {1'b0, hit1} + {1'b0, marker};
  wire [54:0] push_a = hit0 ? entry0 : (hit1 ? entry1 : marker_entry);
  wire [54:0] push_b = entry1;

  // Match queue, a ring with write-through to the line fetcher. The late
  // pops from the line fetcher move only the read pointer and the count.
  reg [54:0] match_entry [0:MATCH_DEPTH-1];
  reg [2:0] match_read;
  reg [2:0] match_write;
  wire [2:0] match_second = match_read + 3'd1;
  wire [2:0] match_write_b = match_write + 3'd1;

  assign mq_valid[0] = (match_count != 4'd0) | (push_count != 2'd0);
  assign mq_valid[1] = ({1'b0, match_count} + {3'd0, push_count}) >= 5'd2;
  assign mq_entry0 = (match_count != 4'd0) ? match_entry[match_read] : push_a;
  assign mq_entry1 = (match_count >= 4'd2) ? match_entry[match_second] : ((match_count == 4'd1) ? push_a : push_b);

  always @(posedge clk) begin
    if (push_count != 2'd0)
      match_entry[match_write] <= push_a;
    if (push_count == 2'd2)
      match_entry[match_write_b] <= push_b;
  end

  always @(posedge clk) begin
    if (rst) begin
      match_read <= 3'd0;
      match_write <= 3'd0;
    end else begin
      match_read <= match_read + {1'b0, mq_pop};
      match_write <= match_write + {1'b0, push_count};
    end
  end

  always @(posedge clk) begin
    if (rst)
      match_count <= 4'd0;
    else
      match_count <= match_count + {2'd0, push_count} - {2'd0, mq_pop};
  end

  // Line ranges: a record ends at the first line of the next record, or
  // at the batch end line. The odd lane waits one cycle for the next pair.
  reg pend_valid;
  reg pend_known;
  reg [14:0] pend_line;

  wire read_data = t_valid & (t_lanes != 2'd0);
  wire [14:0] first_read_line = t_lanes[0] ? t_data0[14:0] : t_data1[14:0];
  wire pend_resolved = pend_valid & (pend_known | read_data);
  wire [14:0] pend_end = pend_known ? pend_line : first_read_line;

  wire lane0_end_now = (READ_LANES == 2) & hit0;
  wire [14:0] lane0_end = t_lanes[1] ? t_data1[14:0] : t_end_line;
  wire new_pend = (READ_LANES == 2) ? hit1 : (hit0 | hit1);
  wire new_pend_known = (READ_LANES == 2) ? t_last[1] : (t_last != 2'd0);

  always @(posedge clk) begin
    if (rst)
      pend_valid <= 1'b0;
    else if (new_pend)
      pend_valid <= 1'b1;
    else if (pend_resolved)
      pend_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (new_pend) begin
      pend_known <= new_pend_known;
      pend_line <= t_end_line;
    end
  end

  wire [1:0] end_push_count = {1'b0, pend_resolved} + {1'b0, lane0_end_now};
  wire [14:0] end_push_a = pend_resolved ? pend_end : lane0_end;
  wire [14:0] end_push_b = lane0_end;

  // End queue, same order as the matches, a ring like the match queue
  function [3:0] end_step(input [3:0] index, input [1:0] count);
    reg [4:0] sum;
    reg [4:0] wrapped;
    begin
      sum = {1'b0, index} + {3'd0, count};
      wrapped = sum - END_DEPTH[4:0];
      end_step = (sum >= END_DEPTH[4:0]) ? wrapped[3:0] : sum[3:0];
    end
  endfunction

  reg [3:0] end_count;
  reg [14:0] end_entry [0:END_DEPTH-1];
  reg [3:0] end_read;
  reg [3:0] end_write;
  wire [3:0] end_write_b = end_step(end_write, 2'd1);

  assign eq_valid = (end_count != 4'd0) | (end_push_count != 2'd0);
  assign eq_line = (end_count != 4'd0) ? end_entry[end_read] : end_push_a;

  always @(posedge clk) begin
    if (end_push_count != 2'd0)
      end_entry[end_write] <= end_push_a;
    if (end_push_count == 2'd2)
      end_entry[end_write_b] <= end_push_b;
  end

  always @(posedge clk) begin
    if (rst) begin
      end_read <= 4'd0;
      end_write <= 4'd0;
    end else begin
      end_read <= end_step(end_read, {1'b0, eq_pop});
      end_write <= end_step(end_write, end_push_count);
    end
  end

  always @(posedge clk) begin
    if (rst)
      end_count <= 4'd0;
    else
      end_count <= end_count + {2'd0, end_push_count} - {3'd0, eq_pop};
  end

  assign busy = (request_count != 2'd0) | scan_valid | d_valid | t_valid | (match_count != 4'd0) | (end_count != 4'd0) | pend_valid;

endmodule
