// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS = 16;
  localparam EXTRA = 128;
  localparam MAX_CYCLES = 8192;
  localparam WINDOW = 64;

  reg clock;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg [31:0] lengths [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] received [0:MAX_CYCLES-1];
  reg [1023:0] lengths_file;
  integer seed;
  integer cycle;
  integer chain;
  integer longest;
  integer total;
  integer compared;
  integer mismatches;
  integer failed_chains;
  integer lag;
  integer polarity;
  integer fits;
  integer found_lag;
  integer found_polarity;

  // Shift with every clock on one pin, in test mode, with the resets idle
  floe_gso dut (
    .clk_core(clock),
    .clk_ctrl(clock),
    .clk_fabric(clock),
    .rst_core_n(1'b1),
    .rst_ctrl_n(1'b1),
    .rst_fabric_n(1'b1),
    .rst_l2_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clock = 1'b0;
    scan_in = {CHAINS{1'b0}};
    seed = 20011;

    // Read the chain lengths that stitching recorded
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: no +lengths=FILE");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      lengths[chain] = 0;
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] == 0) begin
        $display("scan_shift: chain %0d has no recorded length", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    total = longest + EXTRA;
    if (total > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the testbench's %0d", total, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains, the longest %0d flops", total, CHAINS, longest);

    // Sample the outputs and drive new random bits while the clock is low
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      received[cycle] = scan_out;
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      if (cycle % 500 == 499)
        $display("scan_shift: %0d cycles", cycle + 1);
    end

    // Each flop inverts, so a chain of L flops returns its input L cycles
    // later, inverted when L is odd
    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared = 0;
      mismatches = 0;
      for (cycle = lengths[chain]; cycle < total; cycle = cycle + 1) begin
        compared = compared + 1;
        if (received[cycle][chain] !== (sent[cycle - lengths[chain]][chain] ^ lengths[chain][0]))
          mismatches = mismatches + 1;
      end
      if (mismatches == 0) begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits compared, ok", chain, lengths[chain], compared);
      end else begin
        failed_chains = failed_chains + 1;

        // Look for the lag and polarity at which the pattern does come out
        found_lag = -1;
        found_polarity = 0;
        for (lag = 0; lag + WINDOW <= total && found_lag < 0; lag = lag + 1) begin
          for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
            fits = 1;
            for (cycle = total - WINDOW; cycle < total; cycle = cycle + 1)
              if (cycle < lag || received[cycle][chain] !== (sent[cycle - lag][chain] ^ polarity))
                fits = 0;
            if (fits && found_lag < 0) begin
              found_lag = lag;
              found_polarity = polarity;
            end
          end
        end
        if (found_lag < 0)
          $display("scan_shift: chain %0d, %0d flops, %0d of %0d bits wrong, and no lag fits: the chain is cut or stuck",
                   chain, lengths[chain], mismatches, compared);
        else
          $display("scan_shift: chain %0d, %0d flops, %0d of %0d bits wrong; the pattern comes out after %0d flops, %s",
                   chain, lengths[chain], mismatches, compared, found_lag,
                   found_polarity == found_lag % 2 ? "inverted once a flop" : "with the wrong polarity");
      end
    end

    if (failed_chains == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL, %0d chains", failed_chains);
    $finish;
  end

endmodule
