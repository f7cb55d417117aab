// SEC-DED line encoder

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module secded_encoder (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_enable,
  input  wire         load,
  input  wire [119:0] payload,
  input  wire [127:0] flip,
  output reg  [127:0] codeword
);

  // Hamming checks
  // Payload bit i sits at the i-th position from 3 to 127 that is not a
  // power of two, and check j covers the positions with bit j set.
  // The overall parity is taken straight from the payload, each bit counted
  // once for itself and once per check that covers it, so it does not wait
  // for the checks.
  reg     [6:0] checks;
  reg           parity;
  integer       index;
  integer       position;

  always @* begin
    checks = 7'd0;
    parity = 1'b0;
    position = 2;
    for (index = 0; index < 120; index = index + 1) begin
      position = position + 1;
      if ((position & (position - 1)) == 0)
        position = position + 1;
      checks = checks ^ ({7{payload[index]}} & position[6:0]);
      parity = parity ^ (payload[index] & ~^position[6:0]);
    end
  end

  wire codeword_clk;

  clock_gate codeword_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(test_enable),
    .gated_clk(codeword_clk)
  );

  always @(posedge codeword_clk) begin
    codeword <= {parity, checks, payload} ^ flip;
  end

endmodule
