// Register block

// Synthesis maps this unit as a module of its own, so that a change in
// another unit leaves its gates as they are.
(* keep_hierarchy *)
module reg_block (
  input  wire        clk_core,
  input  wire        clk_ctrl,
  input  wire        rst_core,
  input  wire        rst_ctrl,
  input  wire        ctrl_ports_open,

  input  wire        cfg_awvalid,
  output wire        cfg_awready,
  input  wire [7:0]  cfg_awaddr,
  input  wire        cfg_wvalid,
  output wire        cfg_wready,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_wstrb,
  output wire        cfg_bvalid,
  input  wire        cfg_bready,
  output wire [1:0]  cfg_bresp,
  input  wire        cfg_arvalid,
  output wire        cfg_arready,
  input  wire [7:0]  cfg_araddr,
  output wire        cfg_rvalid,
  input  wire        cfg_rready,
  output wire [31:0] cfg_rdata,
  output wire [1:0]  cfg_rresp,
  output wire        cfg_irq,

  input  wire [13:0] sm_status,
  input  wire        emit_idle,
  input  wire        store_full,
  input  wire [1:0]  ecc_corrected,
  input  wire [1:0]  ecc_uncorrectable,
  input  wire [1:0]  l2_error,

  output reg  [19:0] cfg_ring_base,
  output reg  [2:0]  cfg_ring_log2,
  output reg  [5:0]  cfg_tiles_x_m1,
  output reg  [4:0]  cfg_tiles_y_m1,
  output reg  [1:0]  cfg_tile_shift,
  output reg         cmd_clear,
  output reg         cmd_inject,
  output reg         cmd_inject_double,
  output wire [6:0]  cfg_inject_bit
);

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam [5:0] WORD_ID = 6'd0;
  localparam [5:0] WORD_RING_BASE = 6'd1;
  localparam [5:0] WORD_RING_SIZE = 6'd2;
  localparam [5:0] WORD_TILES = 6'd3;
  localparam [5:0] WORD_STATUS = 6'd4;
  localparam [5:0] WORD_ECC_CORRECTED = 6'd5;
  localparam [5:0] WORD_ECC_UNCORRECTABLE = 6'd6;
  localparam [5:0] WORD_L2_ERRORS = 6'd7;
  localparam [5:0] WORD_IRQ_STATUS = 6'd8;
  localparam [5:0] WORD_IRQ_ENABLE = 6'd9;
  localparam [5:0] WORD_COMMAND = 6'd10;
  localparam [5:0] WORD_INJECT_BIT = 6'd11;

  // Control registers
  reg [19:0] ring_base;
  reg [2:0]  ring_size;
  reg [5:0]  tiles_x_m1;
  reg [4:0]  tiles_y_m1;
  reg [1:0]  tile_size;
  reg [2:0]  irq_status;
  reg [2:0]  irq_enable;
  reg [6:0]  inject_bit;

  // Core counters
  reg [15:0] corrected_count;
  reg [15:0] uncorrectable_count;
  reg [15:0] l2_error_count;

  // Write channel
  reg        awready_flop;
  reg        wready_flop;
  reg        bvalid_flop;
  reg [1:0]  bresp_flop;
  reg        address_held;
  reg        data_held;
  reg [5:0]  write_word;
  reg [31:0] write_value;
  reg [3:0]  write_strobe;

  assign cfg_awready = awready_flop & ctrl_ports_open;
  assign cfg_wready = wready_flop & ctrl_ports_open;
  assign cfg_bvalid = bvalid_flop & ctrl_ports_open;
  assign cfg_bresp = bresp_flop;

  wire address_accepted = cfg_awvalid & cfg_awready;
  wire data_accepted = cfg_wvalid & cfg_wready;
  wire response_accepted = cfg_bvalid & cfg_bready;
  wire write_now = address_held & data_held;
  wire write_mapped = write_word <= WORD_INJECT_BIT;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      awready_flop <= 1'b1;
      wready_flop <= 1'b1;
      address_held <= 1'b0;
      data_held <= 1'b0;
      bvalid_flop <= 1'b0;
      bresp_flop <= OKAY;
    end else begin
      if (address_accepted) begin
        awready_flop <= 1'b0;
        address_held <= 1'b1;
      end
      if (data_accepted) begin
        wready_flop <= 1'b0;
        data_held <= 1'b1;
      end
      if (write_now) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        bvalid_flop <= 1'b1;
        bresp_flop <= write_mapped ? OKAY : SLVERR;
      end
      if (response_accepted) begin
        bvalid_flop <= 1'b0;
        awready_flop <= 1'b1;
        wready_flop <= 1'b1;
      end
    end
  end

  always @(posedge clk_ctrl) begin
    if (address_accepted)
      write_word <= cfg_awaddr[7:2];
    if (data_accepted) begin
      write_value <= cfg_wdata;
      write_strobe <= cfg_wstrb;
    end
  end

  // Decode the held write
  wire [31:0] strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  wire [31:0] written_bits = write_value & strobe_mask;

  wire write_ring_base = write_now & (write_word == WORD_RING_BASE);
  wire write_ring_size = write_now & (write_word == WORD_RING_SIZE);
  wire write_tiles = write_now & (write_word == WORD_TILES);
  wire write_irq_status = write_now & (write_word == WORD_IRQ_STATUS);
  wire write_irq_enable = write_now & (write_word == WORD_IRQ_ENABLE);
  wire write_command = write_now & (write_word == WORD_COMMAND);
  wire write_inject_bit = write_now & (write_word == WORD_INJECT_BIT);

  wire [31:0] ring_base_merged = ({ring_base, 12'd0} & ~strobe_mask) | written_bits;
  wire [31:0] ring_size_merged = ({29'd0, ring_size} & ~strobe_mask) | written_bits;
  wire [31:0] tiles_merged = ({14'd0, tile_size, 3'd0, tiles_y_m1, 2'd0, tiles_x_m1} & ~strobe_mask) | written_bits;
  wire [31:0] irq_enable_merged = ({29'd0, irq_enable} & ~strobe_mask) | written_bits;
  wire [31:0] inject_bit_merged = ({25'd0, inject_bit} & ~strobe_mask) | written_bits;

  // Configuration registers
  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      ring_base <= 20'd0;
      ring_size <= 3'd0;
      tiles_x_m1 <= 6'd63;
      tiles_y_m1 <= 5'd31;
      tile_size <= 2'd1;
      irq_enable <= 3'd0;
      inject_bit <= 7'd0;
    end else begin
      if (write_ring_base)
        ring_base <= ring_base_merged[31:12];
      if (write_ring_size)
        ring_size <= ring_size_merged[2:0];
      if (write_tiles) begin
        tiles_x_m1 <= tiles_merged[5:0];
        tiles_y_m1 <= tiles_merged[12:8];
        tile_size <= tiles_merged[17:16];
      end
      if (write_irq_enable)
        irq_enable <= irq_enable_merged[2:0];
      if (write_inject_bit)
        inject_bit <= inject_bit_merged[6:0];
    end
  end

  assign cfg_inject_bit = inject_bit;

  // Sample the counters at every control edge
  // These follow the counters through a control reset on purpose, so that a
  // control reset alone does not see old counts as growth afterwards.
  reg [15:0] corrected_sampled;
  reg [15:0] uncorrectable_sampled;
  reg [15:0] l2_error_sampled;

  always @(posedge clk_ctrl) begin
    corrected_sampled <= corrected_count;
    uncorrectable_sampled <= uncorrectable_count;
    l2_error_sampled <= l2_error_count;
  end

  // A clear followed by new events before the next edge still counts as growth
  wire corrected_grown = (corrected_count != corrected_sampled) & (corrected_count != 16'd0);
  wire uncorrectable_grown = (uncorrectable_count != uncorrectable_sampled) & (uncorrectable_count != 16'd0);
  wire l2_error_grown = (l2_error_count != l2_error_sampled) & (l2_error_count != 16'd0);
  wire [2:0] irq_raised = {corrected_grown, l2_error_grown, uncorrectable_grown};
  wire [2:0] irq_cleared = write_irq_status ? written_bits[2:0] : 3'd0;

  // Interrupt status and line
  reg irq_flop;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      irq_status <= 3'd0;
      irq_flop <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | irq_raised;
      irq_flop <= |(irq_status & irq_enable);
    end
  end

  assign cfg_irq = irq_flop;

  // Toggle once per command bit
  reg clear_toggle;
  reg inject_toggle;
  reg double_toggle;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      clear_toggle <= 1'b0;
      inject_toggle <= 1'b0;
      double_toggle <= 1'b0;
    end else if (write_command) begin
      clear_toggle <= clear_toggle ^ written_bits[0];
      inject_toggle <= inject_toggle ^ (written_bits[1] | written_bits[2]);
      double_toggle <= double_toggle ^ written_bits[2];
    end
  end

  // Read channel
  reg        arready_flop;
  reg        read_held;
  reg [5:0]  read_word;
  reg        rvalid_flop;
  reg [1:0]  rresp_flop;
  reg [31:0] rdata_flop;

  assign cfg_arready = arready_flop & ctrl_ports_open;
  assign cfg_rvalid = rvalid_flop & ctrl_ports_open;
  assign cfg_rresp = rresp_flop;
  assign cfg_rdata = rdata_flop;

  wire read_accepted = cfg_arvalid & cfg_arready;
  wire read_returned = cfg_rvalid & cfg_rready;
  wire read_mapped = read_word <= WORD_INJECT_BIT;

  always @(posedge clk_ctrl) begin
    if (rst_ctrl) begin
      arready_flop <= 1'b1;
      read_held <= 1'b0;
      rvalid_flop <= 1'b0;
      rresp_flop <= OKAY;
    end else begin
      if (read_accepted) begin
        arready_flop <= 1'b0;
        read_held <= 1'b1;
      end
      if (read_held) begin
        read_held <= 1'b0;
        rvalid_flop <= 1'b1;
        rresp_flop <= read_mapped ? OKAY : SLVERR;
      end
      if (read_returned) begin
        rvalid_flop <= 1'b0;
        arready_flop <= 1'b1;
      end
    end
  end

  always @(posedge clk_ctrl) begin
    if (read_accepted)
      read_word <= cfg_araddr[7:2];
  end

  // Revision byte of ID, one metal-programmable tie cell a bit (release
  // 1.2 reads 0x03)
  localparam [7:0] REVISION = 8'h03;
  wire [7:0] revision;

  genvar rev_bit;
  generate
    for (rev_bit = 0; rev_bit < 8; rev_bit = rev_bit + 1) begin : g_revision
      revision_tie #(.VALUE(REVISION[rev_bit])) u_tie (.value(revision[rev_bit]));
    end
  endgenerate

  // Select the register to read
  reg [31:0] read_value;

  always @(*) begin
    case (read_word)
      WORD_ID:                read_value = {24'h4753_00, revision};
      WORD_RING_BASE:         read_value = {ring_base, 12'd0};
      WORD_RING_SIZE:         read_value = {29'd0, ring_size};
      WORD_TILES:             read_value = {14'd0, tile_size, 3'd0, tiles_y_m1, 2'd0, tiles_x_m1};
      WORD_STATUS:            read_value = {10'd0, sm_status[13:11], store_full, emit_idle, sm_status[10], 6'd0, sm_status[9:0]};
      WORD_ECC_CORRECTED:     read_value = {16'd0, corrected_count};
      WORD_ECC_UNCORRECTABLE: read_value = {16'd0, uncorrectable_count};
      WORD_L2_ERRORS:         read_value = {16'd0, l2_error_count};
      WORD_IRQ_STATUS:        read_value = {29'd0, irq_status};
      WORD_IRQ_ENABLE:        read_value = {29'd0, irq_enable};
      WORD_INJECT_BIT:        read_value = {25'd0, inject_bit};
      default:                read_value = 32'd0;
    endcase
  end

  always @(posedge clk_ctrl) begin
    if (read_held)
      rdata_flop <= read_value;
  end

  // Core domain

  // Copy the configuration while the core is idle
  // The copy also loads throughout a core reset, so that the core leaves reset
  // with the configuration that the control domain holds.
  wire core_idle = sm_status[10];

  always @(posedge clk_core) begin
    if (rst_core | core_idle) begin
      cfg_ring_base <= ring_base;
      cfg_ring_log2 <= (ring_size > 3'd4) ? 3'd4 : ring_size;
      cfg_tiles_x_m1 <= tiles_x_m1;
      cfg_tiles_y_m1 <= tiles_y_m1;
      cfg_tile_shift <= (tile_size == 2'd3) ? 2'd2 : tile_size;
    end
  end

  // Turn command toggles into single core pulses
  // The seen copies track the toggles through both resets, and the pulses stay
  // low for one core cycle after a control reset, because that reset returns
  // the toggles to zero and the change arrives a cycle later.
  reg clear_seen;
  reg inject_seen;
  reg double_seen;
  reg ctrl_reset_seen;

  always @(posedge clk_core) begin
    clear_seen <= clear_toggle;
    inject_seen <= inject_toggle;
    double_seen <= double_toggle;
    ctrl_reset_seen <= rst_ctrl;
  end

  wire command_blocked = rst_core | rst_ctrl | ctrl_reset_seen;

  always @(posedge clk_core) begin
    if (command_blocked) begin
      cmd_clear <= 1'b0;
      cmd_inject <= 1'b0;
      cmd_inject_double <= 1'b0;
    end else begin
      cmd_clear <= clear_toggle ^ clear_seen;
      cmd_inject <= inject_toggle ^ inject_seen;
      cmd_inject_double <= double_toggle ^ double_seen;
    end
  end

  // Count events, saturating, with the clear taking priority
  wire [1:0] corrected_events = {1'b0, ecc_corrected[0]} + {1'b0, ecc_corrected[1]};
  wire [1:0] uncorrectable_events = {1'b0, ecc_uncorrectable[0]} + {1'b0, ecc_uncorrectable[1]};

  wire [16:0] corrected_sum = {1'b0, corrected_count} + {15'd0, corrected_events};
  wire [16:0] uncorrectable_sum = {1'b0, uncorrectable_count} + {15'd0, uncorrectable_events};
  wire [16:0] l2_error_sum = {1'b0, l2_error_count} + {15'd0, l2_error};

  always @(posedge clk_core) begin
    if (rst_core | cmd_clear) begin
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      l2_error_count <= 16'd0;
    end else begin
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      uncorrectable_count <= uncorrectable_sum[16] ? 16'hFFFF : uncorrectable_sum[15:0];
      l2_error_count <= l2_error_sum[16] ? 16'hFFFF : l2_error_sum[15:0];
    end
  end

endmodule
