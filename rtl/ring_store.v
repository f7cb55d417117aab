// Ring line store

module ring_store (
  input  wire         clk,
  input  wire         rst,

  input  wire [1:0]   line_offer,
  input  wire [1:0]   line_write,
  input  wire [14:0]  wr_line_num,
  input  wire [127:0] wr_line_word0,
  input  wire [127:0] wr_line_word1,
  output wire [3:0]   queue_ready,
  output wire [3:0]   queue_pending,
  output wire [59:0]  queue_oldest_line,

  input  wire         refill_valid,
  input  wire [14:0]  refill_line,
  input  wire [127:0] refill_word,
  output wire         refill_ready,
  output reg          refill_done,
  output reg  [14:0]  refill_done_next,
  output wire         refill_held,
  output wire [14:0]  refill_held_line,
  input  wire [14:0]  line_tail,

  input  wire [1:0]   lr_valid,
  input  wire [14:0]  lr_line,
  input  wire [1:0]   lr_spilled,
  output wire [1:0]   lr_ready,
  output reg  [1:0]   lr_rvalid,
  output reg  [14:0]  lr_rline0,
  output wire [127:0] lr_rword0,
  output wire [127:0] lr_rword1,
  output wire [7:0]   lr_rcheck0,
  output wire [7:0]   lr_rcheck1,
  output reg  [1:0]   lr_rerror,

  output reg          direct_request_valid,
  output reg  [14:0]  direct_request_line,
  output reg  [2:0]   direct_request_length,
  input  wire         direct_request_ready,
  input  wire         spill_oldest_valid,
  input  wire [14:0]  spill_oldest_line,
  input  wire         staging_write,
  input  wire [14:0]  staging_line,
  input  wire [127:0] staging_word,
  input  wire         staging_error,
  input  wire         staging_last,
  input  wire         pd_valid,

  output wire         idle
);

  // Refill register
  reg         refill_full;
  reg [14:0]  refill_held_number;
  reg [127:0] refill_held_word;
  reg [1:0]   refill_wait;

  // Staging buffer for lines read straight from L2
  reg [12:0]  staging_group;
  reg [3:0]   staging_valid;
  reg [3:0]   staging_failed;
  reg [127:0] staging_data [0:3];
  reg         staging_pending;

  // Read lanes
  wire [14:0] lane1_line = lr_line + 15'd1;
  wire [1:0]  lane0_bank = lr_line[1:0];
  wire [1:0]  lane1_bank = lane1_line[1:0];

  // Drop refill data whose line was freed while in flight. The test uses
  // the tail of the cycle before, which is safe because a new line takes
  // the slot only after the credited tail, two cycles later, has passed.
  reg         refill_freed;
  wire        refill_live = refill_full & !refill_freed;
  wire [1:0]  refill_bank = refill_held_number[1:0];

  // A refill write that waited three cycles takes its bank from the reads
  wire        refill_forced = refill_live & (refill_wait == 2'd3);
  wire        lane0_forced = refill_forced & (refill_bank == lane0_bank);
  wire        lane1_forced = refill_forced & (refill_bank == lane1_bank);

  wire        lane0_hit = (staging_group == lr_line[14:2]) & staging_valid[lr_line[1:0]];
  wire        lane1_hit = (staging_group == lane1_line[14:2]) & staging_valid[lane1_line[1:0]];

  // Hold a lane's bank for its read before the spill ranges are known, so
  // that the bank's address and writes wait only on registers. A held bank
  // whose line turns out spilled, or whose lane 1 is not taken, is read all
  // the same and its data dropped.
  // No bank is held while a direct read is outstanding, since lane 0 then
  // waits for the staging buffer.
  wire        direct_waiting = direct_request_valid | staging_pending;
  wire        hold0 = lr_valid[0] & !lane0_forced & !direct_waiting;
  wire        hold1 = lr_valid[0] & lr_valid[1] & !lane1_forced & !direct_waiting;

  wire        take0 = lr_valid[0] & (lr_spilled[0] ? lane0_hit : hold0);
  wire        take1 = take0 & lr_valid[1] & (lr_spilled[1] ? lane1_hit : hold1);

  assign lr_ready = {take1, take0};

  // Emit lanes
  wire [14:0] write_line1 = wr_line_num + 15'd1;
  wire [1:0]  write_bank0 = wr_line_num[1:0];
  wire [1:0]  write_bank1 = write_line1[1:0];

  wire [127:0] bank_data [0:3];
  wire [3:0]   refill_written;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : banks
      reg [127:0] queue_data [0:3];
      reg [14:0]  queue_line [0:3];
      reg [1:0]   queue_read;
      reg [1:0]   queue_write;
      reg [2:0]   queue_count;

      wire from_lane0 = line_write[0] & (write_bank0 == bank);
      wire from_lane1 = line_write[1] & (write_bank1 == bank);
      wire push = from_lane0 | from_lane1;

      // Write an offered line into the free entry before it is accepted, so
      // that the wide data enables wait only on registers. A refused line
      // is written again in the cycle that it is taken.
      wire offer0 = line_offer[0] & (write_bank0 == bank);
      wire offer1 = line_offer[1] & (write_bank1 == bank);
      wire fill = (offer0 | offer1) & (queue_count != 3'd4);

      // Reads first, then refill writes, then emit writes
      wire held0 = hold0 & (lane0_bank == bank);
      wire held1 = hold1 & (lane1_bank == bank);
      wire held = held0 | held1;
      wire refill_for_bank = refill_live & (refill_bank == bank);
      wire refill_here = refill_for_bank & (refill_forced | !held);
      wire emit_here = !held & !refill_for_bank & (queue_count != 3'd0);
      wire pop = emit_here;

      // Write data follow the refill register whenever it holds a line for
      // this bank, since no emit write can take the bank in that cycle
      wire [7:0] read_row = held0 ? lr_line[9:2] : lane1_line[9:2];
      wire [7:0] write_row = refill_for_bank ? refill_held_number[9:2] : queue_line[queue_read][9:2];
      wire [127:0] write_word = refill_for_bank ? refill_held_word : queue_data[queue_read];

      always @(posedge clk) begin
        if (rst) begin
          queue_read <= 2'd0;
          queue_write <= 2'd0;
          queue_count <= 3'd0;
        end else begin
          if (push)
            queue_write <= queue_write + 2'd1;
          if (pop)
            queue_read <= queue_read + 2'd1;
          queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
      end

      always @(posedge clk) begin
        if (fill) begin
          queue_data[queue_write] <= offer0 ? wr_line_word0 : wr_line_word1;
          queue_line[queue_write] <= offer0 ? wr_line_num : write_line1;
        end
      end

      ring_sram sram (
        .clk(clk),
        .enable(held | refill_here | emit_here),
        .write(!held),
        .address(held ? read_row : write_row),
        .write_data(write_word),
        .read_data(bank_data[bank])
      );

      assign queue_ready[bank] = queue_count != 3'd4;
      assign queue_pending[bank] = queue_count != 3'd0;
      assign queue_oldest_line[15 * bank +: 15] = queue_line[queue_read];
      assign refill_written[bank] = refill_here;
    end
  endgenerate

  // Refill register
  wire refill_leaving = refill_full & (refill_freed | (refill_written != 4'd0));
  assign refill_ready = !refill_full;
  assign refill_held = refill_full;
  assign refill_held_line = refill_held_number;

  always @(posedge clk) begin
    if (rst) begin
      refill_full <= 1'b0;
      refill_wait <= 2'd0;
      refill_done <= 1'b0;
    end else begin
      refill_done <= refill_leaving;
      if (refill_valid & !refill_full) begin
        refill_full <= 1'b1;
        refill_wait <= 2'd0;
      end else if (refill_leaving) begin
        refill_full <= 1'b0;
      end else if (refill_full & (refill_wait != 2'd3)) begin
        refill_wait <= refill_wait + 2'd1;
      end
    end
  end

  wire [14:0] loaded_distance = refill_line - line_tail;
  wire [14:0] held_distance = refill_held_number - line_tail;

  always @(posedge clk) begin
    if (refill_valid & !refill_full) begin
      refill_held_number <= refill_line;
      refill_held_word <= refill_word;
      refill_freed <= loaded_distance[14];
    end else begin
      refill_freed <= held_distance[14];
    end
    refill_done_next <= refill_held_number + 15'd1;
  end

  // Read return, one cycle after the take
  reg       lane0_staged;
  reg       lane1_staged;
  reg [1:0] lane0_bank_held;
  reg [1:0] lane1_bank_held;
  reg [1:0] lane0_index;
  reg [1:0] lane1_index;

  always @(posedge clk) begin
    if (rst)
      lr_rvalid <= 2'b00;
    else
      lr_rvalid <= {take1, take0};
  end

  always @(posedge clk) begin
    lr_rline0 <= lr_line;
    lane0_staged <= lr_spilled[0];
    lane1_staged <= lr_spilled[1];
    lane0_bank_held <= lane0_bank;
    lane1_bank_held <= lane1_bank;
    lane0_index <= lr_line[1:0];
    lane1_index <= lane1_line[1:0];
    lr_rerror <= {take1 & lr_spilled[1] & staging_failed[lane1_line[1:0]], take0 & lr_spilled[0] & staging_failed[lr_line[1:0]]};
  end

  // Staged entries are not rewritten until a new direct read, which only
  // starts after a refused lane, so they can be read a cycle after the take
  assign lr_rword0 = lane0_staged ? staging_data[lane0_index] : bank_data[lane0_bank_held];
  assign lr_rword1 = lane1_staged ? staging_data[lane1_index] : bank_data[lane1_bank_held];

  // Take the decoders' syndrome and parity from each bank's read word and
  // from each staged line as it is written, so that they do not wait on the
  // lane's bank select after the banks' late read data
  function [7:0] check_bits(input [127:0] word);
    integer index;
    integer position;
    reg [6:0] syndrome;
    begin
      syndrome = word[126:120];
      position = 2;
      for (index = 0; index < 120; index = index + 1) begin
        position = position + 1;
        if ((position & (position - 1)) == 0)
          position = position + 1;
        syndrome = syndrome ^ ({7{word[index]}} & position[6:0]);
      end
      check_bits = {^word, syndrome};
    end
  endfunction

  reg [7:0] staging_check [0:3];
  wire [7:0] bank_check [0:3];

  genvar checked;
  generate
    for (checked = 0; checked < 4; checked = checked + 1) begin : bank_checks
      assign bank_check[checked] = check_bits(bank_data[checked]);
    end
  endgenerate

  assign lr_rcheck0 = lane0_staged ? staging_check[lane0_index] : bank_check[lane0_bank_held];
  assign lr_rcheck1 = lane1_staged ? staging_check[lane1_index] : bank_check[lane1_bank_held];

  // Direct read for a refused lane 0. It takes the next line too when that
  // line is spilled as well, is in the same group and has its write
  // response, so that no L2 location is read that its line has not filled.
  wire        lane0_miss = lr_valid[0] & lr_spilled[0] & !lane0_hit;
  wire [14:0] acked_lines = spill_oldest_line - lr_line;
  wire        next_acked = !spill_oldest_valid | (acked_lines[14:1] != 14'd0);
  wire        take_next = lr_spilled[1] & (lr_line[1:0] != 2'd3) & next_acked;
  wire        direct_accept = direct_request_valid & direct_request_ready;

  always @(posedge clk) begin
    if (rst) begin
      direct_request_valid <= 1'b0;
      staging_pending <= 1'b0;
    end else begin
      if (direct_accept)
        direct_request_valid <= 1'b0;
      else if (lane0_miss & !staging_pending & !direct_request_valid)
        direct_request_valid <= 1'b1;
      if (direct_accept)
        staging_pending <= 1'b1;
      else if (staging_write & staging_last)
        staging_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (lane0_miss & !staging_pending & !direct_request_valid) begin
      direct_request_line <= lr_line;
      direct_request_length <= take_next ? 3'd2 : 3'd1;
    end
  end

  // Staging entries fill as beats arrive and clear at each pass end
  always @(posedge clk) begin
    if (rst) begin
      staging_valid <= 4'd0;
    end else begin
      if (direct_accept)
        staging_valid <= 4'd0;
      else if (staging_write)
        staging_valid <= (pd_valid ? 4'd0 : staging_valid) | (4'd1 << staging_line[1:0]);
      else if (pd_valid)
        staging_valid <= 4'd0;
    end
  end

  always @(posedge clk) begin
    if (direct_accept)
      staging_group <= direct_request_line[14:2];
    if (staging_write) begin
      staging_data[staging_line[1:0]] <= staging_word;
      staging_check[staging_line[1:0]] <= check_bits(staging_word);
      staging_failed[staging_line[1:0]] <= staging_error;
    end
  end

  assign idle = (queue_pending == 4'd0) & !refill_full & !staging_pending & !direct_request_valid;

endmodule
