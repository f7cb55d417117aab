// Line packer

module line_packer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  output reg          advance,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire         in_last,
  input  wire [231:0] in_code,
  input  wire [7:0]   in_length,
  input  wire [47:0]  rec_fields,
  input  wire         cmd_inject,
  input  wire         cmd_inject_double,
  input  wire [6:0]   cfg_inject_bit,
  output wire [1:0]   line_load,
  output wire [119:0] line_payload0,
  output wire [119:0] line_payload1,
  output wire [127:0] line_flip,
  output reg  [1:0]   wr_line_valid,
  input  wire         wr_line_ready,
  output reg  [14:0]  wr_line_num,
  output reg          wr_rec_valid,
  input  wire         wr_rec_ready,
  output reg  [62:0]  wr_rec_data,
  output reg  [4:0]   wr_rec_lines,
  input  wire         upstream_busy,
  output wire         wr_busy
);

  localparam [7:0] LINE_BITS = 8'd116;

  // Track the bit position in the open line
  // position already holds the start of the vertex waiting at the coder
  // output, so the window shift runs beside the position update instead of
  // after it. The shift is split in two: whole bytes here, the remaining
  // three bits when the lines are written.
  reg  [6:0]   position;
  wire [8:0]   position_sum = {2'd0, position} + {1'b0, in_length};
  wire         two_full = position_sum >= {LINE_BITS, 1'b0};
  wire [8:0]   position_rest = two_full ? position_sum - {LINE_BITS, 1'b0} : position_sum - {1'b0, LINE_BITS};
  wire         rest_used = position_rest != 9'd0;
  wire [343:0] window_coarse = {112'd0, in_code} << {position[6:3], 3'd0};
  wire         pack = advance & in_valid;

  always @(posedge clk) begin
    if (rst)
      position <= 7'd0;
    else if (pack)
      position <= in_last ? 7'd0 : position_rest[6:0];
  end

  // Register the packed vertex
  reg          packed_valid;
  reg          packed_first;
  reg          packed_last;
  reg          packed_two_full;
  reg          packed_keep;
  reg  [1:0]   packed_lines;
  reg  [343:0] packed_window;
  reg  [2:0]   packed_fine;
  reg  [47:0]  packed_fields;
  wire         packed_clk;

  clock_gate packed_gate (
    .clk(clk),
    .enable(pack | rst),
    .test_enable(test_enable),
    .gated_clk(packed_clk)
  );

  always @(posedge packed_clk) begin
    packed_window <= window_coarse;
  end

  always @(posedge clk) begin
    if (pack) begin
      packed_fine <= position[2:0];
      packed_first <= in_first;
      packed_last <= in_last;
      packed_two_full <= two_full;
      packed_keep <= ~in_last & rest_used;
      packed_lines <= {1'b0, two_full} + 2'd1 + {1'b0, in_last & rest_used};
    end
    if (pack & in_last)
      packed_fields <= rec_fields;
  end

  always @(posedge clk) begin
    if (rst)
      packed_valid <= 1'b0;
    else if (advance)
      packed_valid <= in_valid;
  end

  // Merge the open line into the first new line
  // Bits of the open line never reach past the start position of the next
  // vertex, so an OR is enough.
  reg  [115:0] partial;
  reg          partial_live;
  wire         push = advance & packed_valid;
  wire         partial_clk;
  wire [346:0] window = {3'd0, packed_window} << packed_fine;
  wire [115:0] line0 = window[115:0] | (partial & {116{partial_live}});
  wire [115:0] line1 = window[231:116];
  wire [115:0] line2 = {1'b0, window[346:232]};
  wire [1:0]   push_count = push ? packed_lines : 2'd0;

  clock_gate partial_gate (
    .clk(clk),
    .enable(push | rst),
    .test_enable(test_enable),
    .gated_clk(partial_clk)
  );

  always @(posedge partial_clk) begin
    partial <= packed_two_full ? line2 : line1;
  end

  always @(posedge clk) begin
    if (rst)
      partial_live <= 1'b0;
    else if (push)
      partial_live <= packed_keep;
  end

  // Queue the lines
  // The queue shifts toward entry 0 as lines leave, so the two oldest lines
  // always sit in entries 0 and 1 and reach the encoders without a read mux.
  reg  [2:0]   queue_count;
  wire [695:0] queue_data;
  wire         port_load = ~wr_line_valid[0] | wr_line_ready;
  wire         head_one = queue_count != 3'd0;
  wire         head_two = queue_count >= 3'd2;
  wire [1:0]   head_lines = {head_two, head_one & ~head_two};
  wire [1:0]   pop_count = port_load ? head_lines : 2'd0;
  wire [2:0]   queue_count_next = queue_count + {1'b0, push_count} - {1'b0, pop_count};

  // Select the new content of one entry
  // The bits stand for entry + 1, entry + 2, line0, line1 and line2. With no
  // bit set the entry keeps its content.
  function [4:0] entry_source;
    input [2:0] entry;
    input [2:0] count;
    input [1:0] pop;
    input [1:0] fill;
    reg   [3:0] source;
    reg   [3:0] arrival;
    begin
      source = {1'b0, entry} + {2'd0, pop};
      arrival = source - {1'b0, count};
      entry_source = 5'd0;
      if (source < {1'b0, count}) begin
        if (pop == 2'd1)
          entry_source = 5'b00001;
        else if (pop == 2'd2)
          entry_source = 5'b00010;
      end else if (arrival < {2'd0, fill}) begin
        if (arrival == 4'd0)
          entry_source = 5'b00100;
        else if (arrival == 4'd1)
          entry_source = 5'b01000;
        else
          entry_source = 5'b10000;
      end
    end
  endfunction

  genvar entry;
  generate
    for (entry = 0; entry < 6; entry = entry + 1) begin : queue_entry
      wire [115:0] next_one;
      wire [115:0] next_two;
      wire [4:0]   source_hold = entry_source(entry, queue_count, 2'd0, push_count);
      wire [4:0]   source_pop = entry_source(entry, queue_count, head_lines, push_count);
      wire [4:0]   source = port_load ? source_pop : source_hold;
      wire         entry_clk;
      reg  [115:0] line;

      if (entry < 5) begin : one
        assign next_one = queue_data[116 * entry + 116 +: 116];
      end else begin : one_none
        assign next_one = 116'd0;
      end

      if (entry < 4) begin : two
        assign next_two = queue_data[116 * entry + 232 +: 116];
      end else begin : two_none
        assign next_two = 116'd0;
      end

      clock_gate entry_gate (
        .clk(clk),
        .enable((source != 5'd0) | rst),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        line <= ({116{source[0]}} & next_one)
              | ({116{source[1]}} & next_two)
              | ({116{source[2]}} & line0)
              | ({116{source[3]}} & line1)
              | ({116{source[4]}} & line2);
      end

      assign queue_data[116 * entry +: 116] = line;
    end
  endgenerate

  // Offer the two oldest lines to the encoders
  reg  [14:0]  head_line;
  wire [14:0]  head_line_one = head_line + 15'd1;
  wire [14:0]  head_line_two = head_line + 15'd2;
  wire [3:0]   lap_second = head_line_one[13:10];

  // Count the lines taken by the storage
  // Every line before the port register, or before the queue head when the
  // port is empty, has been taken.
  wire [14:0]  done_line = wr_line_valid[0] ? wr_line_num : head_line;

  assign line_load = {port_load & head_two, port_load & head_one};
  assign line_payload0 = {queue_data[115:0], head_line[13:10]};
  assign line_payload1 = {queue_data[231:116], lap_second};

  always @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      head_line <= 15'd0;
      wr_line_valid <= 2'b00;
    end else begin
      queue_count <= queue_count_next;
      if (pop_count == 2'd2)
        head_line <= head_line_two;
      else if (pop_count == 2'd1)
        head_line <= head_line_one;
      if (port_load)
        wr_line_valid <= {head_two, head_one};
    end
  end

  always @(posedge clk) begin
    if (line_load[0])
      wr_line_num <= head_line;
  end

  // Inject errors
  // The flip goes into the first line that enters the port register in or
  // after the cycle of the command pulse, lane 0 when two enter together.
  reg          inject_pending;
  reg  [6:0]   inject_bit;
  reg          inject_double;
  wire [6:0]   flip_bit = cmd_inject ? cfg_inject_bit : inject_bit;
  wire         flip_double = cmd_inject ? cmd_inject_double : inject_double;
  wire         flip_now = (inject_pending | cmd_inject) & line_load[0];
  wire [6:0]   flip_next_bit = flip_bit + 7'd1;

  // The mask is offered for as long as a flip is owed. Encoder 0 applies it
  // only when it loads a line, which keeps wr_line_ready out of its path.
  assign line_flip = (inject_pending | cmd_inject) ? ((128'd1 << flip_bit) | ({127'd0, flip_double} << flip_next_bit)) : 128'd0;

  always @(posedge clk) begin
    if (rst)
      inject_pending <= 1'b0;
    else
      inject_pending <= (inject_pending | cmd_inject) & ~flip_now;
  end

  always @(posedge clk) begin
    if (cmd_inject) begin
      inject_bit <= cfg_inject_bit;
      inject_double <= cmd_inject_double;
    end
  end

  // Assemble the record
  reg  [14:0]  push_line;
  reg  [14:0]  primitive_first_line;
  reg  [4:0]   primitive_lines;
  wire [14:0]  record_first_line = packed_first ? push_line : primitive_first_line;
  wire [4:0]   record_lines = (packed_first ? 5'd0 : primitive_lines) + {3'd0, packed_lines};
  wire         record_push = push & packed_last;

  always @(posedge clk) begin
    if (rst)
      push_line <= 15'd0;
    else
      push_line <= push_line + {13'd0, push_count};
  end

  always @(posedge clk) begin
    if (push) begin
      primitive_first_line <= record_first_line;
      primitive_lines <= record_lines;
    end
  end

  // Hold records until their lines are taken
  // A record waits until done_line has reached the line after its last
  // line, so the storage sees every line of a primitive before its record.
  wire [331:0] record_data;
  reg  [1:0]   record_write;
  reg  [1:0]   record_read;
  reg  [2:0]   record_count;
  wire [3:0]   record_clk;
  reg  [82:0]  record_head;
  wire         record_reached = (done_line - record_head[82:68]) < 15'h4000;
  wire         record_ready = (record_count != 3'd0) & record_reached;
  wire         record_load = record_ready & (~wr_rec_valid | wr_rec_ready);
  wire [2:0]   record_count_next = record_count + {2'd0, record_push} - {2'd0, record_load};
  wire         record_out_clk;

  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : record_entry
      clock_gate entry_gate (
        .clk(clk),
        .enable((record_push & (record_write == entry)) | rst),
        .test_enable(test_enable),
        .gated_clk(record_clk[entry])
      );

      reg [82:0] record;

      always @(posedge record_clk[entry]) begin
        record <= {push_line + {13'd0, packed_lines}, record_lines, packed_fields, record_first_line};
      end

      assign record_data[83 * entry +: 83] = record;
    end
  endgenerate

  always @* begin
    case (record_read)
      2'd0:    record_head = record_data[82:0];
      2'd1:    record_head = record_data[165:83];
      2'd2:    record_head = record_data[248:166];
      default: record_head = record_data[331:249];
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      record_write <= 2'd0;
      record_read <= 2'd0;
      record_count <= 3'd0;
      wr_rec_valid <= 1'b0;
    end else begin
      if (record_push)
        record_write <= record_write + 2'd1;
      if (record_load)
        record_read <= record_read + 2'd1;
      record_count <= record_count_next;
      if (record_load)
        wr_rec_valid <= 1'b1;
      else if (wr_rec_ready)
        wr_rec_valid <= 1'b0;
    end
  end

  clock_gate record_out_gate (
    .clk(clk),
    .enable(record_load | rst),
    .test_enable(test_enable),
    .gated_clk(record_out_clk)
  );

  always @(posedge record_out_clk) begin
    wr_rec_data <= record_head[62:0];
    wr_rec_lines <= record_head[67:63];
  end

  // Advance while the line queue has room for three and the record queue for one
  always @(posedge clk) begin
    if (rst)
      advance <= 1'b1;
    else
      advance <= (queue_count_next <= 3'd3) & (record_count_next <= 3'd3);
  end

  assign wr_busy = upstream_busy | packed_valid | (record_count != 3'd0) | wr_rec_valid;

endmodule
