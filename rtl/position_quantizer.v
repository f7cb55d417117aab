// Position quantizer

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module position_quantizer (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         advance,
  input  wire [5:0]   cfg_tiles_x_m1,
  input  wire [4:0]   cfg_tiles_y_m1,
  input  wire [1:0]   cfg_tile_shift,
  input  wire         in_valid,
  input  wire [255:0] in_data,
  input  wire [15:0]  in_side,
  output reg          out_valid,
  output reg  [16:0]  out_qx,
  output reg  [16:0]  out_qy,
  output reg  [23:0]  out_qz,
  output reg  [5:0]   out_tile_x,
  output reg  [4:0]   out_tile_y,
  output reg  [159:0] out_attr,
  output reg  [15:0]  out_side,
  output wire         busy
);

  // Align X or Y to twice the 1/16 pixel grid
  // t = floor(2 * |x| * 16), so round half away from zero is (t + 1) / 2.
  // Exponents 122 to 138 shift, below is zero, above clamps.
  function [19:0] align_xy;
    input [31:0] value;
    reg [7:0]  exponent;
    reg [4:0]  distance;
    reg        is_nan;
    reg        is_zero;
    reg        is_clamp;
    reg [16:0] scaled;
    begin
      exponent = value[30:23];
      distance = 5'd10 - exponent[4:0];
      is_nan = (exponent == 8'hFF) & (value[22:0] != 23'd0);
      is_zero = is_nan | (exponent < 8'd122);
      is_clamp = ~is_nan & (exponent > 8'd138);
      scaled = {1'b1, value[22:7]} >> distance;
      align_xy = {value[31], is_zero, is_clamp, scaled};
    end
  endfunction

  // Align Z to twice the 2^-24 grid
  function [26:0] align_z;
    input [31:0] value;
    reg [7:0]  exponent;
    reg [4:0]  distance;
    reg        is_nan;
    reg        is_zero;
    reg        is_clamp;
    reg [24:0] scaled;
    begin
      exponent = value[30:23];
      distance = 5'd30 - exponent[4:0];
      is_nan = (exponent == 8'hFF) & (value[22:0] != 23'd0);
      is_zero = is_nan | value[31] | (exponent < 8'd102);
      is_clamp = ~is_nan & ~value[31] & (exponent > 8'd126);
      scaled = {1'b1, value[22:0], 1'b0} >> distance;
      align_z = {is_zero, is_clamp, scaled};
    end
  endfunction

  // Round, negate and clamp X or Y
  // The negative result ~((t - 1) / 2) equals -((t + 1) / 2), so each sign
  // needs one short carry chain.
  function [16:0] round_xy;
    input [19:0] aligned;
    reg        sign;
    reg        is_zero;
    reg        is_clamp;
    reg [16:0] scaled;
    reg [16:0] up;
    reg [16:0] down;
    begin
      sign = aligned[19];
      is_zero = aligned[18];
      is_clamp = aligned[17] | (~sign & (aligned[16:0] == 17'h1FFFF));
      scaled = aligned[16:0];
      up = {1'b0, scaled[16:1]} + {16'd0, scaled[0]};
      down = ~({1'b0, scaled[16:1]} - {16'd0, ~scaled[0]});
      if (is_zero)
        round_xy = 17'd0;
      else if (is_clamp)
        round_xy = sign ? 17'h10000 : 17'h0FFFF;
      else
        round_xy = sign ? down : up;
    end
  endfunction

  // Round and clamp Z
  function [23:0] round_z;
    input [26:0] aligned;
    begin
      if (aligned[26])
        round_z = 24'd0;
      else if (aligned[25])
        round_z = 24'hFFFFFF;
      else
        round_z = aligned[24:1] + {23'd0, aligned[0]};
    end
  endfunction

  // Take the tile column or row before clamping
  // The tile edge is 16, 32 or 64 pixels, so the shift is 8 to 10 bits of
  // the fixed-point value. A negative position gives tile 0, and size 3
  // falls into the 64-pixel branch.
  function [7:0] coarse_of;
    input [8:0] position;
    input [1:0] size;
    begin
      if (position[8])
        coarse_of = 8'd0;
      else if (size == 2'd0)
        coarse_of = position[7:0];
      else if (size == 2'd1)
        coarse_of = {1'b0, position[7:1]};
      else
        coarse_of = {2'b0, position[7:2]};
    end
  endfunction

  reg          align_valid;
  reg  [19:0]  align_x;
  reg  [19:0]  align_y;
  reg  [26:0]  align_depth;
  reg  [175:0] align_carry;
  reg          round_valid;
  reg  [16:0]  round_x;
  reg  [16:0]  round_y;
  reg  [23:0]  round_depth;
  reg  [175:0] round_carry;
  wire         align_clk;
  wire         round_clk;
  wire         tile_clk;

  wire align_load = advance & in_valid;
  wire round_load = advance & align_valid;
  wire tile_load = advance & round_valid;

  always @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      align_valid <= in_valid;
      round_valid <= align_valid;
      out_valid <= round_valid;
    end
  end

  // Decode the exponents and align the mantissas
  clock_gate align_gate (
    .clk(clk),
    .enable(align_load | rst),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  always @(posedge align_clk) begin
    align_x <= align_xy(in_data[31:0]);
    align_y <= align_xy(in_data[63:32]);
    align_depth <= align_z(in_data[95:64]);
    align_carry <= {in_side, in_data[255:96]};
  end

  // Round to fixed point
  clock_gate round_gate (
    .clk(clk),
    .enable(round_load | rst),
    .test_enable(test_enable),
    .gated_clk(round_clk)
  );

  always @(posedge round_clk) begin
    round_x <= round_xy(align_x);
    round_y <= round_xy(align_y);
    round_depth <= round_z(align_depth);
    round_carry <= align_carry;
  end

  // Find the vertex tile
  wire [7:0] coarse_x = coarse_of(round_x[16:8], cfg_tile_shift);
  wire [7:0] coarse_y = coarse_of(round_y[16:8], cfg_tile_shift);

  // Clamp to the last column and row
  wire [5:0] tile_x = ((coarse_x[7:6] != 2'd0) | (coarse_x[5:0] > cfg_tiles_x_m1)) ? cfg_tiles_x_m1 : coarse_x[5:0];
  wire [4:0] tile_y = ((coarse_y[7:5] != 3'd0) | (coarse_y[4:0] > cfg_tiles_y_m1)) ? cfg_tiles_y_m1 : coarse_y[4:0];

  clock_gate tile_gate (
    .clk(clk),
    .enable(tile_load | rst),
    .test_enable(test_enable),
    .gated_clk(tile_clk)
  );

  always @(posedge tile_clk) begin
    out_qx <= round_x;
    out_qy <= round_y;
    out_qz <= round_depth;
    out_tile_x <= tile_x;
    out_tile_y <= tile_y;
    out_attr <= round_carry[159:0];
    out_side <= round_carry[175:160];
  end

  assign busy = align_valid | round_valid | out_valid;

endmodule
