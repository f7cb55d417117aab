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
  output [14:0] lr_range_line,
  input [1:0] lr_ready,
  output reg pd_valid,
  output [10:0] pd_tile,
  output pd_last,
  output [9:0] pd_batch_end,
  input [3:0] chunk_free,
  input [3:0] desc_free,
  output [1:0] lt_valid,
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
  // The line register and its copy for the spill range check alone, which
  // otherwise waits on the line's fanout to every other user. Synthesis
  // merges equal registers, so the copy alone is reset.
  reg [14:0] line;
  reg [14:0] range_line;
  reg [14:0] limit;
  reg end_known;
  reg first_pending;
  wire [3:0] count_m1;
  wire [10:0] cuts;
  wire write_failed;
  wire pass_end;
  wire [10:0] pass_tile;
  wire pass_last;
  wire [9:0] pass_batch_end;

  reg [1:0] offer;
  reg [1:0] offer_last;
  reg [1:0] taken_before;
  reg [1:0] taken_earlier;

  // Lines taken by the ring store this cycle
  wire take0 = offer[0] & lr_ready[0];
  wire take1 = take0 & offer[1] & lr_ready[1];
  wire [1:0] taken = {1'b0, take0} + {1'b0, take1};

  // Start a record only with room for its two descriptor pushes
  wire room = desc_free >= 4'd4;
  wire head0_marker = mq_valid[0] & mq_entry0[31];
  wire head0_record = mq_valid[0] & !mq_entry0[31];
  wire head1_record = mq_valid[1] & !mq_entry1[31];

  // Space left in the decompressor for lines not yet counted there
  wire [4:0] in_flight = {3'd0, taken_before} + {3'd0, taken_earlier} + {4'd0, offer[0]} + {4'd0, offer[1]};
  wire [4:0] space = {1'b0, chunk_free} - in_flight;
  wire space_one = !space[4] & (space != 5'd0);
  wire space_two = !space[4] & (space > 5'd1);

  // Work out the next state for none, one and two lines taken. The takes
  // come late from the ring store's bank and staging checks, so they only
  // select among the three outcomes.
  integer outcome;
  reg [2:0] outcome_done;
  reg [2:0] outcome_marker;
  reg [2:0] outcome_load;
  reg [2:0] outcome_eq_pop;
  reg [2:0] outcome_current;
  reg [2:0] outcome_end_known;
  reg [2:0] outcome_first;
  reg [1:0] outcome_offer [0:2];
  reg [1:0] outcome_last [0:2];
  reg [14:0] outcome_line [0:2];
  reg [14:0] outcome_limit [0:2];
  reg [54:0] outcome_entry;
  reg outcome_free;
  reg outcome_want_end;

  always @(*) begin
    for (outcome = 0; outcome < 3; outcome = outcome + 1) begin
      outcome_done[outcome] = current & (((outcome >= 1) & offer_last[0]) | ((outcome == 2) & offer_last[1]));
      outcome_free = !current | outcome_done[outcome];
      outcome_marker[outcome] = outcome_free & room & head0_marker & !(outcome_done[outcome] & pass_end);
      outcome_load[outcome] = outcome_free & room & (outcome_marker[outcome] ? head1_record : head0_record);
      outcome_entry = outcome_marker[outcome] ? mq_entry1 : mq_entry0;

      // Record end from the end queue, in match order
      outcome_want_end = outcome_load[outcome] | (current & !outcome_done[outcome] & !end_known);
      outcome_eq_pop[outcome] = outcome_want_end & eq_valid;
      outcome_current[outcome] = outcome_load[outcome] | (current & !outcome_done[outcome]);
      outcome_line[outcome] = outcome_load[outcome] ? outcome_entry[14:0] : line + outcome[14:0];
      outcome_end_known[outcome] = outcome_load[outcome] ? eq_valid : (end_known | outcome_eq_pop[outcome]);

      // Until the end is known, only the two lines of the first vertex are safe
      outcome_limit[outcome] = outcome_load[outcome] ? (eq_valid ? eq_line : outcome_entry[14:0] + 15'd2) :
                               (outcome_eq_pop[outcome] ? eq_line : limit);

      outcome_offer[outcome][0] = outcome_current[outcome] & (outcome_line[outcome] != outcome_limit[outcome]) & space_one;
      outcome_offer[outcome][1] = (READ_LANES == 2) & outcome_offer[outcome][0] &
                                  (outcome_line[outcome] + 15'd1 != outcome_limit[outcome]) & space_two;
      outcome_last[outcome] = {outcome_end_known[outcome] & (outcome_line[outcome] + 15'd2 == outcome_limit[outcome]),
                               outcome_end_known[outcome] & (outcome_line[outcome] + 15'd1 == outcome_limit[outcome])};
      outcome_first[outcome] = outcome_load[outcome] | (first_pending & (outcome == 0));
    end
  end

  // Select the outcome of the takes
  wire record_done = outcome_done[taken];
  wire record_pass_done = record_done & pass_end;
  wire take_marker = outcome_marker[taken];
  wire load = outcome_load[taken];

  assign mq_pop = {1'b0, take_marker} + {1'b0, load};
  assign eq_pop = outcome_eq_pop[taken];

  always @(posedge clk) begin
    if (rst) begin
      current <= 1'b0;
      offer <= 2'b00;
      taken_before <= 2'd0;
      taken_earlier <= 2'd0;
      pd_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      first_pending <= outcome_first[taken];
      current <= outcome_current[taken];
      offer <= outcome_offer[taken];
      taken_before <= taken;
      taken_earlier <= taken_before;
      pd_valid <= record_pass_done | take_marker;
    end
  end

  always @(posedge clk) begin
    line <= outcome_line[taken];
    range_line <= rst ? 15'd0 : outcome_line[taken];
    limit <= outcome_limit[taken];
    end_known <= outcome_end_known[taken];
    offer_last <= outcome_last[taken];
  end

  // Record fields. Both head entries are registered in every cycle, and the
  // late takes only register which of them was loaded, so the fields are a
  // select among registers.
  reg [1:0] fields_source;
  reg [38:0] head_fields0;
  reg [38:0] head_fields1;
  reg [38:0] kept_fields;
  wire [38:0] fields = (fields_source == 2'd1) ? head_fields0 :
                       ((fields_source == 2'd2) ? head_fields1 : kept_fields);

  assign {pass_batch_end, pass_last, pass_tile, pass_end, write_failed, cuts, count_m1} = fields;

  always @(posedge clk) begin
    if (rst)
      fields_source <= 2'd0;
    else
      fields_source <= load ? (take_marker ? 2'd2 : 2'd1) : 2'd0;
  end

  always @(posedge clk) begin
    head_fields0 <= {mq_entry0[54:32], mq_entry0[30:15]};
    head_fields1 <= {mq_entry1[54:32], mq_entry1[30:15]};
    kept_fields <= fields;
  end

  // Pass completion once its last line was taken, from the record's fields
  // or from a marker at the queue head
  reg pd_from_record;
  reg [21:0] pd_record_pass;
  reg [21:0] pd_marker_pass;

  always @(posedge clk) begin
    pd_from_record <= record_pass_done;
    pd_record_pass <= {pass_batch_end, pass_last, pass_tile};
    pd_marker_pass <= mq_entry0[54:33];
  end

  assign {pd_batch_end, pd_last, pd_tile} = pd_from_record ? pd_record_pass : pd_marker_pass;

  assign lr_valid = offer;
  assign lr_line = line;
  assign lr_range_line = range_line;

  // Descriptors for the decompressor, record before pass end
  assign dp_record = take0 & first_pending;
  assign dp_count_m1 = count_m1;
  assign dp_cuts = cuts;
  assign dp_write_failed = write_failed;
  assign dp_pass_end = record_pass_done | take_marker;

  // Line tags, aligned with the decoder output two cycles after the take
  reg [1:0] tag_valid [0:1];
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
    tag_last[0] <= {take1 & offer_last[1], take0 & offer_last[0]};
    tag_last[1] <= tag_last[0];
  end

  assign lt_valid = tag_valid[1];
  assign lt_last = tag_last[1];

  assign busy = current | (offer != 2'b00) | (tag_valid[0] != 2'b00) | (tag_valid[1] != 2'b00) | pd_valid;

endmodule
