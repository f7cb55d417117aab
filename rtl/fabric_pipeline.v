// Fabric bus pass-through

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module fabric_pipeline (
  input  wire         clk,
  input  wire         rst,
  input  wire         ports_open,
  input  wire         scan_en,
  input  wire         fabric_in_valid,
  input  wire [287:0] fabric_in_data,
  output wire         fabric_out_valid,
  output wire [287:0] fabric_out_data
);

  reg first_valid;
  reg second_valid;
  reg third_valid;

  reg [287:0] first_data;
  reg [287:0] second_data;
  reg [287:0] third_data;

  // Advance the valid bits
  always @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= fabric_in_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  // Gate each data stage by its beat, and open every gate in reset
  wire first_clk;
  wire second_clk;
  wire third_clk;

  clock_gate first_gate (
    .clk(clk),
    .enable(fabric_in_valid | rst),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate second_gate (
    .clk(clk),
    .enable(first_valid | rst),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  clock_gate third_gate (
    .clk(clk),
    .enable(second_valid | rst),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  // Load the data stages
  always @(posedge first_clk) begin
    if (rst)
      first_data <= 288'd0;
    else
      first_data <= fabric_in_data;
  end

  always @(posedge second_clk) begin
    if (rst)
      second_data <= 288'd0;
    else
      second_data <= first_data;
  end

  always @(posedge third_clk) begin
    if (rst)
      third_data <= 288'd0;
    else
      third_data <= second_data;
  end

  assign fabric_out_valid = third_valid & ports_open;
  assign fabric_out_data = third_data;

endmodule
