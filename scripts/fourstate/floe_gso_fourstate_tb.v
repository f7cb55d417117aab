// Four-state reset check of floe_gso

`timescale 1ps/100fs

module floe_gso_fourstate_tb;

  reg clk_core = 1'b0;
  reg clk_ctrl = 1'b0;
  reg clk_fabric = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ctrl_n = 1'b0;
  reg rst_fabric_n = 1'b0;
  reg rst_l2_n = 1'b0;

  // Run the control clock at half rate, 50 ps behind, and the fabric clock apart
  always #471.7 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_ctrl <= #50 ~clk_ctrl;
  end

  initial begin
    #137;
    forever #500 clk_fabric = ~clk_fabric;
  end

  wire        vtx_in_ready;
  wire        setup_out_valid;
  wire [255:0] setup_out_data;
  wire [15:0] setup_out_side;
  wire        setup_out_pass_end;
  wire        setup_out_error;
  wire        tile_req_ready;
  wire        tile_emit_idle;
  wire        tile_store_full;
  wire        l2_awvalid;
  wire [31:0] l2_awaddr;
  wire [7:0]  l2_awlen;
  wire        l2_wvalid;
  wire [127:0] l2_wdata;
  wire [15:0] l2_wstrb;
  wire        l2_wlast;
  wire        l2_bready;
  wire        l2_arvalid;
  wire [31:0] l2_araddr;
  wire [7:0]  l2_arlen;
  wire        l2_rready;
  wire        cfg_awready;
  wire        cfg_wready;
  wire        cfg_bvalid;
  wire [1:0]  cfg_bresp;
  wire        cfg_arready;
  wire        cfg_rvalid;
  wire [31:0] cfg_rdata;
  wire [1:0]  cfg_rresp;
  wire        cfg_irq;
  wire        fabric_out_valid;
  wire [287:0] fabric_out_data;
  wire [15:0] scan_out;

  // Hold every other input idle at zero
  floe_gso dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rst_fabric_n(rst_fabric_n),
    .rst_l2_n(rst_l2_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .vtx_in_valid(1'b0),
    .vtx_in_ready(vtx_in_ready),
    .vtx_in_data(256'd0),
    .vtx_in_side(16'd0),
    .setup_out_valid(setup_out_valid),
    .setup_out_ready(1'b0),
    .setup_out_data(setup_out_data),
    .setup_out_side(setup_out_side),
    .setup_out_pass_end(setup_out_pass_end),
    .setup_out_error(setup_out_error),
    .tile_req_valid(1'b0),
    .tile_req_ready(tile_req_ready),
    .tile_req_data(32'd0),
    .tile_emit_idle(tile_emit_idle),
    .tile_store_full(tile_store_full),
    .l2_awvalid(l2_awvalid),
    .l2_awready(1'b0),
    .l2_awaddr(l2_awaddr),
    .l2_awlen(l2_awlen),
    .l2_wvalid(l2_wvalid),
    .l2_wready(1'b0),
    .l2_wdata(l2_wdata),
    .l2_wstrb(l2_wstrb),
    .l2_wlast(l2_wlast),
    .l2_bvalid(1'b0),
    .l2_bready(l2_bready),
    .l2_bresp(2'd0),
    .l2_arvalid(l2_arvalid),
    .l2_arready(1'b0),
    .l2_araddr(l2_araddr),
    .l2_arlen(l2_arlen),
    .l2_rvalid(1'b0),
    .l2_rready(l2_rready),
    .l2_rdata(128'd0),
    .l2_rresp(2'd0),
    .l2_rlast(1'b0),
    .cfg_awvalid(1'b0),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(8'd0),
    .cfg_wvalid(1'b0),
    .cfg_wready(cfg_wready),
    .cfg_wdata(32'd0),
    .cfg_wstrb(4'd0),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(1'b0),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(1'b0),
    .cfg_arready(cfg_arready),
    .cfg_araddr(8'd0),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(1'b0),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .fabric_in_valid(1'b0),
    .fabric_in_data(288'd0),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_data(fabric_out_data)
  );

  localparam SIGNALS = 23;

  reg [8 * 20 - 1:0] names [0:SIGNALS - 1];
  integer unknown [0:SIGNALS - 1];
  integer samples = 0;
  integer failures = 0;
  integer index;
  reg checking = 1'b0;

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1)
      unknown[index] = 0;
  end

  // Count a sample with any bit at X or Z
  task check_known(input integer slot, input [8 * 20 - 1:0] name, input [15:0] value);
    begin
      names[slot] = name;
      if (^value === 1'bx) begin
        if (unknown[slot] == 0)
          $display("fourstate: %0s is %b at %0t ps", name, value, $time);
        unknown[slot] = unknown[slot] + 1;
        failures = failures + 1;
      end
    end
  endtask

  // Sample the control outputs in the middle of each core cycle
  always @(negedge clk_core) begin
    if (checking) begin
      samples = samples + 1;
      check_known(0, "vtx_in_ready", vtx_in_ready);
      check_known(1, "setup_out_valid", setup_out_valid);
      check_known(2, "setup_out_pass_end", setup_out_pass_end);
      check_known(3, "setup_out_error", setup_out_error);
      check_known(4, "tile_req_ready", tile_req_ready);
      check_known(5, "tile_emit_idle", tile_emit_idle);
      check_known(6, "tile_store_full", tile_store_full);
      check_known(7, "l2_awvalid", l2_awvalid);
      check_known(8, "l2_wvalid", l2_wvalid);
      check_known(9, "l2_wstrb", l2_wstrb);
      check_known(10, "l2_wlast", l2_wlast);
      check_known(11, "l2_bready", l2_bready);
      check_known(12, "l2_arvalid", l2_arvalid);
      check_known(13, "l2_rready", l2_rready);
      check_known(14, "cfg_awready", cfg_awready);
      check_known(15, "cfg_wready", cfg_wready);
      check_known(16, "cfg_bvalid", cfg_bvalid);
      check_known(17, "cfg_bresp", cfg_bresp);
      check_known(18, "cfg_arready", cfg_arready);
      check_known(19, "cfg_rvalid", cfg_rvalid);
      check_known(20, "cfg_rresp", cfg_rresp);
      check_known(21, "cfg_irq", cfg_irq);
      check_known(22, "fabric_out_valid", fabric_out_valid);
    end
  end

  integer cycle;

  initial begin
    $display("fourstate: clocks running, all four resets asserted, inputs at zero");
    repeat (20) @(posedge clk_core);

    $display("fourstate: checking %0d control outputs in reset", SIGNALS);
    checking = 1'b1;
    repeat (20) @(posedge clk_core);

    $display("fourstate: releasing the resets");
    @(negedge clk_core);
    rst_l2_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ctrl_n = 1'b1;
    rst_fabric_n = 1'b1;

    for (cycle = 0; cycle < 400; cycle = cycle + 100) begin
      repeat (100) @(posedge clk_core);
      $display("fourstate: %0d core cycles after release, %0d unknown samples so far", cycle + 100, failures);
    end

    for (index = 0; index < SIGNALS; index = index + 1)
      $display("fourstate: %0s unknown in %0d of %0d samples", names[index], unknown[index], samples);

    if (failures == 0 && samples > 0)
      $display("FOURSTATE PASS: %0d control outputs known in %0d samples", SIGNALS, samples);
    else
      $display("FOURSTATE FAIL: %0d unknown in %0d samples", failures, samples);
    $finish;
  end

endmodule
