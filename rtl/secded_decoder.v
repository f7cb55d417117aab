// Ring line SEC-DED decoder
// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module secded_decoder #(
  parameter LANE = 0
) (
  input clk,
  input rst,
  input scan_en,
  input in_valid,
  input [127:0] in_word,
  input [7:0] in_check,
  input [14:0] in_line,
  input in_error,
  output out_valid,
  output [115:0] out_data,
  output out_uncorrectable,
  output reg ecc_corrected,
  output reg ecc_uncorrectable
);

  // Hamming position of payload bit, skipping powers of two
  function integer payload_position(input integer index);
    integer count;
    integer candidate;
    begin
      count = 0;
      payload_position = 0;
      for (candidate = 3; candidate < 128; candidate = candidate + 1) begin
        if ((candidate & (candidate - 1)) != 0) begin
          if (count == index)
            payload_position = candidate;
          count = count + 1;
        end
      end
    end
  endfunction

  integer i;

  // Overall parity and syndrome, worked out by the storage
  wire parity = in_check[7];
  wire [6:0] syndrome = in_check[6:0];

  // Lap of the line read, lane 1 holds the next line
  wire [14:0] line = LANE ? in_line + 15'd1 : in_line;

  reg held_valid;
  reg held_error;
  reg held_parity;
  reg [6:0] held_syndrome;
  reg [3:0] held_lap;
  reg [119:0] held_payload;

  always @(posedge clk) begin
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      held_error <= in_error;
      held_parity <= parity;
      held_syndrome <= syndrome;
      held_lap <= line[13:10];
    end
  end

  wire payload_clock;

  clock_gate payload_gate (
    .clk(clk),
    .enable(in_valid | rst),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always @(posedge payload_clock)
    held_payload <= in_word[119:0];

  // Flip the payload bit named by the syndrome
  reg [119:0] flip;
  always @(*) begin
    for (i = 0; i < 120; i = i + 1)
      flip[i] = held_parity & (held_syndrome == payload_position(i));
  end

  wire [119:0] corrected = held_payload ^ flip;

  wire double_error = !held_parity & (held_syndrome != 7'd0);
  wire lap_mismatch = corrected[3:0] != held_lap;
  wire uncorrectable = double_error | lap_mismatch | held_error;

  assign out_valid = held_valid;
  assign out_data = corrected[119:4];
  assign out_uncorrectable = uncorrectable;

  // Count pulses, one per decoded line
  always @(posedge clk) begin
    if (rst) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= held_valid & held_parity & !uncorrectable;
      ecc_uncorrectable <= held_valid & uncorrectable;
    end
  end

endmodule
