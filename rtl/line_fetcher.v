// Ring line fetcher
module line_fetcher #(
  parameter READ_LANES = 2
) (
  input clk,
  input rst,
  input [1:0] mq_valid,
  input [54:0] mq_entry0,
  input [54:0] mq_entry1,
  output [1:0] mq_pop,
  input eq_valid,
  input [14:0] eq_line,
  output eq_pop,
  output [1:0] lr_valid,
  output [14:0] lr_line,
  input [1:0] lr_ready,
  output reg pd_valid,
  output reg [10:0] pd_tile,
  output reg pd_last,
  output reg [9:0] pd_batch_end,
  input [3:0] chunk_free,
  input [3:0] desc_free,
  output [1:0] lt_valid,
  output [1:0] lt_first,
  output [1:0] lt_last,
  output dp_record,
  output [3:0] dp_count_m1,
  output [10:0] dp_cuts,
  output dp_write_failed,
  output dp_pass_end,
  output busy
);

  // Current record
  reg current;
  reg [14:0] line;
  reg [14:0] limit;
  reg end_known;
  reg first_pending;
  reg [3:0] count_m1;
  reg [10:0] cuts;
  reg write_failed;
  reg pass_end;
  reg [10:0] pass_tile;
  reg pass_last;
  reg [9:0] pass_batch_end;

  reg [1:0] offer;
  reg [1:0] offer_last;
  reg [1:0] taken_before;
  reg [1:0] taken_earlier;

  // Lines taken by the ring store this cycle
  wire take0 = offer[0] & lr_ready[0];
  wire take1 = take0 & offer[1] & lr_ready[1];
  wire [1:0] taken = {1'b0, take0} + {1'b0, take1};
  wire record_done = current & ((take0 & offer_last[0]) | (take1 & offer_last[1]));
  wire record_pass_done = record_done & pass_end;
  wire free_after = !current | record_done;

  // Start a record only with room for its two descriptor pushes
  wire room = desc_free >= 4'd4;
  wire head0_marker = mq_valid[0] & mq_entry0[31];
  wire head0_record = mq_valid[0] & !mq_entry0[31];
  wire head1_record = mq_valid[1] & !mq_entry1[31];
  wire take_marker = free_after & room & head0_marker & !record_pass_done;
  wire load = free_after & room & (take_marker ? head1_record : head0_record);
  wire [54:0] entry = take_marker ? mq_entry1 : mq_entry0;

  assign mq_pop = {1'b0, take_marker} + {1'b0, load};

  // Record end from the end queue, in match order
  wire want_end = load | (current & !record_done & !end_known);
  assign eq_pop = want_end & eq_valid;

  wire current_next = load | (current & !record_done);
  wire [14:0] line_next = load ? entry[14:0] : line + {13'd0, taken};
  wire end_known_next = load ? eq_valid : (end_known | eq_pop);

  // Until the end is known, only the two lines of the first vertex are safe
  wire [14:0] limit_next = load ? (eq_valid ? eq_line : entry[14:0] + 15'd2) : (eq_pop ? eq_line : limit);

  // Space left in the decompressor for lines not yet counted there
  wire [4:0] in_flight = {3'd0, taken_before} + {3'd0, taken_earlier} + {4'd0, offer[0]} + {4'd0, offer[1]};
  wire [4:0] space = {1'b0, chunk_free} - in_flight;
  wire space_one = !space[4] & (space != 5'd0);
  wire space_two = !space[4] & (space > 5'd1);

  wire [14:0] line_plus1 = line_next + 15'd1;
  wire [14:0] line_plus2 = line_next + 15'd2;
  wire lane0_next = current_next & (line_next != limit_next) & space_one;
  wire lane1_next = (READ_LANES == 2) & lane0_next & (line_plus1 != limit_next) & space_two;

  always @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
      offer <= 2'b00;
      taken_before <= 2'd0;
      taken_earlier <= 2'd0;
      pd_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      first_pending <= load | (first_pending & !take0);
      current <= current_next;
      offer <= {lane1_next, lane0_next};
      taken_before <= taken;
      taken_earlier <= taken_before;
      pd_valid <= record_pass_done | take_marker;
    end
  end

  always @(posedge clk) begin
    line <= line_next;
    limit <= limit_next;
    end_known <= end_known_next;
    offer_last <= {end_known_next & (line_plus2 == limit_next), end_known_next & (line_plus1 == limit_next)};
  end

  always @(posedge clk) begin
    if (load) begin
      count_m1 <= entry[18:15];
      cuts <= entry[29:19];
      write_failed <= entry[30];
      pass_end <= entry[32];
      pass_tile <= entry[43:33];
      pass_last <= entry[44];
      pass_batch_end <= entry[54:45];
    end
  end

  // Pass completion once its last line was taken
  always @(posedge clk) begin
    if (record_pass_done) begin
      pd_tile <= pass_tile;
      pd_last <= pass_last;
      pd_batch_end <= pass_batch_end;
    end else if (take_marker) begin
      pd_tile <= mq_entry0[43:33];
      pd_last <= mq_entry0[44];
      pd_batch_end <= mq_entry0[54:45];
    end
  end

  assign lr_valid = offer;
  assign lr_line = line;

  // Descriptors for the decompressor, record before pass end
  assign dp_record = take0 & first_pending;
  assign dp_count_m1 = count_m1;
  assign dp_cuts = cuts;
  assign dp_write_failed = write_failed;
  assign dp_pass_end = record_pass_done | take_marker;

  // Line tags, aligned with the decoder output two cycles after the take
  reg [1:0] tag_valid [0:1];
  reg [1:0] tag_first [0:1];
  reg [1:0] tag_last [0:1];

  always @(posedge clk) begin
    if (rst) begin
      tag_valid[0] <= 2'b00;
      tag_valid[1] <= 2'b00;
    end else begin
      tag_valid[0] <= {take1, take0};
      tag_valid[1] <= tag_valid[0];
    end
  end

  always @(posedge clk) begin
    tag_first[0] <= {1'b0, take0 & first_pending};
    tag_last[0] <= {take1 & offer_last[1], take0 & offer_last[0]};
    tag_first[1] <= tag_first[0];
    tag_last[1] <= tag_last[0];
  end

  assign lt_valid = tag_valid[1];
  assign lt_first = tag_first[1];
  assign lt_last = tag_last[1];

  assign busy = current | (offer != 2'b00) | (tag_valid[0] != 2'b00) | (tag_valid[1] != 2'b00) | pd_valid;

endmodule
