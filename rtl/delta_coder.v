// Delta coder

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module delta_coder (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         advance,
  input  wire         in_valid,
  input  wire         in_first,
  input  wire         in_last,
  input  wire [13:0]  in_prim_id,
  input  wire [16:0]  in_qx,
  input  wire [16:0]  in_qy,
  input  wire [23:0]  in_qz,
  input  wire [159:0] in_attr,
  output reg          out_valid,
  output reg          out_first,
  output reg          out_last,
  output reg  [231:0] out_code,
  output reg  [7:0]   out_length,
  output wire         busy
);

  // Pick the shortest class that holds a signed difference
  // The argument is the difference without its low five bits.
  function [1:0] position_class;
    input [11:0] high;
    begin
      if ((high == 12'h000) | (high == 12'hFFF))
        position_class = 2'd0;
      else if ((high[11:4] == 8'h00) | (high[11:4] == 8'hFF))
        position_class = 2'd1;
      else if ((high[11:8] == 4'h0) | (high[11:8] == 4'hF))
        position_class = 2'd2;
      else
        position_class = 2'd3;
    end
  endfunction

  function [1:0] depth_class;
    input [18:0] high;
    begin
      if ((high == 19'h00000) | (high == 19'h7FFFF))
        depth_class = 2'd0;
      else if ((high[18:4] == 15'h0000) | (high[18:4] == 15'h7FFF))
        depth_class = 2'd1;
      else if ((high[18:8] == 11'h000) | (high[18:8] == 11'h7FF))
        depth_class = 2'd2;
      else
        depth_class = 2'd3;
    end
  endfunction

  function [4:0] position_width;
    input [1:0] class_code;
    begin
      case (class_code)
        2'd0:    position_width = 5'd6;
        2'd1:    position_width = 5'd10;
        2'd2:    position_width = 5'd14;
        default: position_width = 5'd17;
      endcase
    end
  endfunction

  function [4:0] depth_width;
    input [1:0] class_code;
    begin
      case (class_code)
        2'd0:    depth_width = 5'd6;
        2'd1:    depth_width = 5'd10;
        2'd2:    depth_width = 5'd14;
        default: depth_width = 5'd24;
      endcase
    end
  endfunction

  function [16:0] trim_position;
    input [16:0] value;
    input [4:0]  width;
    begin
      trim_position = value & ~(17'h1FFFF << width);
    end
  endfunction

  function [23:0] trim_depth;
    input [23:0] value;
    input [4:0]  width;
    begin
      trim_depth = value & ~(24'hFFFFFF << width);
    end
  endfunction

  reg          delta_valid;
  reg          class_valid;
  wire         take = advance & in_valid;
  wire         classify = advance & delta_valid;
  wire         place = advance & class_valid;

  always @(posedge clk) begin
    if (rst) begin
      delta_valid <= 1'b0;
      class_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      delta_valid <= in_valid;
      class_valid <= delta_valid;
      out_valid <= class_valid;
    end
  end

  // Subtract the previous vertex of the primitive
  // The first vertex keeps its absolute position.
  reg  [16:0]  previous_x;
  reg  [16:0]  previous_y;
  reg  [23:0]  previous_z;
  reg          delta_first;
  reg          delta_last;
  reg  [13:0]  delta_prim_id;
  reg  [16:0]  delta_x;
  reg  [16:0]  delta_y;
  reg  [23:0]  delta_z;
  reg  [159:0] delta_attr;
  wire         delta_clk;

  always @(posedge clk) begin
    if (take) begin
      previous_x <= in_qx;
      previous_y <= in_qy;
      previous_z <= in_qz;
    end
  end

  clock_gate delta_gate (
    .clk(clk),
    .enable(take | rst),
    .test_enable(test_enable),
    .gated_clk(delta_clk)
  );

  always @(posedge delta_clk) begin
    delta_first <= in_first;
    delta_last <= in_last;
    delta_prim_id <= in_prim_id;
    delta_x <= in_first ? in_qx : in_qx - previous_x;
    delta_y <= in_first ? in_qy : in_qy - previous_y;
    delta_z <= in_first ? in_qz : in_qz - previous_z;
    delta_attr <= in_attr;
  end

  // Classify the differences and trim them to their widths
  reg          class_first;
  reg          class_last;
  reg  [13:0]  class_prim_id;
  reg  [1:0]   class_x;
  reg  [1:0]   class_y;
  reg  [1:0]   class_z;
  reg  [16:0]  field_x;
  reg  [16:0]  field_y;
  reg  [23:0]  field_z;
  reg  [159:0] class_attr;
  wire         class_clk;
  wire [1:0]   found_x = position_class(delta_x[16:5]);
  wire [1:0]   found_y = position_class(delta_y[16:5]);
  wire [1:0]   found_z = depth_class(delta_z[23:5]);

  clock_gate class_gate (
    .clk(clk),
    .enable(classify | rst),
    .test_enable(test_enable),
    .gated_clk(class_clk)
  );

  always @(posedge class_clk) begin
    class_first <= delta_first;
    class_last <= delta_last;
    class_prim_id <= delta_prim_id;
    class_x <= found_x;
    class_y <= found_y;
    class_z <= found_z;
    field_x <= delta_first ? delta_x : trim_position(delta_x, position_width(found_x));
    field_y <= delta_first ? delta_y : trim_position(delta_y, position_width(found_y));
    field_z <= delta_first ? delta_z : trim_depth(delta_z, depth_width(found_z));
    class_attr <= delta_attr;
  end

  // Place the differences behind the attributes
  // Constant shifts chosen by the classes keep the mux shallow.
  reg  [57:0] tail;
  reg  [7:0]  length;
  wire        code_clk;

  always @* begin
    case (class_x)
      2'd0:    tail = {41'd0, field_x} | ({41'd0, field_y} << 6);
      2'd1:    tail = {41'd0, field_x} | ({41'd0, field_y} << 10);
      2'd2:    tail = {41'd0, field_x} | ({41'd0, field_y} << 14);
      default: tail = {41'd0, field_x} | ({41'd0, field_y} << 17);
    endcase
    case ({class_x, class_y})
      4'h0:    tail = tail | ({34'd0, field_z} << 12);
      4'h1:    tail = tail | ({34'd0, field_z} << 16);
      4'h2:    tail = tail | ({34'd0, field_z} << 20);
      4'h3:    tail = tail | ({34'd0, field_z} << 23);
      4'h4:    tail = tail | ({34'd0, field_z} << 16);
      4'h5:    tail = tail | ({34'd0, field_z} << 20);
      4'h6:    tail = tail | ({34'd0, field_z} << 24);
      4'h7:    tail = tail | ({34'd0, field_z} << 27);
      4'h8:    tail = tail | ({34'd0, field_z} << 20);
      4'h9:    tail = tail | ({34'd0, field_z} << 24);
      4'hA:    tail = tail | ({34'd0, field_z} << 28);
      4'hB:    tail = tail | ({34'd0, field_z} << 31);
      4'hC:    tail = tail | ({34'd0, field_z} << 23);
      4'hD:    tail = tail | ({34'd0, field_z} << 27);
      4'hE:    tail = tail | ({34'd0, field_z} << 31);
      default: tail = tail | ({34'd0, field_z} << 34);
    endcase
    length = 8'd166 + {3'd0, position_width(class_x)} + {3'd0, position_width(class_y)}
           + {3'd0, depth_width(class_z)};
  end

  clock_gate code_gate (
    .clk(clk),
    .enable(place | rst),
    .test_enable(test_enable),
    .gated_clk(code_clk)
  );

  always @(posedge code_clk) begin
    out_first <= class_first;
    out_last <= class_last;
    if (class_first) begin
      out_code <= {field_z, field_y, field_x, class_attr, class_prim_id};
      out_length <= 8'd232;
    end else begin
      out_code <= {8'd0, tail, class_attr, class_z, class_y, class_x};
      out_length <= length;
    end
  end

  assign busy = delta_valid | class_valid | out_valid;

endmodule
