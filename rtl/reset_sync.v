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
  reg third_stage;
  reg reset_flop;
  reg open_flop;

  // Synchronize assertion and release alike
  always @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  // Register the port enable from the synchronizer's output, and hold the
  // domain reset until both the output and one stage later are low. The
  // ports then close at the edge that registers the reset, the logic resets
  // one cycle later, and both open at the same edge on release. The first
  // stage feeds only the second.
  always @(posedge clk) begin
    third_stage <= second_stage;
    reset_flop <= ~(second_stage | third_stage) | hold;
    open_flop <= second_stage & ~hold;
  end

  // Let the reset port drive the outputs in test mode
  assign reset_request = test_mode ? ~reset_n_in : ~second_stage;
  assign logic_reset = test_mode ? ~reset_n_in : reset_flop;
  assign ports_open = test_mode ? reset_n_in : open_flop;

endmodule
