// Vertex input slice

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module vtx_in_slice (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         ports_open,
  input  wire         vtx_in_valid,
  output wire         vtx_in_ready,
  input  wire [255:0] vtx_in_data,
  input  wire [15:0]  vtx_in_side,
  input  wire         advance,
  output wire         out_valid,
  output wire [255:0] out_data,
  output wire [15:0]  out_side,
  output wire         busy
);

  reg         ready_reg;
  reg  [1:0]  count;
  reg         write_slot;
  reg         read_slot;
  reg [271:0] slot0;
  reg [271:0] slot1;
  wire        slot0_clk;
  wire        slot1_clk;

  wire push = vtx_in_valid & ready_reg & ports_open;
  wire pop = advance & (count != 2'd0);
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  // Close the port during reset, after the ready flop
  assign vtx_in_ready = ready_reg & ports_open;

  always @(posedge clk) begin
    if (rst) begin
      ready_reg <= 1'b1;
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      ready_reg <= count_next != 2'd2;
      count <= count_next;
      if (push)
        write_slot <= ~write_slot;
      if (pop)
        read_slot <= ~read_slot;
    end
  end

  // Capture the pins straight into the slots
  clock_gate slot0_gate (
    .clk(clk),
    .enable((push & ~write_slot) | rst),
    .test_enable(test_enable),
    .gated_clk(slot0_clk)
  );

  clock_gate slot1_gate (
    .clk(clk),
    .enable((push & write_slot) | rst),
    .test_enable(test_enable),
    .gated_clk(slot1_clk)
  );

  always @(posedge slot0_clk) begin
    slot0 <= {vtx_in_side, vtx_in_data};
  end

  always @(posedge slot1_clk) begin
    slot1 <= {vtx_in_side, vtx_in_data};
  end

  assign out_valid = count != 2'd0;
  assign out_data = read_slot ? slot1[255:0] : slot0[255:0];
  assign out_side = read_slot ? slot1[271:256] : slot0[271:256];
  assign busy = count != 2'd0;

endmodule
