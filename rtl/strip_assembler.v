// Strip assembler

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module strip_assembler (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         advance,
  input  wire [5:0]   cfg_tiles_x_m1,
  input  wire         in_valid,
  input  wire [16:0]  in_qx,
  input  wire [16:0]  in_qy,
  input  wire [23:0]  in_qz,
  input  wire [5:0]   in_tile_x,
  input  wire [4:0]   in_tile_y,
  input  wire [159:0] in_attr,
  input  wire [15:0]  in_side,
  output reg          out_valid,
  output reg          out_first,
  output reg          out_last,
  output reg  [13:0]  out_prim_id,
  output reg  [16:0]  out_qx,
  output reg  [16:0]  out_qy,
  output reg  [23:0]  out_qz,
  output reg  [159:0] out_attr,
  output reg  [47:0]  rec_fields,
  output wire         busy
);

  localparam [3:0] LAST_INDEX = 4'd11;

  function [5:0] min3_x;
    input [5:0] a;
    input [5:0] b;
    input [5:0] c;
    begin
      if ((a <= b) & (a <= c))
        min3_x = a;
      else if (b <= c)
        min3_x = b;
      else
        min3_x = c;
    end
  endfunction

  function [5:0] max3_x;
    input [5:0] a;
    input [5:0] b;
    input [5:0] c;
    begin
      if ((a >= b) & (a >= c))
        max3_x = a;
      else if (b >= c)
        max3_x = b;
      else
        max3_x = c;
    end
  endfunction

  function [4:0] min3_y;
    input [4:0] a;
    input [4:0] b;
    input [4:0] c;
    begin
      if ((a <= b) & (a <= c))
        min3_y = a;
      else if (b <= c)
        min3_y = b;
      else
        min3_y = c;
    end
  endfunction

  function [4:0] max3_y;
    input [4:0] a;
    input [4:0] b;
    input [4:0] c;
    begin
      if ((a >= b) & (a >= c))
        max3_y = a;
      else if (b >= c)
        max3_y = b;
      else
        max3_y = c;
    end
  endfunction

  // Primitive and strip state
  reg  [3:0]  index;
  reg  [1:0]  strip_length;
  reg  [5:0]  strip_x0;
  reg  [5:0]  strip_x1;
  reg  [4:0]  strip_y0;
  reg  [4:0]  strip_y1;
  reg  [5:0]  box_x0;
  reg  [5:0]  box_x1;
  reg  [4:0]  box_y0;
  reg  [4:0]  box_y1;
  reg  [10:0] cuts;

  // The box and cuts registers also serve the record of the vertex in the
  // output register, since they change only with the next vertex.
  reg  [3:0]  record_count_m1;

  wire        first = index == 4'd0;
  wire        last = in_side[15] | (index == LAST_INDEX);
  wire        new_strip = first | in_side[14];
  wire        triangle = ~new_strip & (strip_length == 2'd2);
  wire        take = advance & in_valid;

  // Merge the triangle box into the primitive box
  // The strip box already holds the two vertices before this one, so the
  // union of box, strip box and vertex is the union with the triangle.
  reg  [5:0]  next_x0;
  reg  [5:0]  next_x1;
  reg  [4:0]  next_y0;
  reg  [4:0]  next_y1;
  reg  [10:0] next_cuts;

  always @* begin
    if (first) begin
      next_x0 = 6'd63;
      next_x1 = 6'd0;
      next_y0 = 5'd31;
      next_y1 = 5'd0;
    end else if (triangle) begin
      next_x0 = min3_x(box_x0, strip_x0, in_tile_x);
      next_x1 = max3_x(box_x1, strip_x1, in_tile_x);
      next_y0 = min3_y(box_y0, strip_y0, in_tile_y);
      next_y1 = max3_y(box_y1, strip_y1, in_tile_y);
    end else begin
      next_x0 = box_x0;
      next_x1 = box_x1;
      next_y0 = box_y0;
      next_y1 = box_y1;
    end
  end

  // Record the cut bit of vertex index at bit index - 1
  always @* begin
    next_cuts = first ? 11'd0 : cuts;
    if (~first & in_side[14])
      next_cuts[index - 4'd1] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst) begin
      index <= 4'd0;
      strip_length <= 2'd0;
    end else if (take) begin
      index <= last ? 4'd0 : index + 4'd1;
      if (new_strip)
        strip_length <= 2'd1;
      else if (strip_length != 2'd2)
        strip_length <= strip_length + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      box_x0 <= next_x0;
      box_x1 <= next_x1;
      box_y0 <= next_y0;
      box_y1 <= next_y1;
      cuts <= next_cuts;
      if (new_strip) begin
        strip_x0 <= in_tile_x;
        strip_x1 <= in_tile_x;
        strip_y0 <= in_tile_y;
        strip_y1 <= in_tile_y;
      end else begin
        strip_x0 <= (in_tile_x < strip_x0) ? in_tile_x : strip_x0;
        strip_x1 <= (in_tile_x > strip_x1) ? in_tile_x : strip_x1;
        strip_y0 <= (in_tile_y < strip_y0) ? in_tile_y : strip_y0;
        strip_y1 <= (in_tile_y > strip_y1) ? in_tile_y : strip_y1;
      end
      record_count_m1 <= index;
    end
  end

  // Pass the vertex on
  wire vertex_clk;

  clock_gate vertex_gate (
    .clk(clk),
    .enable(take | rst),
    .test_enable(test_enable),
    .gated_clk(vertex_clk)
  );

  always @(posedge vertex_clk) begin
    out_first <= first;
    out_last <= last;
    out_prim_id <= in_side[13:0];
    out_qx <= in_qx;
    out_qy <= in_qy;
    out_qz <= in_qz;
    out_attr <= in_attr;
  end

  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (advance)
      out_valid <= in_valid;
  end

  // Compute last_tile beside the delta coder
  // Stage one reduces tile_y1 * (X_M1 + 1) + tile_x1 to a carry-save pair,
  // stage two adds the pair and stage three holds the record. The record
  // leaves three advances after its last vertex, level with the coded
  // vertex.
  reg  [6:0]  tiles_x;
  reg         product_valid;
  reg         sum_valid;
  reg         record_valid;
  reg  [47:0] sum_fields;
  reg  [10:0] product_sum;
  reg  [10:0] product_carry;
  reg  [36:0] product_fields;

  always @(posedge clk) begin
    tiles_x <= {1'b0, cfg_tiles_x_m1} + 7'd1;
  end

  // Form the rows of tile_y1 * tiles_x plus tile_x1
  wire [10:0] partial0 = box_y1[0] ? {4'd0, tiles_x} : 11'd0;
  wire [10:0] partial1 = box_y1[1] ? {3'd0, tiles_x, 1'd0} : 11'd0;
  wire [10:0] partial2 = box_y1[2] ? {2'd0, tiles_x, 2'd0} : 11'd0;
  wire [10:0] partial3 = box_y1[3] ? {1'd0, tiles_x, 3'd0} : 11'd0;
  wire [10:0] partial4 = box_y1[4] ? {tiles_x, 4'd0} : 11'd0;
  wire [10:0] partial5 = {5'd0, box_x1};

  // Reduce six rows to a carry-save pair
  wire [10:0] sum_a = partial0 ^ partial1 ^ partial2;
  wire [10:0] carry_a = {(partial0[9:0] & partial1[9:0]) | (partial0[9:0] & partial2[9:0]) | (partial1[9:0] & partial2[9:0]), 1'b0};
  wire [10:0] sum_b = partial3 ^ partial4 ^ partial5;
  wire [10:0] carry_b = {(partial3[9:0] & partial4[9:0]) | (partial3[9:0] & partial5[9:0]) | (partial4[9:0] & partial5[9:0]), 1'b0};
  wire [10:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [10:0] carry_c = {(sum_a[9:0] & carry_a[9:0]) | (sum_a[9:0] & sum_b[9:0]) | (carry_a[9:0] & sum_b[9:0]), 1'b0};
  wire [10:0] sum_d = sum_c ^ carry_c ^ carry_b;
  wire [10:0] carry_d = {(sum_c[9:0] & carry_c[9:0]) | (sum_c[9:0] & carry_b[9:0]) | (carry_c[9:0] & carry_b[9:0]), 1'b0};

  always @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      record_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= out_valid & out_last;
      sum_valid <= product_valid;
      record_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    if (advance & out_valid & out_last) begin
      product_sum <= sum_d;
      product_carry <= carry_d;
      product_fields <= {cuts, record_count_m1, box_y1, box_y0, box_x1, box_x0};
    end
    if (advance & product_valid) begin
      sum_fields <= {product_fields[36:22], product_sum + product_carry, product_fields[21:0]};
    end
    if (advance & sum_valid) begin
      rec_fields <= sum_fields;
    end
  end

  assign busy = out_valid | (index != 4'd0) | product_valid | sum_valid | record_valid;

endmodule
