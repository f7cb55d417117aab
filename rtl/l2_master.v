// L2 port master

module l2_master (
  input  wire         clk,
  input  wire         rst,
  input  wire         drain_request,
  output reg          draining,

  input  wire [19:0]  cfg_ring_base,
  input  wire [2:0]   cfg_ring_log2,

  input  wire [1:0]   spill_push,
  input  wire [14:0]  wr_line_num,
  input  wire [127:0] wr_line_word0,
  input  wire [127:0] wr_line_word1,
  output wire         spill_room,
  output wire         spill_oldest_valid,
  output wire [14:0]  spill_oldest_line,
  output wire         write_fail_valid,
  output wire [14:0]  write_fail_line,
  output wire [2:0]   write_fail_length,

  input  wire         refill_request_valid,
  input  wire [14:0]  refill_request_line,
  input  wire [2:0]   refill_request_length,
  output wire         refill_request_ready,
  output wire         refill_valid,
  output wire [14:0]  refill_line,
  output wire [127:0] refill_word,
  input  wire         refill_ready,

  input  wire         direct_request_valid,
  input  wire [14:0]  direct_request_line,
  input  wire [2:0]   direct_request_length,
  output wire         direct_request_ready,
  output wire         staging_write,
  output wire [14:0]  staging_line,
  output wire [127:0] staging_word,
  output wire         staging_error,
  output wire         staging_last,

  output wire         refill_oldest_valid,
  output wire [14:0]  refill_oldest_line,
  output reg  [1:0]   l2_error,
  output wire         quiet,

  output reg          l2_awvalid,
  input  wire         l2_awready,
  output reg  [31:0]  l2_awaddr,
  output reg  [7:0]   l2_awlen,
  output reg          l2_wvalid,
  input  wire         l2_wready,
  output reg  [127:0] l2_wdata,
  output reg  [15:0]  l2_wstrb,
  output reg          l2_wlast,
  input  wire         l2_bvalid,
  output reg          l2_bready,
  input  wire [1:0]   l2_bresp,
  output reg          l2_arvalid,
  input  wire         l2_arready,
  output reg  [31:0]  l2_araddr,
  output reg  [7:0]   l2_arlen,
  input  wire         l2_rvalid,
  output reg          l2_rready,
  input  wire [127:0] l2_rdata,
  input  wire [1:0]   l2_rresp,
  input  wire         l2_rlast
);

  // Check bits c0 and c1 on zero data, a double error for the decoder
  localparam [127:0] POISON = {6'd0, 2'b11, 120'd0};

  wire drain_mode = drain_request | draining;

  // Byte address of a line in the L2 ring
  wire [2:0]  ring_log2 = (cfg_ring_log2 > 3'd4) ? 3'd4 : cfg_ring_log2;
  wire [14:0] ring_mask = 15'h7fff >> (3'd5 - ring_log2);

  function [31:0] line_address;
    input [14:0] line;
    begin
      line_address = {cfg_ring_base, 12'd0} + {13'd0, line & ring_mask, 4'd0};
    end
  endfunction

  // Spill FIFO: sent entries leave at send_pointer, issued ones are
  // between send_pointer and issue_pointer
  reg [127:0] spill_data [0:7];
  reg [14:0]  spill_line [0:7];
  reg [3:0]   write_pointer;
  reg [3:0]   issue_pointer;
  reg [3:0]   send_pointer;

  wire [3:0]  spill_used = write_pointer - send_pointer;
  wire [3:0]  unissued = write_pointer - issue_pointer;
  wire [14:0] push_line1 = wr_line_num + 15'd1;
  wire        accept_push = !drain_mode;

  assign spill_room = spill_used <= 4'd6;

  always @(posedge clk) begin
    if (accept_push & spill_push[0]) begin
      spill_data[write_pointer[2:0]] <= wr_line_word0;
      spill_line[write_pointer[2:0]] <= wr_line_num;
    end
    if (accept_push & spill_push[1]) begin
      spill_data[write_pointer[2:0] + {2'd0, spill_push[0]}] <= wr_line_word1;
      spill_line[write_pointer[2:0] + {2'd0, spill_push[0]}] <= push_line1;
    end
  end

  // Burst: the run of consecutive lines of one aligned group at the issue
  // pointer, sent once the group is full, the run is broken or no line came
  wire [14:0] first_line = spill_line[issue_pointer[2:0]];
  wire [14:0] next_line1 = spill_line[issue_pointer[2:0] + 3'd1];
  wire [14:0] next_line2 = spill_line[issue_pointer[2:0] + 3'd2];
  wire [14:0] next_line3 = spill_line[issue_pointer[2:0] + 3'd3];
  wire        follows1 = (unissued > 4'd1) & (next_line1[14:2] == first_line[14:2]) & ({1'b0, next_line1[1:0]} == {1'b0, first_line[1:0]} + 3'd1);
  wire        follows2 = follows1 & (unissued > 4'd2) & (next_line2[14:2] == first_line[14:2]) & ({1'b0, next_line2[1:0]} == {1'b0, first_line[1:0]} + 3'd2);
  wire        follows3 = follows2 & (unissued > 4'd3) & (next_line3[14:2] == first_line[14:2]) & ({1'b0, next_line3[1:0]} == {1'b0, first_line[1:0]} + 3'd3);
  wire [2:0]  run = 3'd1 + {2'd0, follows1} + {2'd0, follows2} + {2'd0, follows3};
  wire        group_full = ({1'b0, first_line[1:0]} + run) == 3'd4;
  wire        run_broken = unissued > {1'b0, run};
  wire        burst_ready = (unissued != 4'd0) & (group_full | run_broken | (spill_push == 2'b00));

  // Write bursts waiting for W beats or a write response
  reg [14:0] write_burst_line [0:3];
  reg [1:0]  write_burst_last [0:3];
  reg [2:0]  write_head;
  reg [2:0]  write_send;
  reg [2:0]  write_tail;
  reg [1:0]  write_beat;

  wire [2:0] writes_outstanding = write_tail - write_head;
  wire       issue_write = burst_ready & !l2_awvalid & (writes_outstanding != 3'd4) & !drain_mode;

  always @(posedge clk) begin
    if (rst) begin
      l2_awvalid <= 1'b0;
    end else begin
      if (issue_write)
        l2_awvalid <= 1'b1;
      else if (l2_awready)
        l2_awvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_write) begin
      l2_awaddr <= line_address(first_line);
      l2_awlen <= {5'd0, run - 3'd1};
      write_burst_line[write_tail[1:0]] <= first_line;
      write_burst_last[write_tail[1:0]] <= run[1:0] - 2'd1;
    end
  end

  // W beats follow their burst's address; beats owed at a drain go out
  // with the strobes cleared
  wire       beat_available = write_send != write_tail;
  wire       load_beat = beat_available & (!l2_wvalid | l2_wready);
  wire       beat_last = write_beat == write_burst_last[write_send[1:0]];

  always @(posedge clk) begin
    if (rst) begin
      l2_wvalid <= 1'b0;
      write_beat <= 2'd0;
      write_send <= 3'd0;
      send_pointer <= 4'd0;
    end else begin
      if (load_beat)
        l2_wvalid <= 1'b1;
      else if (l2_wready)
        l2_wvalid <= 1'b0;
      if (load_beat) begin
        send_pointer <= send_pointer + 4'd1;
        write_beat <= beat_last ? 2'd0 : write_beat + 2'd1;
        if (beat_last)
          write_send <= write_send + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (load_beat)
      l2_wdata <= spill_data[send_pointer[2:0]];
  end

  // Write strobes and last, known from reset on
  always @(posedge clk) begin
    if (rst) begin
      l2_wstrb <= 16'h0000;
      l2_wlast <= 1'b0;
    end else if (load_beat) begin
      l2_wstrb <= drain_mode ? 16'h0000 : 16'hffff;
      l2_wlast <= beat_last;
    end
  end

  // Write responses
  reg       response_valid;
  reg [1:0] response_code;

  always @(posedge clk) begin
    if (rst) begin
      l2_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      l2_bready <= 1'b1;
      response_valid <= l2_bvalid & l2_bready;
    end
  end

  always @(posedge clk) begin
    response_code <= l2_bresp;
  end

  wire write_failed = response_valid & (response_code != 2'b00);

  assign write_fail_valid = write_failed & !drain_mode;
  assign write_fail_line = write_burst_line[write_head[1:0]];
  assign write_fail_length = {1'b0, write_burst_last[write_head[1:0]]} + 3'd1;

  // Oldest spilled line still without its write response
  assign spill_oldest_valid = (write_tail != write_head) | (unissued != 4'd0);
  assign spill_oldest_line = (write_tail != write_head) ? write_burst_line[write_head[1:0]] : first_line;

  // Spill FIFO and write burst pointers; a drain drops what was not issued
  wire [3:0] pushed = (accept_push & spill_push[0] ? 4'd1 : 4'd0) + (accept_push & spill_push[1] ? 4'd1 : 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      issue_pointer <= 4'd0;
      write_head <= 3'd0;
      write_tail <= 3'd0;
    end else begin
      if (drain_mode)
        write_pointer <= issue_pointer;
      else
        write_pointer <= write_pointer + pushed;
      if (issue_write) begin
        issue_pointer <= issue_pointer + {1'b0, run};
        write_tail <= write_tail + 3'd1;
      end
      if (response_valid)
        write_head <= write_head + 3'd1;
    end
  end

  // Read requests, direct reads first
  reg         read_kind_direct [0:3];
  reg [14:0]  read_burst_line [0:3];
  reg [1:0]   read_burst_last [0:3];
  reg [2:0]   read_head;
  reg [2:0]   read_tail;
  reg [1:0]   read_beat;

  wire [2:0]  reads_outstanding = read_tail - read_head;
  wire        read_slot = !l2_arvalid & (reads_outstanding != 3'd4) & !drain_mode;
  wire        issue_read = read_slot & (direct_request_valid | refill_request_valid);
  wire [14:0] request_line = direct_request_valid ? direct_request_line : refill_request_line;
  wire [2:0]  request_length = direct_request_valid ? direct_request_length : refill_request_length;

  assign direct_request_ready = read_slot;
  assign refill_request_ready = read_slot & !direct_request_valid;

  always @(posedge clk) begin
    if (rst) begin
      l2_arvalid <= 1'b0;
    end else begin
      if (issue_read)
        l2_arvalid <= 1'b1;
      else if (l2_arready)
        l2_arvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_read) begin
      l2_araddr <= line_address(request_line);
      l2_arlen <= {5'd0, request_length - 3'd1};
      read_kind_direct[read_tail[1:0]] <= direct_request_valid;
      read_burst_line[read_tail[1:0]] <= request_line;
      read_burst_last[read_tail[1:0]] <= request_length[1:0] - 2'd1;
    end
  end

  // Read data buffer of two beats, so that rready can come from a flip-flop
  reg [127:0] beat_data [0:1];
  reg [1:0]   beat_code [0:1];
  reg         beat_write;
  reg         beat_read;
  reg [1:0]   beat_count;

  wire        beat_in = l2_rvalid & l2_rready;
  wire        beat_ready = beat_count != 2'd0;
  wire        head_direct = read_kind_direct[read_head[1:0]];
  wire [14:0] head_line = read_burst_line[read_head[1:0]] + {13'd0, read_beat};
  wire        head_last = read_beat == read_burst_last[read_head[1:0]];
  wire [1:0]  head_code = beat_code[beat_read];
  wire        beat_out = beat_ready & (drain_mode | head_direct | refill_ready);

  always @(posedge clk) begin
    if (beat_in) begin
      beat_data[beat_write] <= l2_rdata;
      beat_code[beat_write] <= l2_rresp;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      beat_write <= 1'b0;
      beat_read <= 1'b0;
      beat_count <= 2'd0;
      l2_rready <= 1'b0;
      read_beat <= 2'd0;
      read_head <= 3'd0;
      read_tail <= 3'd0;
    end else begin
      if (beat_in)
        beat_write <= !beat_write;
      if (beat_out)
        beat_read <= !beat_read;
      beat_count <= beat_count + {1'b0, beat_in} - {1'b0, beat_out};
      l2_rready <= beat_count == {1'b0, beat_out};
      if (issue_read)
        read_tail <= read_tail + 3'd1;
      if (beat_out) begin
        read_beat <= head_last ? 2'd0 : read_beat + 2'd1;
        if (head_last)
          read_head <= read_head + 3'd1;
      end
    end
  end

  assign staging_write = beat_ready & head_direct & !drain_mode;
  assign staging_line = head_line;
  assign staging_word = beat_data[beat_read];
  assign staging_error = head_code != 2'b00;
  assign staging_last = head_last;

  assign refill_valid = beat_ready & !head_direct & !drain_mode;
  assign refill_line = head_line;
  assign refill_word = (head_code != 2'b00) ? POISON : beat_data[beat_read];

  // Oldest refill read outstanding; refills are issued in line order, so it
  // is the first refill entry from the head
  wire [2:0] read_slot1 = read_head + 3'd1;
  wire [2:0] read_slot2 = read_head + 3'd2;
  wire [2:0] read_slot3 = read_head + 3'd3;
  wire       refill_at0 = (reads_outstanding > 3'd0) & !read_kind_direct[read_head[1:0]];
  wire       refill_at1 = (reads_outstanding > 3'd1) & !read_kind_direct[read_slot1[1:0]];
  wire       refill_at2 = (reads_outstanding > 3'd2) & !read_kind_direct[read_slot2[1:0]];
  wire       refill_at3 = (reads_outstanding > 3'd3) & !read_kind_direct[read_slot3[1:0]];

  assign refill_oldest_valid = refill_at0 | refill_at1 | refill_at2 | refill_at3;
  assign refill_oldest_line = refill_at0 ? head_line
                            : refill_at1 ? read_burst_line[read_slot1[1:0]]
                            : refill_at2 ? read_burst_line[read_slot2[1:0]]
                            : read_burst_line[read_slot3[1:0]];

  // Count the responses other than OKAY, a write and a read beat in one cycle
  // counting twice
  wire read_failed = beat_out & (head_code != 2'b00);

  always @(posedge clk) begin
    if (rst)
      l2_error <= 2'd0;
    else
      l2_error <= drain_mode ? 2'd0 : {1'b0, write_failed} + {1'b0, read_failed};
  end

  // Drain until nothing is owed in either direction
  assign quiet = !l2_awvalid & !l2_arvalid & !l2_wvalid & !response_valid
               & (write_tail == write_head) & (read_tail == read_head)
               & (beat_count == 2'd0) & (write_pointer == send_pointer);

  always @(posedge clk) begin
    if (rst)
      draining <= 1'b0;
    else
      draining <= drain_mode & !quiet;
  end

endmodule
