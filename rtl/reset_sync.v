// Reset synchronizer

module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  input  wire hold,
  output wire reset_request,
  output wire ports_open,
  output wire logic_reset
);

  reg first_stage;
  reg second_stage;
  reg held;

  // Synchronize assertion and release alike
  always @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
    held <= second_stage;
  end

  // Close the ports one cycle before the logic resets
  wire functional_request = ~second_stage;
  wire functional_reset = ~held | hold;
  wire functional_open = second_stage & held & ~hold;

  // Let the reset port drive the outputs in test mode
  assign reset_request = test_mode ? ~reset_n_in : functional_request;
  assign logic_reset = test_mode ? ~reset_n_in : functional_reset;
  assign ports_open = test_mode ? reset_n_in : functional_open;

endmodule
