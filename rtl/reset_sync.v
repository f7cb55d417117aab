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
  reg reset_flop;
  reg open_flop;

  // Synchronize assertion and release alike
  always @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Register the domain reset and the port enable from the next state of the
  // synchronizer, so that both leave a flip-flop. The ports then close at the
  // edge that registers the reset, and the logic resets one cycle later.
  always @(posedge clk) begin
    reset_flop <= ~second_stage | hold;
    open_flop <= first_stage & second_stage & ~hold;
  end

  // Let the reset port drive the outputs in test mode
  assign reset_request = test_mode ? ~reset_n_in : ~second_stage;
  assign logic_reset = test_mode ? ~reset_n_in : reset_flop;
  assign ports_open = test_mode ? reset_n_in : open_flop;

endmodule
