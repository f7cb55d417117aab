// Rasterizer setup output slice
// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module setup_out_slice (
  input clk,
  input rst,
  input scan_en,
  input ports_open,
  input in_valid,
  output in_ready,
  input [255:0] in_data,
  input [15:0] in_side,
  input in_pass_end,
  input in_error,
  output setup_out_valid,
  input setup_out_ready,
  output [255:0] setup_out_data,
  output [15:0] setup_out_side,
  output setup_out_pass_end,
  output setup_out_error,
  output busy
);

  reg main_valid;
  reg skid_valid;
  reg [273:0] main_beat;
  reg [273:0] skid_beat;

  wire [273:0] in_beat = {in_error, in_pass_end, in_side, in_data};

  wire out_fire = main_valid & ports_open & setup_out_ready;
  wire in_fire = in_valid & !skid_valid;
  wire main_open = !main_valid | out_fire;

  // Fill the output register first, the skid register only behind a stall
  wire main_load = main_open & (skid_valid | in_fire);
  wire skid_load = !main_open & in_fire;

  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_open)
        main_valid <= skid_valid | in_fire;
      if (main_open)
        skid_valid <= 1'b0;
      else if (in_fire)
        skid_valid <= 1'b1;
    end
  end

  wire main_clock;
  wire skid_clock;

  clock_gate main_gate (
    .clk(clk),
    .enable(main_load | rst),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load | rst),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always @(posedge main_clock)
    main_beat <= skid_valid ? skid_beat : in_beat;

  always @(posedge skid_clock)
    skid_beat <= in_beat;

  assign in_ready = !skid_valid;
  assign setup_out_valid = main_valid & ports_open;
  assign setup_out_data = main_beat[255:0];
  assign setup_out_side = main_beat[271:256];
  assign setup_out_pass_end = main_beat[272];
  assign setup_out_error = main_beat[273];
  assign busy = main_valid | skid_valid;

endmodule
