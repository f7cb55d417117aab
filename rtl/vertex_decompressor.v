// Vertex decompressor
module vertex_decompressor #(
  parameter READ_LANES = 2
) (
  input clk,
  input rst,
  input scan_en,
  input [1:0] in_valid,
  input [1:0] in_last,
  input [115:0] in_data0,
  input [115:0] in_data1,
  input [1:0] in_uncorrectable,
  input dp_record,
  input [3:0] dp_count_m1,
  input [10:0] dp_cuts,
  input dp_write_failed,
  input dp_pass_end,
  output reg [3:0] chunk_free,
  output reg [3:0] desc_free,
  output vd_valid,
  input vd_ready,
  output [255:0] vd_data,
  output [15:0] vd_side,
  output vd_pass_end,
  output vd_error,
  output busy
);

  localparam WINDOW = 5;
  parameter FIFO_DEPTH = (READ_LANES == 2) ? 7 : 3;
  localparam CAPACITY = WINDOW + FIFO_DEPTH;
  localparam DESC_DEPTH = 8;

  integer j;
  genvar slot;

  function [5:0] width_xy(input [1:0] class_code);
    case (class_code)
      2'd0: width_xy = 6'd6;
      2'd1: width_xy = 6'd10;
      2'd2: width_xy = 6'd14;
      default: width_xy = 6'd17;
    endcase
  endfunction

  function [5:0] width_z(input [1:0] class_code);
    case (class_code)
      2'd0: width_z = 6'd6;
      2'd1: width_z = 6'd10;
      2'd2: width_z = 6'd14;
      default: width_z = 6'd24;
    endcase
  endfunction

  function [16:0] extend_xy(input [16:0] field, input [1:0] class_code);
    case (class_code)
      2'd0: extend_xy = {{11{field[5]}}, field[5:0]};
      2'd1: extend_xy = {{7{field[9]}}, field[9:0]};
      2'd2: extend_xy = {{3{field[13]}}, field[13:0]};
      default: extend_xy = field;
    endcase
  endfunction

  function [23:0] extend_z(input [23:0] field, input [1:0] class_code);
    case (class_code)
      2'd0: extend_z = {{18{field[5]}}, field[5:0]};
      2'd1: extend_z = {{14{field[9]}}, field[9:0]};
      2'd2: extend_z = {{10{field[13]}}, field[13:0]};
      default: extend_z = field;
    endcase
  endfunction

  function [3:0] fifo_index(input [4:0] position);
    fifo_index = (position >= FIFO_DEPTH) ? position - FIFO_DEPTH : position;
  endfunction

  // Window entry after the refill: held, or the next of the three refills
  function [117:0] refilled(input [2:0] index, input [2:0] count, input [117:0] held,
                            input [117:0] first, input [117:0] second, input [117:0] third);
    reg [2:0] offset;
    begin
      offset = index - count;
      if (index < count)
        refilled = held;
      else if (offset == 3'd0)
        refilled = first;
      else if (offset == 3'd1)
        refilled = second;
      else
        refilled = third;
    end
  endfunction

  function [117:0] pick_entry(input [3:0] index, input [117:0] entry0, input [117:0] entry1,
                              input [117:0] entry2, input [117:0] entry3, input [117:0] entry4);
    case (index)
      4'd0: pick_entry = entry0;
      4'd1: pick_entry = entry1;
      4'd2: pick_entry = entry2;
      4'd3: pick_entry = entry3;
      default: pick_entry = entry4;
    endcase
  endfunction

  // Descriptor queue: records and pass ends, in line order
  reg [3:0] desc_count;
  reg [16:0] desc_entry [0:DESC_DEPTH-1];
  reg [16:0] desc_next [0:DESC_DEPTH-1];
  reg [1:0] desc_pop;

  wire [1:0] desc_push = {1'b0, dp_record} + {1'b0, dp_pass_end};
  wire [16:0] desc_push_a = dp_record ? {1'b0, dp_write_failed, dp_cuts, dp_count_m1} : {1'b1, 16'd0};
  wire [16:0] desc_push_b = {1'b1, 16'd0};

  always @(*) begin
    for (j = 0; j < DESC_DEPTH; j = j + 1) begin
      desc_next[j] = desc_entry[j];
      if (j + desc_pop < desc_count)
        desc_next[j] = desc_entry[j + desc_pop];
      else if (j + desc_pop == desc_count)
        desc_next[j] = desc_push_a;
      else if (j + desc_pop == desc_count + 1)
        desc_next[j] = desc_push_b;
    end
  end

  always @(posedge clk) begin
    for (j = 0; j < DESC_DEPTH; j = j + 1)
      desc_entry[j] <= desc_next[j];
  end

  // Count the pops first. The pushes follow the ring store's takes late in
  // the cycle, so they only select among counts worked out ahead.
  wire [3:0] desc_kept = desc_count - {2'd0, desc_pop};
  wire [3:0] desc_kept_free = DESC_DEPTH - desc_kept;

  always @(posedge clk) begin
    if (rst) begin
      desc_count <= 4'd0;
      desc_free <= DESC_DEPTH;
    end else begin
      case (desc_push)
        2'd0: begin
          desc_count <= desc_kept;
          desc_free <= desc_kept_free;
        end
        2'd1: begin
          desc_count <= desc_kept + 4'd1;
          desc_free <= desc_kept_free - 4'd1;
        end
        default: begin
          desc_count <= desc_kept + 4'd2;
          desc_free <= desc_kept_free - 4'd2;
        end
      endcase
    end
  end

  wire [16:0] head = desc_entry[0];
  wire [16:0] after = desc_entry[1];
  wire head_valid = desc_count != 4'd0;
  wire after_valid = desc_count > 4'd1;
  wire head_record = head_valid & !head[16];
  wire head_token = head_valid & head[16];
  wire [3:0] head_count_m1 = head[3:0];
  wire [10:0] head_cuts = head[14:4];
  wire head_write_failed = head[15];

  // Chunk window: the vertex starts at bit b of slot 0
  reg [2:0] window_count;
  reg [115:0] window_data [0:WINDOW-1];
  reg [WINDOW-1:0] window_last;
  reg [WINDOW-1:0] window_unc;

  reg [3:0] fifo_count;
  reg [3:0] fifo_write;
  reg [117:0] fifo_entry [0:FIFO_DEPTH-1];

  // Refill up to three slots, from the FIFO first, then from the decoders
  wire lane0_in = in_valid[0];
  wire lane1_in = (READ_LANES == 2) & in_valid[0] & in_valid[1];
  wire [1:0] in_count = {1'b0, lane0_in} + {1'b0, lane1_in};
  wire [117:0] in_chunk0 = {in_uncorrectable[0], in_last[0], in_data0};
  wire [117:0] in_chunk1 = {in_uncorrectable[1], in_last[1], in_data1};

  wire [1:0] fifo_usable = (fifo_count >= 4'd3) ? 2'd3 : fifo_count[1:0];
  wire [2:0] offered = {1'b0, fifo_usable} + {1'b0, in_count};
  wire [2:0] usable = (offered > 3'd3) ? 3'd3 : offered;
  wire [2:0] window_room = WINDOW - window_count;
  wire [2:0] refill = (usable < window_room) ? usable : window_room;
  wire [1:0] fifo_pop = (refill < {1'b0, fifo_usable}) ? refill[1:0] : fifo_usable;
  wire [1:0] in_to_window = refill[1:0] - fifo_pop;
  wire [1:0] in_to_fifo = in_count - in_to_window;
  wire [2:0] combined_count = window_count + refill;


  // Vertex loop state
  reg [6:0] b;
  reg [5:0] classes;
  reg class_pending;
  reg [3:0] vertex_index;
  reg exhausted;
  reg drain;

  reg v_valid;
  reg q_valid;

  wire first_vertex = vertex_index == 4'd0;
  wire last_vertex = vertex_index == head_count_m1;

  // Last chunk of the current record within the window
  wire [2:0] tail_at = window_last[2:0] & {window_count > 3'd2, window_count > 3'd1, window_count > 3'd0};
  wire tail_present = tail_at != 3'b000;
  wire [1:0] tail_index = tail_at[0] ? 2'd0 : (tail_at[1] ? 2'd1 : 2'd2);
  wire [1:0] drop_to_tail = tail_present ? tail_index + 2'd1 : ((window_count > 3'd3) ? 2'd3 : window_count[1:0]);

  // Pipeline flow
  wire q_open = !q_valid | vd_ready;
  wire q_take = v_valid & q_open;
  wire v_open = !v_valid | q_open;

  wire chunks_ready = exhausted | (first_vertex ? ((window_count > 3'd1) | tail_at[0]) : ((window_count > 3'd2) | tail_present));
  wire fire = head_record & chunks_ready & (!last_vertex | after_valid) & !drain & v_open;
  wire token_fire = head_token & v_open;
  wire bypass = fire & first_vertex & !v_valid & q_open;
  wire v_load = (fire & !bypass) | token_fire;
  wire a_load = bypass | q_take;

  // Classes of this vertex; after a first vertex they open the next chunk
  wire [5:0] class_now = class_pending ? window_data[0][5:0] : classes;
  wire [5:0] width_x = width_xy(class_now[1:0]);
  wire [5:0] width_y = width_xy(class_now[3:2]);
  wire [5:0] width_zz = width_z(class_now[5:4]);
  wire [6:0] width_sum = {1'b0, width_x} + {1'b0, width_y} + {1'b0, width_zz};

  // The next vertex starts two slots on when b + 166 + widths reaches 232
  wire two = ({1'b0, b} + {1'b0, width_sum}) >= 8'd66;
  wire [7:0] b_near = {1'b0, b} + {1'b0, width_sum} + 8'd50;
  wire [7:0] b_far = {1'b0, b} + {1'b0, width_sum} - 8'd66;
  wire [6:0] b_step = two ? b_far[6:0] : b_near[6:0];

  wire [347:0] window_bits = {window_data[2], window_data[1], window_data[0]};

  // Classes of the next vertex, found in one shift from the window by the
  // sum of this vertex's field widths rather than after its fields
  wire [8:0] after_at = 9'd166 + {2'd0, b} + {2'd0, width_sum};
  wire [347:0] after_bits = window_bits >> after_at;

  // Slots dropped this cycle
  wire early_tail = tail_present & (tail_index == 2'd0);
  wire run_out_first = tail_present & (tail_index != 2'd2);
  wire run_out_next = tail_present & ((tail_index == 2'd0) | ((tail_index == 2'd1) & two));
  wire drain_drop = drain & (window_count != 3'd0);

  // Both outcomes of the width sum, which arrives last
  reg [1:0] shift_one;
  reg [1:0] shift_two;
  always @(*) begin
    shift_one = 2'd0;
    shift_two = 2'd0;
    if (drain_drop) begin
      shift_one = drop_to_tail;
      shift_two = drop_to_tail;
    end else if (fire & !exhausted) begin
      if (last_vertex) begin
        shift_one = drop_to_tail;
        shift_two = drop_to_tail;
      end else if (first_vertex) begin
        shift_one = early_tail ? 2'd1 : 2'd2;
        shift_two = early_tail ? 2'd1 : 2'd2;
      end else begin
        shift_one = 2'd1;
        shift_two = early_tail ? 2'd1 : 2'd2;
      end
    end
  end

  wire [1:0] shift = two ? shift_two : shift_one;

  wire shifting = drain_drop | (fire & !exhausted);

  always @(posedge clk) begin
    if (rst) begin
      vertex_index <= 4'd0;
      exhausted <= 1'b0;
      drain <= 1'b0;
      class_pending <= 1'b0;
      b <= 7'd0;
    end else begin
      if (drain & tail_present)
        drain <= 1'b0;
      else if (fire & last_vertex & !exhausted & !tail_present)
        drain <= 1'b1;
      if (fire) begin
        vertex_index <= last_vertex ? 4'd0 : vertex_index + 4'd1;
        class_pending <= first_vertex & !last_vertex;
        if (last_vertex)
          exhausted <= 1'b0;
        else if (first_vertex)
          exhausted <= exhausted | run_out_first;
        else
          exhausted <= exhausted | run_out_next;
        if (first_vertex | last_vertex | exhausted)
          b <= 7'd0;
        else
          b <= b_step;
      end
    end
  end

  always @(posedge clk) begin
    if (fire)
      classes <= after_bits[5:0];
  end

  // Copies of the FIFO read pointer and of the class and offset registers,
  // one for each group of window and vertex bit lanes. The window moves and
  // the vertex alignment select by these registers, and a single copy drove
  // all 590 window bits or all 232 vertex bits through one buffer tree
  // spread over the unit. The keep attribute stops synthesis from merging
  // the copies.
  localparam SELECT_GROUPS = 8;
  localparam GROUP_WIDTH = 15;
  localparam VERTEX_GROUP_WIDTH = 29;
  genvar group;
  genvar entry;
  wire [WINDOW*118-1:0] moved_lanes;
  wire [231:0] vertex_bits;

  generate
    for (group = 0; group < SELECT_GROUPS; group = group + 1) begin : select_copy
      reg pending_copy;
      reg [5:0] classes_copy;
      reg [6:0] b_copy;
      reg [3:0] read_copy;

      (* keep *)
      always @(posedge clk) begin
        if (rst)
          read_copy <= 4'd0;
        else
          read_copy <= fifo_index({1'b0, read_copy} + {3'd0, fifo_pop});
      end

      (* keep *)
      always @(posedge clk) begin
        if (rst) begin
          pending_copy <= 1'b0;
          b_copy <= 7'd0;
        end else if (fire) begin
          pending_copy <= first_vertex & !last_vertex;
          if (first_vertex | last_vertex | exhausted)
            b_copy <= 7'd0;
          else
            b_copy <= b_step;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        if (fire)
          classes_copy <= after_bits[5:0];
      end

      wire [5:0] class_copy = pending_copy ? window_data[0][5:0] : classes_copy;
      wire [6:0] sum_copy = {1'b0, width_xy(class_copy[1:0])} + {1'b0, width_xy(class_copy[3:2])} + {1'b0, width_z(class_copy[5:4])};
      wire two_copy = ({1'b0, b_copy} + {1'b0, sum_copy}) >= 8'd66;
      wire [1:0] shift_copy = two_copy ? shift_two : shift_one;

      // Refill candidates, FIFO first
      wire [117:0] head0 = fifo_entry[read_copy];
      wire [117:0] head1 = fifo_entry[fifo_index({1'b0, read_copy} + 5'd1)];
      wire [117:0] head2 = fifo_entry[fifo_index({1'b0, read_copy} + 5'd2)];
      wire [117:0] item0 = (fifo_usable > 2'd0) ? head0 : in_chunk0;
      wire [117:0] item1 = (fifo_usable > 2'd1) ? head1 : ((fifo_usable == 2'd1) ? in_chunk0 : in_chunk1);
      wire [117:0] item2 = (fifo_usable > 2'd2) ? head2 : ((fifo_usable == 2'd2) ? in_chunk0 : in_chunk1);

      wire [117:0] combined [0:WINDOW-1];
      for (entry = 0; entry < WINDOW; entry = entry + 1) begin : window_entry
        assign combined[entry] = refilled(entry, window_count, {window_unc[entry], window_last[entry], window_data[entry]},
                                          item0, item1, item2);
      end

      // Window moves of this group's lanes
      localparam LOW = group * GROUP_WIDTH;
      localparam WIDTH = (LOW + GROUP_WIDTH > 118) ? 118 - LOW : GROUP_WIDTH;
      for (entry = 0; entry < WINDOW; entry = entry + 1) begin : lane_move
        wire [117:0] source = pick_entry(entry + shift_copy, combined[0], combined[1], combined[2],
                                         combined[3], combined[4]);
        assign moved_lanes[entry * 118 + LOW +: WIDTH] = source[LOW +: WIDTH];
      end

      // Vertex alignment of this group's lanes
      localparam VERTEX_LOW = group * VERTEX_GROUP_WIDTH;
      wire [347:0] aligned_copy = window_bits >> b_copy;
      assign vertex_bits[VERTEX_LOW +: VERTEX_GROUP_WIDTH] = aligned_copy[VERTEX_LOW +: VERTEX_GROUP_WIDTH];
    end
  endgenerate

  always @(*) begin
    desc_pop = 2'd0;
    if (fire & last_vertex)
      desc_pop = after[16] ? 2'd2 : 2'd1;
    else if (token_fire)
      desc_pop = 2'd1;
  end

  // Window and FIFO update
  wire [2:0] window_count_next = combined_count - {1'b0, shift};
  wire [3:0] fifo_count_next = fifo_count - {2'd0, fifo_pop} + {2'd0, in_to_fifo};

  always @(posedge clk) begin
    if (rst) begin
      window_count <= 3'd0;
      fifo_count <= 4'd0;
      fifo_write <= 4'd0;
      chunk_free <= CAPACITY;
    end else begin
      window_count <= window_count_next;
      fifo_count <= fifo_count_next;
      fifo_write <= fifo_index({1'b0, fifo_write} + {3'd0, in_to_fifo});
      chunk_free <= CAPACITY - ({1'b0, window_count_next} + fifo_count_next);
    end
  end

  generate
    for (slot = 0; slot < WINDOW; slot = slot + 1) begin : window_slot
      wire [117:0] moved = moved_lanes[slot * 118 +: 118];
      wire load = shifting | ((slot >= window_count) & (slot < combined_count));
      wire slot_clock;

      clock_gate gate (
        .clk(clk),
        .enable(load | rst),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      always @(posedge slot_clock) begin
        window_data[slot] <= moved[115:0];
        window_last[slot] <= moved[116];
        window_unc[slot] <= moved[117];
      end
    end

    for (slot = 0; slot < FIFO_DEPTH; slot = slot + 1) begin : fifo_slot
      wire write_a = (in_to_fifo != 2'd0) & (fifo_write == slot);
      wire write_b = (in_to_fifo == 2'd2) & (fifo_index({1'b0, fifo_write} + 5'd1) == slot);
      wire slot_clock;

      clock_gate gate (
        .clk(clk),
        .enable(write_a | write_b | rst),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      // The first chunk for the FIFO is lane 0 unless lane 0 went to the window
      always @(posedge slot_clock)
        fifo_entry[slot] <= (write_a & (in_to_window == 2'd0)) ? in_chunk0 : in_chunk1;
    end
  endgenerate

  // Vertex register between the loop and the accumulators
  reg [231:0] v_bits;
  reg [5:0] v_classes;
  reg [6:0] v_b;
  reg v_first;
  reg v_token;
  reg v_pass_end;
  reg v_end_of_primitive;
  reg v_cut;
  reg v_write_failed;
  reg v_exhausted;
  reg [2:0] v_unc;
  reg v_tail_present;
  reg [1:0] v_tail_index;

  wire [2:0] window_unc_valid = window_unc[2:0] & {window_count > 3'd2, window_count > 3'd1, window_count > 3'd0};
  wire cut_now = !first_vertex & head_cuts[vertex_index - 4'd1];
  wire pass_end_now = token_fire | (last_vertex & after[16]);

  always @(posedge clk) begin
    if (rst)
      v_valid <= 1'b0;
    else
      v_valid <= v_load | (v_valid & !q_take);
  end

  wire v_clock;

  clock_gate v_gate (
    .clk(clk),
    .enable(v_load | rst),
    .test_enable(scan_en),
    .gated_clk(v_clock)
  );

  always @(posedge v_clock) begin
    v_bits <= vertex_bits;
    v_classes <= class_now;
    v_b <= b;
    v_first <= first_vertex;
    v_token <= token_fire;
    v_pass_end <= pass_end_now;
    v_end_of_primitive <= last_vertex;
    v_cut <= cut_now;
    v_write_failed <= head_write_failed;
    v_exhausted <= exhausted;
    v_unc <= window_unc_valid;
    v_tail_present <= tail_present;
    v_tail_index <= tail_index;
  end

  // Accumulator stage, fed by the vertex register or, for a first vertex
  // into an empty pipeline, straight from the window
  wire a_first = bypass | v_first;
  wire a_token = !bypass & v_token;
  wire [231:0] a_absolute = bypass ? {window_data[1], window_data[0]} : v_bits;
  wire [5:0] a_classes = v_classes;
  wire [6:0] a_b = v_b;
  wire a_pass_end = bypass ? pass_end_now : v_pass_end;
  wire a_end_of_primitive = bypass ? last_vertex : v_end_of_primitive;
  wire a_cut = !bypass & v_cut;
  wire a_write_failed = bypass ? head_write_failed : v_write_failed;
  wire a_exhausted = !bypass & v_exhausted;
  wire [2:0] a_unc = bypass ? window_unc_valid : v_unc;
  wire a_tail_present = bypass ? tail_present : v_tail_present;
  wire [1:0] a_tail_index = bypass ? tail_index : v_tail_index;

  reg [16:0] q_x;
  reg [16:0] q_y;
  reg [16:0] q_neg_x;
  reg [16:0] q_neg_y;
  reg [23:0] q_z;
  reg [159:0] q_attr;
  reg [15:0] q_side;
  reg q_pass_end;
  reg q_error;
  reg q_token;
  reg sticky;
  reg [13:0] primitive_id;

  // Differences at class-dependent offsets
  wire [5:0] a_width_x = width_xy(a_classes[1:0]);
  wire [5:0] a_width_y = width_xy(a_classes[3:2]);
  wire [6:0] a_width_sum = {1'b0, a_width_x} + {1'b0, a_width_y} + {1'b0, width_z(a_classes[5:4])};
  wire [65:0] diff_bits = v_bits[231:166];
  wire [65:0] after_dx = diff_bits >> a_width_x;
  wire [65:0] after_dy = after_dx >> a_width_y;
  wire [16:0] delta_x = extend_xy(diff_bits[16:0], a_classes[1:0]);
  wire [16:0] delta_y = extend_xy(after_dx[16:0], a_classes[3:2]);
  wire [23:0] delta_z = extend_z(after_dy[23:0], a_classes[5:4]);

  wire [16:0] absolute_x = a_absolute[190:174];
  wire [16:0] absolute_y = a_absolute[207:191];
  wire [23:0] absolute_z = a_absolute[231:208];

  wire [16:0] next_x = a_first ? absolute_x : q_x + delta_x;
  wire [16:0] next_y = a_first ? absolute_y : q_y + delta_y;
  wire [16:0] next_neg_x = a_first ? 17'd0 - absolute_x : q_neg_x - delta_x;
  wire [16:0] next_neg_y = a_first ? 17'd0 - absolute_y : q_neg_y - delta_y;
  wire [23:0] next_z = a_first ? absolute_z : q_z + delta_z;
  wire [159:0] next_attr = a_first ? a_absolute[173:14] : v_bits[165:6];
  wire [13:0] next_id = a_first ? a_absolute[13:0] : primitive_id;

  // Error: lines this vertex touches, its record, and what went before
  wire touches_third = !a_first & (({1'b0, a_b} + {1'b0, a_width_sum}) >= 8'd67);
  wire [1:0] last_touched = touches_third ? 2'd2 : 2'd1;
  wire overrun = a_tail_present & (a_tail_index < last_touched);
  wire bad_line = a_unc[0] | a_unc[1] | (touches_third & a_unc[2]);
  wire next_error = a_exhausted | overrun | bad_line | a_write_failed | (!a_first & sticky);

  always @(posedge clk) begin
    if (rst)
      q_valid <= 1'b0;
    else
      q_valid <= a_load | (q_valid & !vd_ready);
  end

  always @(posedge clk) begin
    if (a_load & !a_token) begin
      sticky <= next_error;
      primitive_id <= next_id;
    end
  end

  wire q_clock;

  clock_gate q_gate (
    .clk(clk),
    .enable(a_load | rst),
    .test_enable(scan_en),
    .gated_clk(q_clock)
  );

  always @(posedge q_clock) begin
    q_x <= next_x;
    q_y <= next_y;
    q_neg_x <= next_neg_x;
    q_neg_y <= next_neg_y;
    q_z <= next_z;
    q_attr <= next_attr;
    q_side <= {a_end_of_primitive, a_cut, next_id};
    q_pass_end <= a_pass_end;
    q_error <= next_error;
    q_token <= a_token;
  end

  // Fixed point to single precision, exact
  function [4:0] leading_zeros(input [31:0] value);
    reg [31:0] scan;
    reg [4:0] count;
    begin
      scan = value;
      count = 5'd0;
      if (scan[31:16] == 16'd0) begin
        count[4] = 1'b1;
        scan = {scan[15:0], 16'd0};
      end
      if (scan[31:24] == 8'd0) begin
        count[3] = 1'b1;
        scan = {scan[23:0], 8'd0};
      end
      if (scan[31:28] == 4'd0) begin
        count[2] = 1'b1;
        scan = {scan[27:0], 4'd0};
      end
      if (scan[31:30] == 2'd0) begin
        count[1] = 1'b1;
        scan = {scan[29:0], 2'd0};
      end
      if (!scan[31])
        count[0] = 1'b1;
      leading_zeros = count;
    end
  endfunction

  wire [16:0] magnitude_x = q_x[16] ? q_neg_x : q_x;
  wire [16:0] magnitude_y = q_y[16] ? q_neg_y : q_y;
  wire [4:0] zeros_x = leading_zeros({magnitude_x, 15'd0});
  wire [4:0] zeros_y = leading_zeros({magnitude_y, 15'd0});
  wire [4:0] zeros_z = leading_zeros({q_z, 8'd0});
  wire [31:0] normal_x = {magnitude_x, 15'd0} << zeros_x;
  wire [31:0] normal_y = {magnitude_y, 15'd0} << zeros_y;
  wire [31:0] normal_z = {q_z, 8'd0} << zeros_z;
  wire [31:0] float_x = (q_x == 17'd0) ? 32'd0 : {q_x[16], 8'd139 - {3'd0, zeros_x}, normal_x[30:8]};
  wire [31:0] float_y = (q_y == 17'd0) ? 32'd0 : {q_y[16], 8'd139 - {3'd0, zeros_y}, normal_y[30:8]};
  wire [31:0] float_z = (q_z == 24'd0) ? 32'd0 : {1'b0, 8'd126 - {3'd0, zeros_z}, normal_z[30:8]};

  assign vd_valid = q_valid;
  assign vd_data = q_token ? 256'd0 : {q_attr, float_z, float_y, float_x};
  assign vd_side = q_token ? 16'd0 : q_side;
  assign vd_pass_end = q_pass_end;
  assign vd_error = !q_token & q_error;

  assign busy = (window_count != 3'd0) | (fifo_count != 4'd0) | (desc_count != 4'd0) | v_valid | q_valid | drain;

endmodule
