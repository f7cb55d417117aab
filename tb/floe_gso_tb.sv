// Floe-GSO top-level testbench

`timescale 1ns/1ps

module floe_gso_tb;

  // Sizes
  localparam int CASE_VERTICES = 8192;
  localparam int CASE_PRIMITIVES = 2048;
  localparam int CASE_LINES = 16384;
  localparam int CONFIG_WORDS = 128;
  localparam int STREAM_PRIMITIVES = 16384;
  localparam int PASS_SLOTS = 256;
  localparam int BATCH_SLOTS = 64;
  localparam int MAX_CURSORS = 1024;
  localparam int SPAN = 4096;
  localparam int TILER_SLOTS = 4096;
  localparam int TILE_COUNT = 2048;
  localparam int L2_SLOTS = 16384;
  localparam int BURST_SLOTS = 256;
  localparam int W_SLOTS = 64;
  localparam int FABRIC_HISTORY = 8;
  localparam int PHASE_SLOTS = 16384;

  // Refill of a full window at one line a cycle, with room for the L2 model's latency
  localparam int REFILL_CYCLES = 2048;

  // Inputs change this long after the clock edge, clear of the control clock's arrival window
  localparam real DRIVE_DELAY_NS = 0.2;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RING_BASE = 8'h04;
  localparam logic [7:0] REG_RING_SIZE = 8'h08;
  localparam logic [7:0] REG_TILES = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h14;
  localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h18;
  localparam logic [7:0] REG_L2_ERRORS = 8'h1C;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h20;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h24;
  localparam logic [7:0] REG_COMMAND = 8'h28;
  localparam logic [7:0] REG_INJECT_BIT = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4753_0003;
  localparam logic [31:0] TILES_RESET = 32'h0001_1F3F;
  localparam logic [31:0] STATUS_IDLE = 32'h0001_0000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Core domain states around a reset
  localparam int CORE_RUN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_RELEASED = 2;

  // Fabric checker states
  localparam int FABRIC_OFF = 0;
  localparam int FABRIC_RUN = 1;
  localparam int FABRIC_RESET = 2;
  localparam int FABRIC_OPENING = 3;

  // Ports
  logic clk_core;
  logic clk_ctrl;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_ctrl_n;
  logic rst_fabric_n;
  logic rst_l2_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic vtx_in_valid;
  wire vtx_in_ready;
  logic [255:0] vtx_in_data;
  logic [15:0] vtx_in_side;
  wire setup_out_valid;
  logic setup_out_ready;
  wire [255:0] setup_out_data;
  wire [15:0] setup_out_side;
  wire setup_out_pass_end;
  wire setup_out_error;
  logic tile_req_valid;
  wire tile_req_ready;
  logic [31:0] tile_req_data;
  wire tile_emit_idle;
  wire tile_store_full;
  wire l2_awvalid;
  logic l2_awready;
  wire [31:0] l2_awaddr;
  wire [7:0] l2_awlen;
  wire l2_wvalid;
  logic l2_wready;
  wire [127:0] l2_wdata;
  wire [15:0] l2_wstrb;
  wire l2_wlast;
  logic l2_bvalid;
  wire l2_bready;
  logic [1:0] l2_bresp;
  wire l2_arvalid;
  logic l2_arready;
  wire [31:0] l2_araddr;
  wire [7:0] l2_arlen;
  logic l2_rvalid;
  wire l2_rready;
  logic [127:0] l2_rdata;
  logic [1:0] l2_rresp;
  logic l2_rlast;
  logic cfg_awvalid;
  wire cfg_awready;
  logic [7:0] cfg_awaddr;
  logic cfg_wvalid;
  wire cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  wire cfg_bvalid;
  logic cfg_bready;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid;
  wire cfg_arready;
  logic [7:0] cfg_araddr;
  wire cfg_rvalid;
  logic cfg_rready;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_irq;
  logic fabric_in_valid;
  logic [287:0] fabric_in_data;
  wire fabric_out_valid;
  wire [287:0] fabric_out_data;

  floe_gso dut (
    .clk_core(clk_core),
    .clk_ctrl(clk_ctrl),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_ctrl_n(rst_ctrl_n),
    .rst_fabric_n(rst_fabric_n),
    .rst_l2_n(rst_l2_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vtx_in_valid(vtx_in_valid),
    .vtx_in_ready(vtx_in_ready),
    .vtx_in_data(vtx_in_data),
    .vtx_in_side(vtx_in_side),
    .setup_out_valid(setup_out_valid),
    .setup_out_ready(setup_out_ready),
    .setup_out_data(setup_out_data),
    .setup_out_side(setup_out_side),
    .setup_out_pass_end(setup_out_pass_end),
    .setup_out_error(setup_out_error),
    .tile_req_valid(tile_req_valid),
    .tile_req_ready(tile_req_ready),
    .tile_req_data(tile_req_data),
    .tile_emit_idle(tile_emit_idle),
    .tile_store_full(tile_store_full),
    .l2_awvalid(l2_awvalid),
    .l2_awready(l2_awready),
    .l2_awaddr(l2_awaddr),
    .l2_awlen(l2_awlen),
    .l2_wvalid(l2_wvalid),
    .l2_wready(l2_wready),
    .l2_wdata(l2_wdata),
    .l2_wstrb(l2_wstrb),
    .l2_wlast(l2_wlast),
    .l2_bvalid(l2_bvalid),
    .l2_bready(l2_bready),
    .l2_bresp(l2_bresp),
    .l2_arvalid(l2_arvalid),
    .l2_arready(l2_arready),
    .l2_araddr(l2_araddr),
    .l2_arlen(l2_arlen),
    .l2_rvalid(l2_rvalid),
    .l2_rready(l2_rready),
    .l2_rdata(l2_rdata),
    .l2_rresp(l2_rresp),
    .l2_rlast(l2_rlast),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .fabric_in_valid(fabric_in_valid),
    .fabric_in_data(fabric_in_data),
    .fabric_out_valid(fabric_out_valid),
    .fabric_out_data(fabric_out_data)
  );

  // Run settings
  string test_name;
  string then_name;
  int traffic_seed;
  real period_ns = 0.9434;
  real ctrl_delay_ns = 0.05;
  real fabric_phase_ns = 0.3;
  bit clocks_on = 0;
  int max_cycles;
  int checks;
  bit failed = 0;
  int core_now;
  int ctrl_now;
  int fabric_now;

  // Case data
  logic [31:0] case_config [CONFIG_WORDS];
  logic [271:0] case_vertex [CASE_VERTICES];
  logic [119:0] case_expected [CASE_VERTICES];
  logic [103:0] case_primitive [CASE_PRIMITIVES];
  logic [127:0] case_line [CASE_LINES];
  int case_vertices;
  int case_primitives;
  int case_lines;
  int vertex_primitive [CASE_VERTICES];
  int primitive_global_line [CASE_PRIMITIVES];
  int epoch_first_line [4];
  int epoch_count;

  // Core configuration as the block holds it
  int tiles_columns;
  int tiles_rows;
  logic [31:0] core_ring_base;
  int core_ring_lines;

  // Samples at the falling edge of clk_core
  logic sample_vtx_ready;
  logic sample_setup_valid;
  logic [255:0] sample_setup_data;
  logic [15:0] sample_setup_side;
  logic sample_setup_pass_end;
  logic sample_setup_error;
  logic sample_tile_ready;
  logic sample_emit_idle;
  logic sample_store_full;
  logic sample_awvalid;
  logic [31:0] sample_awaddr;
  logic [7:0] sample_awlen;
  logic sample_wvalid;
  logic [127:0] sample_wdata;
  logic [15:0] sample_wstrb;
  logic sample_wlast;
  logic sample_bready;
  logic sample_arvalid;
  logic [31:0] sample_araddr;
  logic [7:0] sample_arlen;
  logic sample_rready;
  bit vtx_handshake;
  bit tile_handshake;
  bit setup_handshake;
  bit aw_handshake;
  bit w_handshake;
  bit b_handshake;
  bit ar_handshake;
  bit r_handshake;

  // Previous samples for the hold rules
  logic last_setup_valid;
  logic [255:0] last_setup_data;
  logic [15:0] last_setup_side;
  logic last_setup_pass_end;
  logic last_setup_error;
  bit last_setup_handshake;
  logic last_awvalid;
  logic [31:0] last_awaddr;
  logic [7:0] last_awlen;
  bit last_aw_handshake;
  logic last_wvalid;
  logic [127:0] last_wdata;
  logic [15:0] last_wstrb;
  logic last_wlast;
  bit last_w_handshake;
  logic last_arvalid;
  logic [31:0] last_araddr;
  logic [7:0] last_arlen;
  bit last_ar_handshake;

  // Shader source
  int emit_next;
  int emit_limit;
  int emit_gap_percent;
  int emit_accepted;
  int primitives_done;
  int done_edge [STREAM_PRIMITIVES];
  int epoch;
  int epoch_base;
  bit primitive_open;
  int primitive_open_edge;
  int lines_upper;
  bit emit_rewind;
  int emit_rewind_to;
  int idle_edge;
  int first_accept_edge;
  int last_vertex_edge;

  // Expected errors per primitive of the stream
  bit primitive_error_all [STREAM_PRIMITIVES];
  logic [23:0] primitive_bad_lines [STREAM_PRIMITIVES];

  // Accepted passes
  int pass_head;
  int pass_tail;
  int pass_x [PASS_SLOTS];
  int pass_y [PASS_SLOTS];
  int pass_tile [PASS_SLOTS];
  int pass_batch [PASS_SLOTS];
  bit pass_first [PASS_SLOTS];
  bit pass_last [PASS_SLOTS];
  int pass_edge [PASS_SLOTS];
  int passes_accepted;
  int passes_done;
  int batch_serial;
  int batch_committed [BATCH_SLOTS];
  int batch_complete [BATCH_SLOTS];
  bit batch_open_seen;
  int batch_last_tile;
  int last_batch_committed;

  // Scoreboard bounds of the batch being sent, and a cursor for each record that can open the pass.
  // The batch starts between batch_start_low and batch_start_high and ends between batch_end_low
  // and batch_end_high, because its end depends on the commit timing inside the block.
  int next_start_low;
  int next_start_high;
  int batch_start_low;
  int batch_start_high;
  int batch_end_low;
  int batch_end_high;
  int cursor_count;
  int cursor_primitive [MAX_CURSORS];
  int cursor_vertex [MAX_CURSORS];
  int cursor_start_low [MAX_CURSORS];
  int cursor_start_high [MAX_CURSORS];
  int cursor_end_low [MAX_CURSORS];
  int cursor_end_high [MAX_CURSORS];
  bit cursor_token [MAX_CURSORS];
  bit cursor_done [MAX_CURSORS];
  bit cursor_error [MAX_CURSORS];
  bit cursor_alive [MAX_CURSORS];
  int span_base;
  int span_next [SPAN + 1];
  bit out_active;
  int out_beats;
  string kill_reason;
  string first_kill_reason;
  int vertex_beats;
  int token_beats;
  int error_beats;
  int first_beat_latency;
  int latency_last;

  // Workload window
  bit window_enabled;
  int window_earliest;
  int window_latest;
  bit window_open;
  bit window_closed;
  int window_start_edge;
  int window_end_edge;
  int window_start_written;
  int window_start_binned;
  int window_written;
  int window_binned;
  int planned_beats;

  // Refill phase of the workload
  int refill_stage;
  int phase_start_edge;
  int phase_written [PHASE_SLOTS];
  int phase_binned [PHASE_SLOTS];
  int l2_lines_written;
  int last_spill_edge;
  int last_return_edge;
  int first_return_edge;
  bit emit_hold;
  int refill_start_edge;

  // Tiler
  int queued_tile [TILER_SLOTS];
  bit queued_last [TILER_SLOTS];
  int queue_head;
  int queue_tail;
  int tile_gap_percent;
  int tile_spacing;
  int tile_sent_edge;
  bit tiler_close_on_full;
  bit tiler_open;
  int tiler_last;
  bit tiler_cancel;
  bit tile_mark [TILE_COUNT];
  int plan_count;
  int plan_tile [TILE_COUNT];
  int full_seen;
  int closed_early;

  // Setup sink
  int setup_ready_percent;
  int setup_stall;

  // Core reset tracking
  int core_state;
  int core_reset_posedges;
  int core_assert_edge;
  bit core_flushed;
  bit l2_reset_with_core;
  int core_epoch_base_next;
  int core_release_edge;
  int drain_done_edge;
  bit powered;
  int closing_vertices;
  int closing_passes;
  int closing_beats;
  int other_reset_vertices;
  int other_reset_beats;
  bit reopen_offered;

  // L2 model
  int l2_ready_percent;
  int l2_rvalid_percent;
  int l2_latency_min;
  int l2_latency_max;
  int l2_write_error_percent;
  int l2_read_error_percent;
  bit l2_check_data;
  bit l2_forbidden;
  logic [127:0] l2_memory [L2_SLOTS];
  int l2_written_epoch [L2_SLOTS];
  bit l2_answered [L2_SLOTS];
  bit l2_poison [L2_SLOTS];
  int aw_total;
  int w_complete;
  int w_beat;
  int b_total;
  logic [31:0] write_address [BURST_SLOTS];
  int write_length [BURST_SLOTS];
  int write_epoch [BURST_SLOTS];
  int write_upper [BURST_SLOTS];
  bit write_drain [BURST_SLOTS];
  int write_due [BURST_SLOTS];
  logic [1:0] write_response [BURST_SLOTS];
  int beat_head;
  int beat_tail;
  logic [127:0] beat_data [W_SLOTS];
  logic [15:0] beat_strobe [W_SLOTS];
  bit beat_last [W_SLOTS];
  int beat_offered [W_SLOTS];
  int w_present_edge;
  int ar_total;
  int r_burst;
  int r_beat;
  logic [31:0] read_address [BURST_SLOTS];
  int read_length [BURST_SLOTS];
  int read_due [BURST_SLOTS];
  int read_error_beat [BURST_SLOTS];
  int read_epoch [BURST_SLOTS];
  int read_upper [BURST_SLOTS];
  int aw_rise_edge;
  int ar_rise_edge;
  int ar_offer_epoch;
  int edge_epoch;
  int l2_write_bursts;
  int l2_read_bursts;
  int l2_zero_beats;
  int l2_error_responses;
  int l2_poison_reads;
  bit line_spilled [CASE_LINES];
  bit l2_read_hold;
  bit l2_write_hold;

  // Four spill ranges built from the case
  int ranges_tail;
  int ranges_batch_end;
  int ranges_pass_tile [4];
  int ranges_freed [4];
  int ranges_start [4];
  int ranges_emit [4];
  int ranges_straddle;

  // Control domain
  logic sample_cfg_awready;
  logic sample_cfg_wready;
  logic sample_cfg_bvalid;
  logic [1:0] sample_cfg_bresp;
  logic sample_cfg_arready;
  logic sample_cfg_rvalid;
  logic [31:0] sample_cfg_rdata;
  logic [1:0] sample_cfg_rresp;
  logic sample_cfg_irq;
  bit cfg_aw_handshake;
  bit cfg_w_handshake;
  bit cfg_b_handshake;
  bit cfg_ar_handshake;
  bit cfg_r_handshake;
  logic last_cfg_bvalid;
  logic [1:0] last_cfg_bresp;
  bit last_cfg_b_handshake;
  logic last_cfg_rvalid;
  logic [31:0] last_cfg_rdata;
  logic [1:0] last_cfg_rresp;
  bit last_cfg_r_handshake;
  int ctrl_reset_posedges;
  bit cfg_write_busy;
  bit cfg_read_busy;
  bit cfg_random;
  bit cfg_aborted;
  int cfg_response_delay;
  int cfg_aw_edge;
  int cfg_w_edge;
  int cfg_ar_edge;
  int cfg_b_edge;
  bit cfg_address_open;
  bit cfg_data_open;
  bit cfg_read_open;
  logic [31:0] shadow_ring_base;
  logic [31:0] shadow_ring_size;
  logic [31:0] shadow_tiles;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_inject_bit;

  // Fabric pass-through
  int fabric_percent;
  int fabric_state;
  int fabric_reset_posedges;
  int fabric_release_edge;
  bit fabric_data_known;
  logic [287:0] fabric_last_data;
  logic fabric_history_valid [FABRIC_HISTORY];
  logic [287:0] fabric_history_data [FABRIC_HISTORY];
  int fabric_beats_checked;

  // Corrected-error interrupt
  localparam int TRACE_CYCLES = 40;
  localparam int SWEEP_TILES = 64;
  localparam int SATURATION_RECORDS = 10;
  localparam int COUNTER_MAX = 65535;
  bit irq_trace [TRACE_CYCLES];
  int sweep_record;
  int sweep_tiles [SWEEP_TILES];
  int sweep_tile_count;
  int sweep_next;
  int sweep_accept_delay;
  int sweep_rise;
  int corrected_expected;
  int tile_weight [TILE_COUNT];

  // Report and stop

  task automatic dump_state();
    $display("  vertices accepted %0d (next %0d, limit %0d), primitives done %0d, epoch %0d from primitive %0d",
             emit_accepted, emit_next, emit_limit, primitives_done, epoch, epoch_base);
    $display("  passes accepted %0d, answered %0d, waiting %0d, batches %0d, tiler queue %0d",
             passes_accepted, passes_done, pass_tail - pass_head, batch_serial, queue_tail - queue_head);
    $display("  batch being sent starts at record %0d..%0d and ends at %0d..%0d", batch_start_low, batch_start_high,
             batch_end_low, batch_end_high);
    $display("  beats: %0d vertices, %0d tokens, %0d errors; tile_emit_idle %0b tile_store_full %0b",
             vertex_beats, token_beats, error_beats, sample_emit_idle, sample_store_full);
    $display("  L2: %0d write bursts (%0d answered, %0d complete), %0d read bursts (%0d done), %0d error responses",
             aw_total, b_total, w_complete, ar_total, r_burst, l2_error_responses);
  endtask

  task automatic fail(input string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s at core cycle %0d: %s", test_name, core_now, message);
    dump_state();
    $finish;
  endtask

  task automatic progress(input string message);
    $display("[%s %0d] %s", test_name, core_now, message);
  endtask

  // Case files

  function automatic int primitive_case(input int record);
    return record % case_primitives;
  endfunction

  function automatic int primitive_case_vertex(input int record);
    return int'(case_primitive[record % case_primitives][103:72]);
  endfunction

  function automatic int primitive_first(input int record);
    return (record / case_primitives) * case_vertices + primitive_case_vertex(record);
  endfunction

  function automatic int primitive_count(input int record);
    return int'(case_primitive[record % case_primitives][51:48]) + 1;
  endfunction

  function automatic int primitive_lines(input int record);
    return int'(case_primitive[record % case_primitives][71:64]);
  endfunction

  function automatic int primitive_first_line(input int record);
    return int'(case_primitive[record % case_primitives][14:0]);
  endfunction

  function automatic int primitive_x0(input int record);
    return int'(case_primitive[record % case_primitives][20:15]);
  endfunction

  function automatic int primitive_x1(input int record);
    return int'(case_primitive[record % case_primitives][26:21]);
  endfunction

  function automatic int primitive_y0(input int record);
    return int'(case_primitive[record % case_primitives][31:27]);
  endfunction

  function automatic int primitive_y1(input int record);
    return int'(case_primitive[record % case_primitives][36:32]);
  endfunction

  function automatic bit primitive_empty(input int record);
    return primitive_x0(record) > primitive_x1(record);
  endfunction

  function automatic bit primitive_holds(input int record, input int x, input int y);
    return x >= primitive_x0(record) && x <= primitive_x1(record) && y >= primitive_y0(record) && y <= primitive_y1(record);
  endfunction

  task automatic load_case();
    string base;
    int first;
    int total;
    base = {"tests/cases/", test_name == "irq_corrected" ? "ring_full" : test_name};
    for (int i = 0; i < CONFIG_WORDS; i++) case_config[i] = 0;
    $readmemh({base, "_config.hex"}, case_config);
    case_vertices = case_config[0];
    case_primitives = case_config[1];
    case_lines = case_config[2];
    if (case_vertices == 0 || case_primitives == 0 || case_vertices > CASE_VERTICES || case_primitives > CASE_PRIMITIVES ||
        case_lines > CASE_LINES)
      fail({"case files missing or too large: ", base, "_config.hex"});
    $readmemh({base, "_vertices.hex"}, case_vertex);
    $readmemh({base, "_expected.hex"}, case_expected);
    $readmemh({base, "_prims.hex"}, case_primitive);
    if (case_lines > 0) $readmemh({base, "_lines.hex"}, case_line);

    // Map vertices to primitives and lines to global numbers
    total = 0;
    for (int q = 0; q < case_primitives; q++) begin
      first = primitive_case_vertex(q);
      if (first != total) fail($sformatf("primitive %0d of the case file starts at vertex %0d, expected %0d", q, first, total));
      for (int v = 0; v < primitive_count(q); v++) vertex_primitive[first + v] = q;
      total += primitive_count(q);
    end
    if (total != case_vertices) fail("case primitives do not cover the vertices");
    total = 0;
    for (int q = 0; q < case_primitives; q++) begin
      primitive_global_line[q] = total;
      total += primitive_lines(q);
    end
    epoch_count = case_config[6];
    for (int e = 0; e < 4; e++) begin
      epoch_first_line[e] = case_config[25 + 2 * e];
    end
    progress($sformatf("case %s: %0d vertices, %0d primitives, %0d lines, %0d segments", test_name,
                       case_vertices, case_primitives, case_lines, case_config[5]));
  endtask

  // Clocks

  initial begin
    clk_core = 0;
    wait (clocks_on);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Divide by two, with the control clock arriving after the core clock
  initial clk_ctrl = 0;
  always @(posedge clk_core) begin
    #(ctrl_delay_ns);
    clk_ctrl = ~clk_ctrl;
  end

  initial begin
    clk_fabric = 0;
    wait (clocks_on);
    #(fabric_phase_ns);
    forever #0.5 clk_fabric = ~clk_fabric;
  end

  // Core domain sampling and monitors

  always @(negedge clk_core) begin
    core_now++;
    sample_vtx_ready = vtx_in_ready;
    sample_setup_valid = setup_out_valid;
    sample_setup_data = setup_out_data;
    sample_setup_side = setup_out_side;
    sample_setup_pass_end = setup_out_pass_end;
    sample_setup_error = setup_out_error;
    sample_tile_ready = tile_req_ready;
    sample_emit_idle = tile_emit_idle;
    sample_store_full = tile_store_full;
    sample_awvalid = l2_awvalid;
    sample_awaddr = l2_awaddr;
    sample_awlen = l2_awlen;
    sample_wvalid = l2_wvalid;
    sample_wdata = l2_wdata;
    sample_wstrb = l2_wstrb;
    sample_wlast = l2_wlast;
    sample_bready = l2_bready;
    sample_arvalid = l2_arvalid;
    sample_araddr = l2_araddr;
    sample_arlen = l2_arlen;
    sample_rready = l2_rready;
    vtx_handshake = vtx_in_valid && sample_vtx_ready;
    tile_handshake = tile_req_valid && sample_tile_ready;
    setup_handshake = sample_setup_valid && setup_out_ready;
    aw_handshake = sample_awvalid && l2_awready;
    w_handshake = sample_wvalid && l2_wready;
    b_handshake = l2_bvalid && sample_bready;
    ar_handshake = sample_arvalid && l2_arready;
    r_handshake = l2_rvalid && sample_rready;
    if (clocks_on) begin
      edge_epoch = epoch;
      core_reset_monitor();
      if (sample_emit_idle) idle_edge = core_now;

      // The idle flag may lag a vertex handshake by one cycle, not more
      if (sample_emit_idle && core_state == CORE_RUN && powered && core_now - last_vertex_edge >= 2 &&
          core_now - last_vertex_edge <= 4)
        fail($sformatf("tile_emit_idle high %0d cycles after a vertex was accepted", core_now - last_vertex_edge));
      if (vtx_handshake) last_vertex_edge = core_now;
      if (sample_emit_idle && primitive_open && core_now - primitive_open_edge >= 3 && core_state == CORE_RUN)
        fail($sformatf("tile_emit_idle is high while primitive %0d is open (first vertex at cycle %0d)",
                       primitives_done, primitive_open_edge));
      if (sample_store_full && core_state == CORE_RUN) full_seen++;
      // Outputs mean nothing before the power-up reset has acted
      if (powered && tile_handshake) pass_accepted();
      if (powered && vtx_handshake) vertex_accepted();
      if (core_state == CORE_RESET && !core_flushed) begin
        if (tile_handshake) closing_passes++;
        if (vtx_handshake) closing_vertices++;
        if (setup_handshake) closing_beats++;
      end
      // Count core transfers once the other domain's ports have closed
      if (((!rst_ctrl_n && ctrl_reset_posedges >= 3) || (!rst_fabric_n && fabric_reset_posedges >= 3)) &&
          core_state == CORE_RUN && powered) begin
        if (vtx_handshake) other_reset_vertices++;
        if (setup_handshake) other_reset_beats++;
      end
      if (powered && setup_handshake) setup_beat();
      if (refill_stage > 0 && core_now - phase_start_edge < PHASE_SLOTS) begin
        phase_written[core_now - phase_start_edge] = emit_accepted;
        phase_binned[core_now - phase_start_edge] = vertex_beats;
      end
      l2_monitor();
      core_hold_rules();
      if (core_now > max_cycles) fail($sformatf("watchdog: the run did not end within %0d core cycles", max_cycles));
      if (core_now % 5000 == 0)
        progress($sformatf("%0d vertices in, %0d vertex beats and %0d tokens out, %0d passes, %0d L2 writes, %0d L2 reads, %0d checks",
                           emit_accepted, vertex_beats, token_beats, passes_done, l2_write_bursts, l2_read_bursts, checks));
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) core_reset_posedges++;
    else core_reset_posedges = 0;
    #(DRIVE_DELAY_NS);
    drive_emit();
    drive_tiler();
    drive_setup_ready();
    drive_l2();
  end

  // Hold rules on valid/ready outputs

  task automatic core_hold_rules();
    bit closing;
    closing = core_state != CORE_RUN;
    if (last_setup_valid && !last_setup_handshake && !closing) begin
      checks++;
      if (!sample_setup_valid || sample_setup_data != last_setup_data || sample_setup_side != last_setup_side ||
          sample_setup_pass_end != last_setup_pass_end || sample_setup_error != last_setup_error)
        fail("setup_out changed while setup_out_valid was high and setup_out_ready low");
    end
    if (rst_l2_n && !l2_reset_with_core) begin
      if (last_awvalid && !last_aw_handshake) begin
        checks++;
        if (!sample_awvalid || sample_awaddr != last_awaddr || sample_awlen != last_awlen)
          fail("l2_aw changed before l2_awready");
      end
      if (last_wvalid && !last_w_handshake) begin
        checks++;
        if (!sample_wvalid || sample_wdata != last_wdata || sample_wstrb != last_wstrb || sample_wlast != last_wlast)
          fail("l2_w changed before l2_wready");
      end
      if (last_arvalid && !last_ar_handshake) begin
        checks++;
        if (!sample_arvalid || sample_araddr != last_araddr || sample_arlen != last_arlen)
          fail("l2_ar changed before l2_arready");
      end
    end
    last_setup_valid = sample_setup_valid;
    last_setup_data = sample_setup_data;
    last_setup_side = sample_setup_side;
    last_setup_pass_end = sample_setup_pass_end;
    last_setup_error = sample_setup_error;
    last_setup_handshake = setup_handshake;
    last_awvalid = sample_awvalid;
    last_awaddr = sample_awaddr;
    last_awlen = sample_awlen;
    last_aw_handshake = aw_handshake;
    last_wvalid = sample_wvalid;
    last_wdata = sample_wdata;
    last_wstrb = sample_wstrb;
    last_wlast = sample_wlast;
    last_w_handshake = w_handshake;
    last_arvalid = sample_arvalid;
    last_araddr = sample_araddr;
    last_arlen = sample_arlen;
    last_ar_handshake = ar_handshake;
  endtask

  // Core reset: closed ports, drain and scoreboard flush

  task automatic core_reset_monitor();
    if (core_state == CORE_RUN && !rst_core_n) begin
      core_state = CORE_RESET;
      core_assert_edge = core_now;
      drain_done_edge = core_now;
      core_flushed = 0;
      for (int i = w_complete; i < aw_total; i++) write_drain[i % BURST_SLOTS] = 1;
    end
    if (core_state == CORE_RUN) return;
    if (core_state == CORE_RESET && core_reset_posedges >= 3) begin
      checks++;
      if (sample_vtx_ready || sample_tile_ready || sample_setup_valid)
        fail($sformatf("core port open %0d cycles into rst_core_n (vtx_in_ready %0b tile_req_ready %0b setup_out_valid %0b)",
                       core_reset_posedges, sample_vtx_ready, sample_tile_ready, sample_setup_valid));
      if (!core_flushed) begin
        scoreboard_flush();
        core_flushed = 1;
      end
    end
    if (core_state == CORE_RESET && core_reset_posedges >= 5) begin
      checks++;
      if (!sample_emit_idle || sample_store_full)
        fail($sformatf("in rst_core_n tile_emit_idle is %0b and tile_store_full %0b", sample_emit_idle, sample_store_full));
    end
    // The L2 port is not gated like the others, so its flip-flops clear one edge after the logic reset
    if (!rst_l2_n && core_reset_posedges >= 5) begin
      checks++;
      if (sample_awvalid || sample_wvalid || sample_arvalid) fail("L2 port drives a valid while rst_l2_n is asserted");
    end
    if (core_state != CORE_RUN && l2_outstanding() != 0) drain_done_edge = core_now;
    if (core_state == CORE_RESET && rst_core_n) begin
      core_state = CORE_RELEASED;
      core_release_edge = core_now;
    end
    if (core_state == CORE_RELEASED && core_now > max2(core_release_edge, drain_done_edge) + 8 && !(sample_vtx_ready || sample_tile_ready))
      fail($sformatf("core ports still closed %0d cycles after rst_core_n ended and the drain was over",
                     core_now - max2(core_release_edge, drain_done_edge)));
    if (core_state == CORE_RELEASED) begin
      if (sample_setup_valid) fail("setup_out_valid high before the core ports reopened");
      if (sample_vtx_ready || sample_tile_ready) begin
        checks++;
        if (!core_flushed) fail("core ports reopened without having closed");
        if (!(sample_vtx_ready && sample_tile_ready))
          fail($sformatf("core ports reopened apart: vtx_in_ready %0b tile_req_ready %0b", sample_vtx_ready, sample_tile_ready));
        if (!l2_reset_with_core && l2_outstanding() != 0)
          fail($sformatf("core ports reopened with %0d L2 transactions still owed (drain not over)", l2_outstanding()));
        reopen_offered = vtx_in_valid && tile_req_valid;
        core_state = CORE_RUN;
        powered = 1;
        l2_reset_with_core = 0;
        progress($sformatf("core ports open again after %0d cycles", core_now - core_assert_edge));
      end
    end
  endtask

  task automatic scoreboard_flush();
    pass_head = pass_tail;
    out_active = 0;
    out_beats = 0;
    cursor_count = 0;
    batch_open_seen = 0;
    epoch++;
    epoch_base = core_epoch_base_next;
    next_start_low = epoch_base;
    next_start_high = epoch_base;
    primitives_done = epoch_base;
    primitive_open = 0;
    lines_upper = 0;
    last_batch_committed = epoch_base;
    for (int p = epoch_base; p < epoch_base + case_primitives && p < STREAM_PRIMITIVES; p++) begin
      primitive_error_all[p] = 0;
      primitive_bad_lines[p] = 0;
    end
  endtask

  // Shader source

  task automatic vertex_accepted();
    int vertex;
    int record;
    int position;
    int count;
    vertex = emit_next % case_vertices;
    record = (emit_next / case_vertices) * case_primitives + vertex_primitive[vertex];
    position = vertex - primitive_case_vertex(record);
    count = primitive_count(record);
    if (record != primitives_done) fail($sformatf("emitter out of step: vertex %0d of primitive %0d with %0d primitives done",
                                          emit_next, record, primitives_done));
    if (emit_accepted == 0) first_accept_edge = core_now;
    if (position == 0) begin
      lines_upper = lines_upper + primitive_lines(record);
      primitive_open = count > 1;
      primitive_open_edge = core_now;
    end
    if (position == count - 1) begin
      primitive_open = 0;
      done_edge[record % STREAM_PRIMITIVES] = core_now;
      primitives_done = record + 1;
    end
    emit_next++;
    emit_accepted++;
  endtask

  task automatic drive_emit();
    int vertex;
    if (emit_rewind) begin
      emit_next = emit_rewind_to;
      emit_rewind = 0;
      vtx_in_valid <= 0;
    end else if (!vtx_in_valid || vtx_handshake) begin
      if (emit_next < emit_limit && !emit_hold && int'($urandom_range(99)) >= emit_gap_percent) begin
        vertex = emit_next % case_vertices;
        vtx_in_valid <= 1;
        vtx_in_data <= case_vertex[vertex][255:0];
        vtx_in_side <= case_vertex[vertex][271:256];
      end else begin
        vtx_in_valid <= 0;
      end
    end
  endtask

  // Committed records at a pass acceptance

  function automatic int batch_floor();
    int limit;
    int k;
    limit = idle_edge - 2;
    k = primitives_done;
    while (k > epoch_base && done_edge[(k - 1) % STREAM_PRIMITIVES] > limit) k--;
    return k;
  endfunction

  // Tiler side: accepted passes

  task automatic pass_accepted();
    int slot;
    int tile;
    int x;
    int y;
    bit last;
    int b;
    tile = int'(tile_req_data[10:0]);
    x = int'(tile_req_data[16:11]);
    y = int'(tile_req_data[21:17]);
    last = tile_req_data[22];
    if (pass_tail - pass_head >= PASS_SLOTS) fail("more passes waiting than the scoreboard holds");
    if (tile != y * tiles_columns + x) fail($sformatf("testbench tiler sent tile %0d for (%0d, %0d)", tile, x, y));
    if (batch_open_seen && tile <= batch_last_tile)
      fail($sformatf("testbench tiler sent tile %0d after tile %0d in one batch", tile, batch_last_tile));
    slot = pass_tail % PASS_SLOTS;
    if (!batch_open_seen) begin
      batch_serial++;
      b = batch_serial % BATCH_SLOTS;
      batch_complete[b] = primitives_done;
      batch_committed[b] = batch_floor();
      if (batch_committed[b] > batch_complete[b]) batch_committed[b] = batch_complete[b];
      last_batch_committed = batch_committed[b];
      pass_first[slot] = 1;
    end else begin
      pass_first[slot] = 0;
    end
    pass_x[slot] = x;
    pass_y[slot] = y;
    pass_tile[slot] = tile;
    pass_last[slot] = last;
    pass_batch[slot] = batch_serial;
    pass_edge[slot] = core_now;
    batch_open_seen = !last;
    batch_last_tile = tile;
    pass_tail++;
    passes_accepted++;
  endtask

  // Scoreboard

  function automatic int next_match(input int index);
    if (index >= batch_end_high) return -1;
    return span_next[index - span_base];
  endfunction

  function automatic int max2(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic add_cursor(input int record, input int start_low, input int start_high, input bit token,
                            input int end_low, input int end_high);
    if (cursor_count >= MAX_CURSORS) fail("too many ways to open the pass for the scoreboard");
    cursor_primitive[cursor_count] = record;
    cursor_vertex[cursor_count] = 0;
    cursor_start_low[cursor_count] = start_low;
    cursor_start_high[cursor_count] = start_high;
    cursor_end_low[cursor_count] = end_low;
    cursor_end_high[cursor_count] = end_high;
    cursor_token[cursor_count] = token;
    cursor_done[cursor_count] = 0;
    cursor_error[cursor_count] = 0;
    cursor_alive[cursor_count] = 1;
    cursor_count++;
  endtask

  task automatic begin_pass();
    int slot;
    int b;
    int x;
    int y;
    int index;
    int first;
    int group_high;
    int limit;
    bit token;
    int token_low;
    int token_high;
    int token_end;
    slot = pass_head % PASS_SLOTS;
    x = pass_x[slot];
    y = pass_y[slot];
    if (pass_first[slot]) begin
      b = pass_batch[slot] % BATCH_SLOTS;
      batch_start_low = next_start_low;
      batch_start_high = next_start_high;
      batch_end_low = max2(batch_committed[b], batch_start_low);
      batch_end_high = max2(batch_complete[b], batch_start_low);
    end
    if (batch_end_high - batch_start_low > SPAN) fail("batch spans more records than the scoreboard holds");

    // Next matching record at or after each position
    span_base = batch_start_low;
    span_next[batch_end_high - span_base] = -1;
    for (int i = batch_end_high - 1; i >= span_base; i--)
      span_next[i - span_base] = primitive_holds(i, x, y) ? i : span_next[i + 1 - span_base];

    // Group the possible starts by the first record they would send
    cursor_count = 0;
    token = 0;
    token_low = batch_start_high;
    token_high = batch_start_low;
    token_end = -1;
    index = batch_start_low;
    while (index <= batch_start_high) begin
      first = next_match(index);
      group_high = first < 0 ? batch_start_high : min2(batch_start_high, first);
      if (first >= 0) add_cursor(first, index, group_high, 0, 0, 0);
      limit = first < 0 ? batch_end_high : min2(batch_end_high, first);
      if (max2(batch_end_low, index) <= limit) begin
        token = 1;
        token_low = min2(token_low, index);
        token_high = max2(token_high, group_high);
        token_end = max2(token_end, limit);
      end
      index = group_high + 1;
    end
    if (token) add_cursor(-1, token_low, token_high, 1, max2(batch_end_low, token_low), token_end);
    out_active = 1;
    out_beats = 0;
    first_beat_latency = core_now - pass_edge[slot];
  endtask

  function automatic bit onset_allowed(input logic [23:0] bad, input int previous_line, input int last_line);
    for (int k = 0; k < 24; k++)
      if (bad[k] && k > previous_line && k <= last_line) return 1;
    return 0;
  endfunction

  task automatic cursor_beat(input int c, output bit ok);
    int record;
    int v;
    int count;
    int vertex_index;
    int next;
    int end_low;
    int end_high;
    int last_line;
    int previous_line;
    logic [119:0] expected;
    logic [255:0] data;
    logic [15:0] side;
    bit token;
    bit error_expected;
    bit error_free;
    token = sample_setup_pass_end && !sample_setup_side[15];
    ok = 0;
    if (cursor_done[c]) begin
      kill_reason = "beat after the end of the pass";
      return;
    end
    if (cursor_token[c]) begin
      if (out_beats == 0 && token && sample_setup_side == 0 && sample_setup_data == 0 && !sample_setup_error) begin
        cursor_done[c] = 1;
        ok = 1;
      end else begin
        kill_reason = $sformatf("no record of the batch holds the tile, so a token beat was expected; got side %h pass_end %0b error %0b data %h",
                                sample_setup_side, sample_setup_pass_end, sample_setup_error, sample_setup_data);
      end
      return;
    end
    record = cursor_primitive[c];
    v = cursor_vertex[c];
    count = primitive_count(record);
    vertex_index = primitive_case_vertex(record) + v;
    expected = case_expected[vertex_index];
    data = {case_vertex[vertex_index][255:96], expected[95:0]};
    side = expected[111:96];
    last_line = int'(expected[119:112]);
    previous_line = v > 0 ? int'(case_expected[vertex_index - 1][119:112]) : -1;

    // Pass end only after the last matching record of the batch
    next = -1;
    end_low = 0;
    end_high = -1;
    if (v == count - 1) begin
      next = next_match(record + 1);
      end_low = max2(record + 1, batch_end_low);
      end_high = next < 0 ? batch_end_high : min2(next, batch_end_high);
      if (sample_setup_pass_end && end_low > end_high) begin
        kill_reason = $sformatf("pass ended after record %0d although record %0d of the batch also holds the tile", record, next);
        return;
      end
      if (!sample_setup_pass_end && next < 0) begin
        kill_reason = $sformatf("record %0d is the last one holding the tile, but its last vertex has no setup_out_pass_end", record);
        return;
      end
    end else if (sample_setup_pass_end) begin
      kill_reason = $sformatf("setup_out_pass_end on vertex %0d of the %0d of record %0d", v, count, record);
      return;
    end

    // Error marks
    error_expected = primitive_error_all[record % STREAM_PRIMITIVES] || cursor_error[c];
    error_free = !primitive_error_all[record % STREAM_PRIMITIVES] && primitive_bad_lines[record % STREAM_PRIMITIVES] == 0;
    if (sample_setup_error && !error_expected) begin
      if (error_free || !onset_allowed(primitive_bad_lines[record % STREAM_PRIMITIVES], previous_line, last_line)) begin
        kill_reason = $sformatf("record %0d vertex %0d has setup_out_error set but none of its lines failed", record, v);
        return;
      end
      cursor_error[c] = 1;
    end else if (!sample_setup_error && error_expected) begin
      kill_reason = $sformatf("record %0d vertex %0d must have setup_out_error set", record, v);
      return;
    end

    // Vertex and sideband
    if (sample_setup_error) begin
      if (sample_setup_side[15:14] != side[15:14]) begin
        kill_reason = $sformatf("record %0d vertex %0d with error: cut and end %b, expected %b", record, v, sample_setup_side[15:14],
                                side[15:14]);
        return;
      end
    end else if (sample_setup_side != side || sample_setup_data != data) begin
      kill_reason = $sformatf("record %0d vertex %0d of %0d: got side %h data %h, expected side %h data %h",
                              record, v, count, sample_setup_side, sample_setup_data, side, data);
      return;
    end

    // Advance
    if (v + 1 < count) begin
      cursor_vertex[c] = v + 1;
    end else if (sample_setup_pass_end) begin
      cursor_done[c] = 1;
      cursor_end_low[c] = end_low;
      cursor_end_high[c] = end_high;
    end else begin
      cursor_primitive[c] = next;
      cursor_vertex[c] = 0;
      cursor_error[c] = 0;
    end
    ok = 1;
  endtask

  task automatic setup_beat();
    int slot;
    int alive;
    bit ok;
    bit token;
    bit killed;
    killed = 0;
    if (pass_head == pass_tail) fail("setup beat with no tile pass waiting");
    if (!out_active) begin_pass();
    slot = pass_head % PASS_SLOTS;
    token = sample_setup_pass_end && !sample_setup_side[15];
    alive = 0;
    first_kill_reason = "no record of the batch can open the pass";
    for (int c = 0; c < cursor_count; c++) begin
      if (!cursor_alive[c]) continue;
      cursor_beat(c, ok);
      if (ok) alive++;
      else begin
        cursor_alive[c] = 0;
        if (alive == 0 && !killed) first_kill_reason = kill_reason;
        killed = 1;
      end
    end
    checks++;
    if (alive == 0)
      fail($sformatf("pass %0d (tile %0d at %0d, %0d, batch %0d from record %0d..%0d to %0d..%0d), beat %0d: %s",
                     pass_head, pass_tile[slot], pass_x[slot], pass_y[slot], pass_batch[slot], batch_start_low,
                     batch_start_high, batch_end_low, batch_end_high, out_beats,
                     first_kill_reason));
    if (out_beats == 0) latency_last = first_beat_latency;
    if (token) token_beats++;
    else vertex_beats++;
    if (sample_setup_error) error_beats++;

    // Workload window
    if (window_enabled && out_beats == 0 && !window_open && core_now >= window_earliest) begin
      window_open = 1;
      window_start_edge = core_now;
      window_start_written = emit_accepted - (vtx_handshake ? 1 : 0);
      window_start_binned = vertex_beats - (token ? 0 : 1);
    end
    if (window_open && !window_closed && sample_setup_pass_end) begin
      if (core_now <= window_latest && emit_next < emit_limit) begin
        window_end_edge = core_now;
        window_written = emit_accepted - window_start_written;
        window_binned = vertex_beats - window_start_binned;
      end else begin
        window_closed = 1;
      end
    end

    out_beats++;
    if (sample_setup_pass_end) end_pass();
  endtask

  // Narrow the batch bounds to what the surviving cursors allow
  task automatic end_pass();
    int slot;
    int start_low;
    int start_high;
    int end_low;
    int end_high;
    bit any;
    slot = pass_head % PASS_SLOTS;
    any = 0;
    for (int c = 0; c < cursor_count; c++) begin
      if (!cursor_alive[c] || !cursor_done[c]) continue;
      if (!any) begin
        start_low = cursor_start_low[c];
        start_high = cursor_start_high[c];
        end_low = cursor_end_low[c];
        end_high = cursor_end_high[c];
        any = 1;
      end else begin
        start_low = min2(start_low, cursor_start_low[c]);
        start_high = max2(start_high, cursor_start_high[c]);
        end_low = min2(end_low, cursor_end_low[c]);
        end_high = max2(end_high, cursor_end_high[c]);
      end
    end
    if (!any) fail($sformatf("pass %0d ended early", pass_head));
    batch_start_low = start_low;
    batch_start_high = start_high;
    batch_end_low = max2(end_low, batch_start_low);
    batch_end_high = end_high;
    if (pass_last[slot]) begin
      next_start_low = batch_end_low;
      next_start_high = batch_end_high;
    end
    pass_head++;
    out_active = 0;
    passes_done++;
  endtask

  // Setup sink

  task automatic drive_setup_ready();
    if (setup_stall > 0) begin
      setup_stall--;
      setup_out_ready <= 0;
    end else if (setup_ready_percent >= 100) begin
      setup_out_ready <= 1;
    end else begin
      if (int'($urandom_range(999)) < 5) setup_stall = $urandom_range(40, 8);
      setup_out_ready <= int'($urandom_range(99)) < setup_ready_percent;
    end
  endtask

  // Tiler

  task automatic enqueue_pass(input int tile, input bit last);
    if (queue_tail - queue_head >= TILER_SLOTS) fail("tiler queue overflow");
    queued_tile[queue_tail % TILER_SLOTS] = tile;
    queued_last[queue_tail % TILER_SLOTS] = last;
    queue_tail++;
  endtask

  task automatic drive_tiler();
    int tile;
    bit last;
    int last_tile;
    if (tiler_cancel) begin
      tiler_cancel = 0;
      tiler_open = 0;
      tile_req_valid <= 0;
      return;
    end
    if (tile_req_valid && !tile_handshake) return;
    tile_req_valid <= 0;
    last_tile = tiles_columns * tiles_rows - 1;
    if (queue_head == queue_tail) begin

      // With storage full and nothing left to send, close the open batch or open a new one
      if (tiler_close_on_full && sample_store_full && pass_head == pass_tail && core_state == CORE_RUN) begin
        if (tiler_open && tiler_last < last_tile) send_tile(last_tile, 1);
        else if (!tiler_open) send_tile(0, 1);
        closed_early++;
      end
      return;
    end
    if (tile_gap_percent > 0 && int'($urandom_range(99)) < tile_gap_percent) return;
    if (core_now - tile_sent_edge < tile_spacing) return;
    tile = queued_tile[queue_head % TILER_SLOTS];
    last = queued_last[queue_head % TILER_SLOTS];
    queue_head++;

    // Close the batch early when storage is full, dropping its remaining passes
    if (tiler_close_on_full && sample_store_full && !last) begin
      last = 1;
      closed_early++;
      while (queue_head != queue_tail) begin
        queue_head++;
        if (queued_last[(queue_head - 1) % TILER_SLOTS]) break;
      end
    end
    send_tile(tile, last);
  endtask

  task automatic send_tile(input int tile, input bit last);
    tile_sent_edge = core_now;
    tile_req_valid <= 1;
    tile_req_data <= {9'd0, last, 5'(tile / tiles_columns), 6'(tile % tiles_columns), 11'(tile)};
    tiler_open = !last;
    tiler_last = tile;
  endtask

  task automatic plan_clear();
    for (int t = 0; t < TILE_COUNT; t++) tile_mark[t] = 0;
    plan_count = 0;
  endtask

  task automatic plan_add(input int x, input int y);
    if (x >= 0 && y >= 0 && x < tiles_columns && y < tiles_rows) tile_mark[y * tiles_columns + x] = 1;
  endtask

  // Box corners, and with neighbours the tiles just outside them
  task automatic plan_boxes(input int low, input int high, input bit neighbours);
    int x0;
    int x1;
    int y0;
    int y1;
    for (int p = low; p < high; p++) begin
      if (primitive_empty(p)) continue;
      x0 = primitive_x0(p);
      x1 = primitive_x1(p);
      y0 = primitive_y0(p);
      y1 = primitive_y1(p);
      plan_add(x0, y0);
      plan_add(x1, y1);
      if (neighbours) begin
        plan_add(x0 - 1, y0);
        plan_add(x1 + 1, y1);
        plan_add(x0, y0 - 1);
        plan_add(x1, y1 + 1);
        plan_add(x1, y0);
        plan_add(x0, y1);
      end
    end
  endtask

  task automatic plan_random(input int count);
    for (int i = 0; i < count; i++) plan_add($urandom_range(tiles_columns - 1), $urandom_range(tiles_rows - 1));
  endtask

  task automatic plan_finish(input int limit);
    int marked;
    int stride;
    int seen;
    marked = 0;
    for (int t = 0; t < tiles_columns * tiles_rows; t++) if (tile_mark[t]) marked++;
    stride = (marked + limit - 1) / (limit > 0 ? limit : 1);
    if (stride < 1) stride = 1;
    plan_count = 0;
    seen = 0;
    for (int t = 0; t < tiles_columns * tiles_rows; t++) begin
      if (!tile_mark[t]) continue;
      if (seen % stride == 0) begin
        plan_tile[plan_count] = t;
        plan_count++;
      end
      seen++;
    end
  endtask

  task automatic send_plan();
    if (plan_count == 0) begin
      plan_tile[0] = 0;
      plan_count = 1;
    end
    for (int i = 0; i < plan_count; i++) enqueue_pass(plan_tile[i], i == plan_count - 1);
  endtask

  // Plan a batch from the records that may be in it and send all its passes
  task automatic tiler_batch(input int limit, input bit neighbours, input int extra);
    plan_clear();
    plan_boxes(last_batch_committed, primitives_done, neighbours);
    plan_random(extra);
    plan_finish(limit);
    send_plan();
  endtask

  // L2 model

  function automatic int l2_outstanding();
    return (aw_total - b_total) + (ar_total - r_burst) + (beat_tail - beat_head);
  endfunction

  function automatic int l2_slot(input logic [31:0] address);
    return int'((address - core_ring_base) >> 4);
  endfunction

  // Line number, relative to the epoch, that a ring slot holds given the newest line produced
  function automatic int l2_line_of(input int slot, input int upper);
    int low;
    low = upper - core_ring_lines;
    if (low < 0) return slot < upper ? slot : -1;
    return low + ((slot - low) % core_ring_lines + core_ring_lines) % core_ring_lines;
  endfunction

  function automatic int primitive_of_line(input int global_line);
    int low;
    int high;
    int middle;
    low = 0;
    high = case_primitives - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (primitive_global_line[middle] <= global_line) low = middle;
      else high = middle - 1;
    end
    return low;
  endfunction

  task automatic l2_check_burst(input string channel, input logic [31:0] address, input logic [7:0] length);
    int slot;
    checks++;
    if (address[3:0] != 0) fail($sformatf("%s address %h is not 16-byte aligned", channel, address));
    if (length > 3) fail($sformatf("%s burst of %0d beats", channel, length + 1));
    if (address < core_ring_base) fail($sformatf("%s address %h below RING_BASE %h", channel, address, core_ring_base));
    slot = l2_slot(address);
    if (slot + int'(length) >= core_ring_lines)
      fail($sformatf("%s burst at %h of %0d beats leaves the ring of %0d lines", channel, address, length + 1, core_ring_lines));
    if (int'(address[11:0]) + 16 * int'(length) > 4095)
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KiB boundary", channel, address, length + 1));
    if (slot % 4 + int'(length) > 3)
      fail($sformatf("%s burst at %h of %0d beats leaves its aligned group of four lines", channel, address, length + 1));
    if (l2_forbidden) fail($sformatf("%s burst at %h although this run must stay on chip", channel, address));
  endtask

  // Count the lines of an epoch as the case numbers them, which leaves out a record that a reset cut short
  function automatic int epoch_lines(input int line_epoch);
    if (line_epoch >= epoch_count) return 0;
    if (line_epoch + 1 < epoch_count) return epoch_first_line[line_epoch + 1] - epoch_first_line[line_epoch];
    return case_lines - epoch_first_line[line_epoch];
  endfunction

  task automatic l2_mark_line(input int slot, input int upper, input int line_epoch, input bit all);
    int line;
    int global_line;
    int record;
    if (line_epoch != epoch || case_lines == 0) return;
    line = l2_line_of(slot, upper);
    if (line < 0 || line >= epoch_lines(line_epoch)) return;
    global_line = epoch_first_line[line_epoch] + line;
    record = primitive_of_line(global_line);
    if (all) primitive_error_all[record % STREAM_PRIMITIVES] = 1;
    else primitive_bad_lines[record % STREAM_PRIMITIVES][global_line - primitive_global_line[record]] = 1;
  endtask

  task automatic l2_write_beat(input int burst, input int beat, input logic [127:0] data, input logic [15:0] strobe,
                               input bit last, input int offered);
    int slot;
    int line;
    int global_line;
    int found;
    int base;
    checks++;
    if (strobe != 16'hFFFF && strobe != 16'h0000) fail($sformatf("l2_wstrb %h is neither all ones nor all zeros", strobe));
    if (last != (beat == write_length[burst])) fail($sformatf("l2_wlast %0b on beat %0d of a %0d-beat burst", last, beat, write_length[burst] + 1));
    slot = l2_slot(write_address[burst]) + beat;
    if (strobe == 0) begin
      l2_zero_beats++;
      if (!write_drain[burst]) fail("W beat with l2_wstrb zero outside a drain");
      return;
    end
    if (write_drain[burst] && offered > core_assert_edge + 4)
      fail($sformatf("W beat with data offered %0d cycles after rst_core_n asserted", offered - core_assert_edge));
    l2_lines_written++;
    l2_memory[slot] = data;
    l2_written_epoch[slot] = write_epoch[burst];
    l2_answered[slot] = 0;
    if (write_epoch[burst] == epoch) begin
      line = l2_line_of(slot, write_upper[burst]);
      if (line >= 0 && line < CASE_LINES) line_spilled[line] = 1;
    end
    if (!l2_check_data || case_lines == 0 || write_epoch[burst] < 0) return;

    // Compare with the model's codeword of the line that owns the slot
    line = l2_line_of(slot, write_upper[burst]);
    if (line < 0) fail($sformatf("spill of ring slot %0d that holds no line yet (lines produced %0d)", slot, write_upper[burst]));
    if (line >= epoch_lines(write_epoch[burst])) return;
    base = epoch_first_line[write_epoch[burst]];
    global_line = base + line;
    checks++;
    if (global_line >= case_lines || case_line[global_line] != data) begin
      found = -1;
      for (int g = global_line - 64; g <= global_line + 64; g++)
        if (g >= 0 && g < case_lines && case_line[g] == data) found = g - base;
      fail($sformatf("spilled line %0d at %h: got %h, expected %h%s", line, write_address[burst] + 16 * beat, data,
                     global_line < case_lines ? case_line[global_line] : 128'bx,
                     found >= 0 ? $sformatf(" (the data is line %0d)", found) : ""));
    end
  endtask

  task automatic l2_monitor();
    int slot;
    int burst;
    int line_slot;
    if (!rst_l2_n) return;

    // At most four write and four read bursts, counted from the address offer to the response
    checks++;
    if ((aw_total - b_total - (b_handshake ? 1 : 0)) + (sample_awvalid ? 1 : 0) > 4)
      fail($sformatf("%0d write bursts outstanding", (aw_total - b_total - (b_handshake ? 1 : 0)) + (sample_awvalid ? 1 : 0)));
    if ((ar_total - r_burst - (r_handshake && l2_rlast ? 1 : 0)) + (sample_arvalid ? 1 : 0) > 4)
      fail($sformatf("%0d read bursts outstanding", (ar_total - r_burst - (r_handshake && l2_rlast ? 1 : 0)) + (sample_arvalid ? 1 : 0)));

    // New addresses are not allowed once the core domain is in reset
    if (sample_awvalid && (!last_awvalid || last_aw_handshake)) aw_rise_edge = core_now;
    if (sample_wvalid && (!last_wvalid || last_w_handshake)) w_present_edge = core_now;
    if (sample_arvalid && (!last_arvalid || last_ar_handshake)) begin
      ar_rise_edge = core_now;
      ar_offer_epoch = edge_epoch;
    end
    if (core_state != CORE_RUN && !l2_reset_with_core) begin
      if (sample_awvalid && aw_rise_edge > core_assert_edge + 3) fail("new L2 write address during the drain");
      if (sample_arvalid && ar_rise_edge > core_assert_edge + 3) fail("new L2 read address during the drain");
    end

    // Write address
    if (aw_handshake) begin
      l2_check_burst("write", sample_awaddr, sample_awlen);
      if (aw_total - b_total >= BURST_SLOTS) fail("more write bursts outstanding than the L2 model holds");
      slot = aw_total % BURST_SLOTS;
      write_address[slot] = sample_awaddr;
      write_length[slot] = sample_awlen;
      write_epoch[slot] = core_state == CORE_RUN ? epoch : -1;
      write_upper[slot] = lines_upper;
      write_drain[slot] = core_state != CORE_RUN;
      aw_total++;
      l2_write_bursts++;
      last_spill_edge = core_now;
    end

    // Write data, matched to addresses in order
    if (w_handshake) begin
      if (beat_tail - beat_head >= W_SLOTS) fail("W beats far ahead of their addresses");
      beat_data[beat_tail % W_SLOTS] = sample_wdata;
      beat_strobe[beat_tail % W_SLOTS] = sample_wstrb;
      beat_last[beat_tail % W_SLOTS] = sample_wlast;
      beat_offered[beat_tail % W_SLOTS] = w_present_edge;
      beat_tail++;
    end
    while (beat_head != beat_tail && w_complete < aw_total) begin
      burst = w_complete % BURST_SLOTS;
      l2_write_beat(burst, w_beat, beat_data[beat_head % W_SLOTS], beat_strobe[beat_head % W_SLOTS], beat_last[beat_head % W_SLOTS],
                    beat_offered[beat_head % W_SLOTS]);
      beat_head++;
      w_beat++;
      if (w_beat > write_length[burst]) begin
        w_beat = 0;
        write_due[burst] = core_now + $urandom_range(l2_latency_max, l2_latency_min);
        if (w_complete > b_total && write_due[burst] <= write_due[(w_complete - 1) % BURST_SLOTS])
          write_due[burst] = write_due[(w_complete - 1) % BURST_SLOTS] + 1;
        write_response[burst] = int'($urandom_range(99)) < l2_write_error_percent ? ($urandom_range(1) ? RESP_SLVERR : RESP_DECERR)
                                                                            : RESP_OKAY;
        w_complete++;
      end
    end

    // Write response
    if (b_handshake) begin
      burst = b_total % BURST_SLOTS;
      for (int beat = 0; beat <= write_length[burst]; beat++) begin
        line_slot = l2_slot(write_address[burst]) + beat;
        if (l2_written_epoch[line_slot] == write_epoch[burst]) l2_answered[line_slot] = 1;
        if (write_response[burst] != RESP_OKAY) l2_mark_line(line_slot, write_upper[burst], write_epoch[burst], 1);
      end
      if (write_response[burst] != RESP_OKAY) l2_error_responses++;
      b_total++;
    end

    // Read address: every line must have been written and answered in this epoch
    if (ar_handshake) begin
      l2_check_burst("read", sample_araddr, sample_arlen);
      if (ar_total - r_burst >= BURST_SLOTS) fail("more read bursts outstanding than the L2 model holds");
      for (int beat = 0; beat <= int'(sample_arlen); beat++) begin
        line_slot = l2_slot(sample_araddr) + beat;
        if (l2_written_epoch[line_slot] != ar_offer_epoch)
          fail($sformatf("L2 read burst at %h of %0d beats reads ring slot %0d, which no write has filled since the core reset (%0d lines produced)",
                         sample_araddr, sample_arlen + 1, line_slot, lines_upper));
        if (!l2_answered[line_slot])
          fail($sformatf("L2 read burst at %h of %0d beats reads ring slot %0d before its write response", sample_araddr,
                         sample_arlen + 1, line_slot));
      end
      slot = ar_total % BURST_SLOTS;
      read_address[slot] = sample_araddr;
      read_length[slot] = sample_arlen;
      read_due[slot] = core_now + $urandom_range(l2_latency_max, l2_latency_min);
      read_error_beat[slot] = int'($urandom_range(99)) < l2_read_error_percent ? $urandom_range(sample_arlen) : -1;
      read_epoch[slot] = ar_offer_epoch;
      read_upper[slot] = lines_upper;
      ar_total++;
      l2_read_bursts++;
    end

    // Read data
    if (r_handshake) begin
      burst = r_burst % BURST_SLOTS;
      line_slot = l2_slot(read_address[burst]) + r_beat;
      last_return_edge = core_now;
      if (first_return_edge < 0) first_return_edge = core_now;
      if (r_beat == read_error_beat[burst]) begin
        l2_error_responses++;
        l2_mark_line(line_slot, read_upper[burst], read_epoch[burst], 0);
      end
      if (l2_poison[line_slot]) begin
        l2_poison_reads++;
        l2_mark_line(line_slot, read_upper[burst], read_epoch[burst], 0);
      end
      r_beat++;
      if (r_beat > read_length[burst]) begin
        r_beat = 0;
        r_burst++;
      end
    end
  endtask

  task automatic l2_clear();
    aw_total = 0;
    w_complete = 0;
    w_beat = 0;
    b_total = 0;
    beat_head = 0;
    beat_tail = 0;
    ar_total = 0;
    r_burst = 0;
    r_beat = 0;
  endtask

  task automatic drive_l2();
    int burst;
    int slot;
    if (!rst_l2_n) begin
      l2_clear();
      l2_awready <= 0;
      l2_wready <= 0;
      l2_arready <= 0;
      l2_bvalid <= 0;
      l2_rvalid <= 0;
      return;
    end
    l2_awready <= (l2_ready_percent >= 100 || int'($urandom_range(99)) < l2_ready_percent) &&
                  aw_total - b_total < BURST_SLOTS - 2;
    l2_wready <= !l2_write_hold && (l2_ready_percent >= 100 || int'($urandom_range(99)) < l2_ready_percent);
    l2_arready <= (l2_ready_percent >= 100 || int'($urandom_range(99)) < l2_ready_percent) &&
                  ar_total - r_burst < BURST_SLOTS - 2 && !l2_read_hold;
    if (!l2_bvalid || b_handshake) begin
      burst = b_total % BURST_SLOTS;
      if (b_total < w_complete && write_due[burst] <= core_now) begin
        l2_bvalid <= 1;
        l2_bresp <= write_response[burst];
      end else begin
        l2_bvalid <= 0;
      end
    end
    if (!l2_rvalid || r_handshake) begin
      burst = r_burst % BURST_SLOTS;
      if (r_burst < ar_total && read_due[burst] <= core_now &&
          (l2_rvalid_percent >= 100 || int'($urandom_range(99)) < l2_rvalid_percent)) begin
        slot = l2_slot(read_address[burst]) + r_beat;
        l2_rvalid <= 1;
        l2_rdata <= l2_poison[slot] ? 128'd0 : l2_memory[slot];
        l2_rresp <= r_beat == read_error_beat[burst] ? RESP_SLVERR : RESP_OKAY;
        l2_rlast <= r_beat == read_length[burst];
      end else begin
        l2_rvalid <= 0;
      end
    end
  endtask

  // Control domain

  always @(negedge clk_ctrl) begin
    ctrl_now++;
    sample_cfg_awready = cfg_awready;
    sample_cfg_wready = cfg_wready;
    sample_cfg_bvalid = cfg_bvalid;
    sample_cfg_bresp = cfg_bresp;
    sample_cfg_arready = cfg_arready;
    sample_cfg_rvalid = cfg_rvalid;
    sample_cfg_rdata = cfg_rdata;
    sample_cfg_rresp = cfg_rresp;
    sample_cfg_irq = cfg_irq;
    cfg_aw_handshake = cfg_awvalid && sample_cfg_awready;
    cfg_w_handshake = cfg_wvalid && sample_cfg_wready;
    cfg_b_handshake = sample_cfg_bvalid && cfg_bready;
    cfg_ar_handshake = cfg_arvalid && sample_cfg_arready;
    cfg_r_handshake = sample_cfg_rvalid && cfg_rready;
    if (clocks_on) begin
      if (!rst_ctrl_n && ctrl_reset_posedges >= 3) begin
        checks++;
        if (sample_cfg_awready || sample_cfg_wready || sample_cfg_arready || sample_cfg_bvalid || sample_cfg_rvalid)
          fail($sformatf("AXI4-Lite port open %0d cycles into rst_ctrl_n", ctrl_reset_posedges));
      end
      if (!rst_ctrl_n && ctrl_reset_posedges >= 6 && sample_cfg_irq) fail("cfg_irq high in rst_ctrl_n");
      if (rst_ctrl_n && ctrl_reset_posedges == 0) begin
        if (last_cfg_bvalid && !last_cfg_b_handshake) begin
          checks++;
          if (!sample_cfg_bvalid || sample_cfg_bresp != last_cfg_bresp) fail("cfg_b changed before cfg_bready");
        end
        if (last_cfg_rvalid && !last_cfg_r_handshake) begin
          checks++;
          if (!sample_cfg_rvalid || sample_cfg_rdata != last_cfg_rdata || sample_cfg_rresp != last_cfg_rresp) fail("cfg_r changed before cfg_rready");
        end
        if (sample_cfg_bvalid && !cfg_write_busy) fail("cfg_bvalid with no write in flight");
        if (sample_cfg_rvalid && !cfg_read_busy) fail("cfg_rvalid with no read in flight");

        // One write and one read at a time: a ready stays low until the response is taken
        checks++;
        if (cfg_address_open && sample_cfg_awready) fail("cfg_awready high while a write is in flight");
        if (cfg_data_open && sample_cfg_wready) fail("cfg_wready high while a write is in flight");
        if (cfg_read_open && sample_cfg_arready) fail("cfg_arready high while a read is in flight");
        if (cfg_aw_handshake) cfg_address_open = 1;
        if (cfg_w_handshake) cfg_data_open = 1;
        if (cfg_ar_handshake) cfg_read_open = 1;
        if (cfg_b_handshake) begin
          cfg_address_open = 0;
          cfg_data_open = 0;
        end
        if (cfg_r_handshake) cfg_read_open = 0;
      end else begin
        cfg_address_open = 0;
        cfg_data_open = 0;
        cfg_read_open = 0;
      end
      last_cfg_bvalid = sample_cfg_bvalid;
      last_cfg_bresp = sample_cfg_bresp;
      last_cfg_b_handshake = cfg_b_handshake;
      last_cfg_rvalid = sample_cfg_rvalid;
      last_cfg_rdata = sample_cfg_rdata;
      last_cfg_rresp = sample_cfg_rresp;
      last_cfg_r_handshake = cfg_r_handshake;
    end
  end

  always @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) ctrl_reset_posedges++;
    else ctrl_reset_posedges = 0;
  end

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_sent;
    bit address_done;
    bit data_sent;
    bit data_done;
    int address_wait;
    int data_wait;
    int response_wait;
    int limit;
    while (cfg_write_busy) @(posedge clk_ctrl);
    cfg_write_busy = 1;
    response = 2'bxx;
    address_sent = 0;
    address_done = 0;
    data_sent = 0;
    data_done = 0;
    address_wait = cfg_random ? $urandom_range(2) : 0;
    data_wait = cfg_random ? $urandom_range(2) : 0;
    response_wait = cfg_response_delay >= 0 ? cfg_response_delay : cfg_random ? $urandom_range(4) : 0;
    limit = 0;
    @(posedge clk_ctrl);
    #(DRIVE_DELAY_NS);
    while (!(address_done && data_done)) begin
      if (!address_sent && address_wait == 0) begin
        cfg_awvalid <= 1;
        cfg_awaddr <= address;
        address_sent = 1;
      end
      if (!data_sent && data_wait == 0) begin
        cfg_wvalid <= 1;
        cfg_wdata <= data;
        cfg_wstrb <= strobe;
        data_sent = 1;
      end
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      @(posedge clk_ctrl);
      #(DRIVE_DELAY_NS);
      if (!rst_ctrl_n) begin
        cfg_abort();
        return;
      end
      if (address_sent && !address_done && cfg_aw_handshake) begin
        address_done = 1;
        cfg_aw_edge = ctrl_now;
        cfg_awvalid <= 0;
      end
      if (data_sent && !data_done && cfg_w_handshake) begin
        data_done = 1;
        cfg_w_edge = ctrl_now;
        cfg_wvalid <= 0;
      end
      limit++;
      if (limit > 200) fail($sformatf("AXI4-Lite write to %h not accepted", address));
    end
    limit = 0;
    forever begin
      if (response_wait == 0) cfg_bready <= 1;
      else response_wait--;
      @(posedge clk_ctrl);
      #(DRIVE_DELAY_NS);
      if (!rst_ctrl_n) begin
        cfg_abort();
        return;
      end
      if (cfg_bready && cfg_b_handshake) begin
        response = sample_cfg_bresp;
        cfg_b_edge = ctrl_now;
        cfg_bready <= 0;
        break;
      end
      limit++;
      if (limit > 200) fail($sformatf("AXI4-Lite write to %h got no response", address));
    end
    cfg_write_busy = 0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int response_wait;
    int limit;
    while (cfg_read_busy) @(posedge clk_ctrl);
    cfg_read_busy = 1;
    data = 'x;
    response = 2'bxx;
    response_wait = cfg_response_delay >= 0 ? cfg_response_delay : cfg_random ? $urandom_range(4) : 0;
    limit = 0;
    @(posedge clk_ctrl);
    #(DRIVE_DELAY_NS);
    cfg_arvalid <= 1;
    cfg_araddr <= address;
    forever begin
      @(posedge clk_ctrl);
      #(DRIVE_DELAY_NS);
      if (!rst_ctrl_n) begin
        cfg_abort();
        return;
      end
      if (cfg_ar_handshake) begin
        cfg_ar_edge = ctrl_now;
        cfg_arvalid <= 0;
        break;
      end
      limit++;
      if (limit > 200) fail($sformatf("AXI4-Lite read of %h not accepted", address));
    end
    limit = 0;
    forever begin
      if (response_wait == 0) cfg_rready <= 1;
      else response_wait--;
      @(posedge clk_ctrl);
      #(DRIVE_DELAY_NS);
      if (!rst_ctrl_n) begin
        cfg_abort();
        return;
      end
      if (cfg_rready && cfg_r_handshake) begin
        data = sample_cfg_rdata;
        response = sample_cfg_rresp;
        cfg_rready <= 0;
        break;
      end
      limit++;
      if (limit > 200) fail($sformatf("AXI4-Lite read of %h got no data", address));
    end
    cfg_read_busy = 0;
  endtask

  // The master shares rst_ctrl_n, so an access in flight is dropped
  task automatic cfg_abort();
    cfg_awvalid <= 0;
    cfg_wvalid <= 0;
    cfg_bready <= 0;
    cfg_arvalid <= 0;
    cfg_rready <= 0;
    cfg_write_busy = 0;
    cfg_read_busy = 0;
    cfg_aborted = 1;
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      REG_RING_BASE: return 32'hFFFF_F000;
      REG_RING_SIZE: return 32'h0000_0007;
      REG_TILES: return 32'h0003_1F3F;
      REG_IRQ_ENABLE: return 32'h0000_0007;
      REG_INJECT_BIT: return 32'h0000_007F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic shadow_reset();
    shadow_ring_base = 0;
    shadow_ring_size = 0;
    shadow_tiles = TILES_RESET;
    shadow_irq_enable = 0;
    shadow_inject_bit = 0;
  endtask

  task automatic shadow_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] keep;
    keep = ~(strobe_mask(strobe) & register_mask(address));
    case (address)
      REG_RING_BASE: shadow_ring_base = (shadow_ring_base & keep) | (data & ~keep);
      REG_RING_SIZE: shadow_ring_size = (shadow_ring_size & keep) | (data & ~keep);
      REG_TILES: shadow_tiles = (shadow_tiles & keep) | (data & ~keep);
      REG_IRQ_ENABLE: shadow_irq_enable = (shadow_irq_enable & keep) | (data & ~keep);
      REG_INJECT_BIT: shadow_inject_bit = (shadow_inject_bit & keep) | (data & ~keep);
      default: ;
    endcase
  endtask

  function automatic logic [31:0] shadow_value(input logic [7:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_RING_BASE: return shadow_ring_base;
      REG_RING_SIZE: return shadow_ring_size;
      REG_TILES: return shadow_tiles;
      REG_IRQ_ENABLE: return shadow_irq_enable;
      REG_INJECT_BIT: return shadow_inject_bit;
      REG_COMMAND: return 0;
      default: return 'x;
    endcase
  endfunction

  function automatic bit shadow_known(input logic [7:0] address);
    return address == REG_ID || address == REG_RING_BASE || address == REG_RING_SIZE || address == REG_TILES ||
           address == REG_IRQ_ENABLE || address == REG_INJECT_BIT || address == REG_COMMAND;
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    cfg_write(address, data, 4'hF, response);
    checks++;
    if (response != RESP_OKAY) fail($sformatf("write of %h to register %h answered %b", data, address, response));
    shadow_write(address, data, 4'hF);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    cfg_read(address, data, response);
    checks++;
    if (response != RESP_OKAY) fail($sformatf("read of register %h answered %b", address, response));
    if (shadow_known(address) && data != shadow_value(address))
      fail($sformatf("register %h reads %h, expected %h", address, data, shadow_value(address)));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    checks++;
    if ((data & mask) != value) fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Check cfg_irq two control cycles after the change that moves it
  task automatic expect_irq(input bit level, input string what);
    repeat (2) @(posedge clk_ctrl);
    @(negedge clk_ctrl);
    checks++;
    if (sample_cfg_irq !== level) fail($sformatf("cfg_irq is %0b, expected %0b: %s", sample_cfg_irq, level, what));
  endtask

  // Fabric pass-through

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n) fabric_reset_posedges++;
    else fabric_reset_posedges = 0;
    #(DRIVE_DELAY_NS);
    fabric_in_valid <= int'($urandom_range(99)) < fabric_percent;
    for (int i = 0; i < 9; i++) fabric_in_data[32 * i +: 32] <= $urandom;
  end

  always @(negedge clk_fabric) begin
    int in_slot;
    int out_slot;
    fabric_now++;
    in_slot = fabric_now % FABRIC_HISTORY;
    out_slot = (fabric_now - 3) % FABRIC_HISTORY;
    fabric_history_valid[in_slot] = fabric_in_valid;
    fabric_history_data[in_slot] = fabric_in_data;
    if (clocks_on) begin
      case (fabric_state)
        FABRIC_RUN: begin
          checks++;
          if (fabric_out_valid !== fabric_history_valid[out_slot])
            fail($sformatf("fabric_out_valid %0b, expected fabric_in_valid of three clk_fabric cycles before (%0b)",
                           fabric_out_valid, fabric_history_valid[out_slot]));
          if (fabric_out_valid && fabric_out_data !== fabric_history_data[out_slot])
            fail("fabric_out_data differs from the fabric_in_data of its beat");
          if (!fabric_out_valid && fabric_data_known && fabric_out_data !== fabric_last_data)
            fail("fabric_out_data changed without a valid beat");
          if (fabric_out_valid) fabric_beats_checked++;
        end
        FABRIC_RESET: begin
          if (fabric_reset_posedges >= 3) begin
            checks++;
            if (fabric_out_valid) fail($sformatf("fabric_out_valid high %0d cycles into rst_fabric_n", fabric_reset_posedges));
          end
          if (rst_fabric_n) begin
            fabric_state = FABRIC_OPENING;
            fabric_release_edge = fabric_now;
          end
        end
        FABRIC_OPENING: begin
          checks++;
          if (fabric_out_valid) begin
            if (!fabric_history_valid[out_slot] || fabric_now - 3 <= fabric_release_edge ||
                fabric_out_data !== fabric_history_data[out_slot])
              fail("fabric beat after rst_fabric_n that was not offered three cycles before the beat");
            fabric_state = FABRIC_RUN;
          end else if (fabric_history_valid[out_slot] && fabric_now - 3 > fabric_release_edge + 2) begin
            fail("fabric beat offered in the third cycle after rst_fabric_n ended did not come out");
          end
        end
        default: ;
      endcase
      if (!rst_fabric_n && fabric_state != FABRIC_RESET) fabric_state = FABRIC_RESET;
      if (fabric_out_valid) begin
        fabric_last_data = fabric_out_data;
        fabric_data_known = 1;
      end
      if (fabric_state == FABRIC_RESET) fabric_data_known = 0;
    end
  end

  // Common steps

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic emit_to(input int record);
    emit_limit = (record / case_primitives) * case_vertices + primitive_case_vertex(record % case_primitives);
  endtask

  task automatic wait_emitted(input int limit);
    int start;
    start = core_now;
    while (emit_next < emit_limit || vtx_in_valid) begin
      @(posedge clk_core);
      if (core_now - start > limit)
        fail($sformatf("the block stopped taking vertices at vertex %0d of %0d", emit_next, emit_limit));
    end
  endtask

  task automatic wait_emit_idle();
    int start;
    int high;
    start = core_now;
    high = 0;
    while (high < 3) begin
      @(negedge clk_core);
      high = sample_emit_idle ? high + 1 : 0;
      if (core_now - start > 20000) fail("tile_emit_idle stayed low after the last vertex");
    end
    @(posedge clk_core);
  endtask

  task automatic wait_passes(input int limit);
    int start;
    start = core_now;
    while (queue_head != queue_tail || tile_req_valid || pass_head != pass_tail) begin
      @(posedge clk_core);
      if (core_now - start > limit)
        fail($sformatf("tile passes not answered: %0d queued, %0d waiting for beats", queue_tail - queue_head, pass_tail - pass_head));
    end
  endtask

  task automatic wait_block_idle();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      read_register(REG_STATUS, status);
      if (status[16]) begin
        checks++;
        if (status[9:0] != 0 || !status[17] || status[18] || status[21:19] != 0)
          fail($sformatf("STATUS %h: IDLE with records, spill ranges or a busy tiler status", status));
        return;
      end
    end
    fail($sformatf("STATUS.IDLE never rose after every batch was sent (STATUS %h)", status));
  endtask

  // Copy a segment's TILES into the block while it is idle
  task automatic use_segment(input int segment);
    logic [31:0] tiles;
    tiles = case_config[9 + 2 * segment];
    wait_block_idle();
    write_register(REG_TILES, tiles);
    tiles_columns = int'(tiles[5:0]) + 1;
    tiles_rows = int'(tiles[12:8]) + 1;
    core_cycles(8);
  endtask

  task automatic configure_ring();
    write_register(REG_RING_BASE, case_config[3]);
    write_register(REG_RING_SIZE, case_config[4]);
    core_ring_base = case_config[3] & 32'hFFFF_F000;
    core_ring_lines = 1024 << (case_config[4] > 4 ? 4 : case_config[4]);
  endtask

  task automatic power_up();
    rst_core_n = 0;
    rst_ctrl_n = 0;
    rst_fabric_n = 0;
    rst_l2_n = 0;
    core_state = CORE_RESET;
    core_assert_edge = 0;
    core_epoch_base_next = 0;
    l2_reset_with_core = 1;
    fabric_state = FABRIC_RESET;
    clocks_on = 1;
    core_cycles(10);
    #(period_ns * 0.3);
    rst_l2_n = 1;
    rst_core_n = 1;
    repeat (3) @(posedge clk_ctrl);
    #(period_ns * 0.7);
    rst_ctrl_n = 1;
    repeat (4) @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1;
    for (int i = 0; i < 100 && core_state != CORE_RUN; i++) core_cycles(1);
    if (core_state != CORE_RUN) fail("core ports did not open after power-up");
    repeat (4) @(posedge clk_ctrl);
  endtask

  // Read every register against its reset value and the shadow copy
  task automatic check_reset_values();
    logic [31:0] value;
    read_register(REG_ID, value);
    read_register(REG_RING_BASE, value);
    read_register(REG_RING_SIZE, value);
    read_register(REG_TILES, value);
    read_register(REG_IRQ_ENABLE, value);
    read_register(REG_INJECT_BIT, value);
    read_register(REG_COMMAND, value);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED after reset");
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "ECC_UNCORRECTABLE after reset");
    expect_register(REG_L2_ERRORS, 32'hFFFF_FFFF, 0, "L2_ERRORS after reset");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after reset");
  endtask

  task automatic start_case();
    load_case();
    power_up();
    check_reset_values();
    configure_ring();
    use_segment(0);
    progress("configured");
  endtask

  // Last batch of a render pass, closed while tile_emit_idle is high
  task automatic final_batch(input int limit);
    wait_emitted(40000);
    wait_emit_idle();
    tiler_batch(limit, 1, 4);
    wait_passes(60000);
  endtask

  task automatic finish_run();
    wait_passes(20000);
    wait_block_idle();
    checks++;
    if (l2_outstanding() != 0) fail("L2 transactions still owed at the end of the run");
    if (passes_done == 0) fail("no tile pass was answered");
    if (fabric_beats_checked == 0) fail("no fabric beat was checked");
    if (checks == 0) fail("nothing was checked");
    progress($sformatf("%0d checks, %0d vertices in, %0d vertex beats, %0d tokens, %0d error beats, %0d passes, %0d fabric beats",
                       checks, emit_accepted, vertex_beats, token_beats, error_beats, passes_done, fabric_beats_checked));
    progress($sformatf("L2: %0d write bursts, %0d read bursts, %0d drained beats, %0d error responses",
                       l2_write_bursts, l2_read_bursts, l2_zero_beats, l2_error_responses));
    progress($sformatf("tile_store_full high for %0d cycles, %0d batches closed early by the tiler", full_seen,
                       closed_early));
    $display("BENCH PASS");
    $finish;
  endtask

  // Six decimals, rounded down so that a figure never reads better than it is
  task automatic print_ratio(input string name, input int count, input int cycles);
    longint scaled;
    scaled = (longint'(count) * 1000000) / cycles;
    $display("FIGURE %s %0d.%06d", name, scaled / 1000000, scaled % 1000000);
  endtask

  // Count the primitives whose last vertex is at least 16 cycles old
  function automatic int settled_primitives();
    int k;
    k = primitives_done;
    while (k > epoch_base && done_edge[(k - 1) % STREAM_PRIMITIVES] > core_now - 16) k--;
    return k;
  endfunction

  task automatic run_workload();
    int replays;
    int low;
    int high;
    int beats;
    int threshold;
    bit any;
    replays = 7;
    l2_forbidden = 1;
    emit_limit = replays * case_vertices;
    window_enabled = 1;

    // The steady-state window runs from the first beat of the first pass that starts
    // 3,000 cycles after the first vertex to the last beat of the last pass that ends
    // within the next 20,000 cycles while vertices are still offered. It holds whole
    // batches of up to four passes, so that per-pass and per-batch costs count.
    while (emit_accepted == 0) core_cycles(1);
    window_earliest = first_accept_edge + 3000;
    window_latest = window_earliest + 20000;
    low = 0;
    while (settled_primitives() < 24) core_cycles(1);

    // Open the next batch when the block is about to run out of beats
    while (low < replays * case_primitives) begin
      if (window_closed && refill_stage == 0) hold_tiler_until_spill();
      threshold = settled_primitives() - low > 40 ? 120 : 40;
      while (planned_beats - vertex_beats > threshold && emit_next < emit_limit) core_cycles(1);
      if (emit_next >= emit_limit) begin
        wait_emitted(20000);
        wait_emit_idle();
        high = primitives_done;
      end else begin
        high = settled_primitives();
      end
      if (high - low < 8 && emit_next < emit_limit) begin
        core_cycles(1);
        continue;
      end
      plan_count = 0;
      for (int tile = 0; tile < 4; tile++) begin
        beats = 0;
        any = 0;
        for (int p = low; p < high; p++) begin
          if (primitive_holds(p, tile % 2, tile / 2)) begin
            any = 1;
            beats += primitive_count(p);
          end
        end
        if (any) begin
          plan_tile[plan_count] = tile;
          plan_count++;
          planned_beats += beats;
        end
      end
      send_plan();
      low = high;
    end
    wait_passes(40000);
    checks++;
    if (!window_open || window_end_edge <= window_start_edge) fail("the workload never reached a steady-state window");
    progress($sformatf("window from cycle %0d to %0d: %0d vertices written, %0d binned",
                       window_start_edge, window_end_edge, window_written, window_binned));
    print_ratio("vertices_written_per_cycle", window_written, window_end_edge - window_start_edge + 1);
    print_ratio("vertices_binned_per_cycle", window_binned, window_end_edge - window_start_edge + 1);
    check_refill_rates();
  endtask

  // Hold the tiler with emit running until the window is full, then open one batch of the lines on chip
  task automatic hold_tiler_until_spill();
    refill_stage = 1;
    l2_forbidden = 0;
    phase_start_edge = core_now;
    progress("tiler held until lines spill to L2");
    while (l2_lines_written == 0) begin
      core_cycles(1);
      if (emit_next >= emit_limit) fail("emit ended before the window filled");
    end
    progress("window full, batch of the lines on chip opened");
    fork
      refill_pause();
    join_none
  endtask

  // Stop the shader once the spill range has 64 lines, and start it again when the first line comes back.
  // Without the stop, emit spills at the L2 write rate for as long as the batch runs, and the binner, which
  // then reads most lines from L2, never catches up with it.
  task automatic refill_pause();
    while (l2_lines_written < 64) core_cycles(1);
    emit_hold = 1;
    progress($sformatf("shader stopped with %0d lines spilled", l2_lines_written));
    first_return_edge = -1;
    while (first_return_edge < 0) core_cycles(1);
    emit_hold = 0;
    refill_start_edge = core_now;
    refill_stage = 2;
    progress("first line back from L2, shader started again");
  endtask

  function automatic int phase_count(input bit binned, input int cycle);
    return binned ? phase_binned[cycle - phase_start_edge] : phase_written[cycle - phase_start_edge];
  endfunction

  // Rates while lines come back from L2, and once they are all back
  task automatic check_refill_rates();
    int during_start;
    int during_end;
    int after_start;
    int after_end;
    int cycles;
    int written;
    int binned;
    checks++;
    if (refill_stage != 2) fail("the workload never held the tiler until lines spilled");
    during_start = refill_start_edge;
    during_end = last_return_edge;
    after_start = last_return_edge + 50;
    after_end = after_start + 1500;
    if (last_spill_edge > during_start) fail($sformatf("lines spilled again at cycle %0d, after refill began", last_spill_edge));
    if (during_end <= during_start) fail("no line came back from L2 after the shader started again");
    if (after_end - phase_start_edge >= PHASE_SLOTS || after_end >= last_vertex_edge)
      fail("emit ended before the rate after refill could be measured");
    cycles = during_end - during_start;
    written = phase_count(0, during_end) - phase_count(0, during_start);
    binned = phase_count(1, during_end) - phase_count(1, during_start);
    progress($sformatf("refill from cycle %0d to %0d: %0d vertices written, %0d binned", during_start, during_end, written,
                       binned));
    print_ratio("refill_vertices_written_per_cycle", written, cycles);
    print_ratio("refill_vertices_binned_per_cycle", binned, cycles);

    // Emit keeps one vertex a cycle while reads leave it the bank accesses, else at least 0.7
    checks++;
    if (binned * 10 <= cycles * 7 && written < cycles)
      fail($sformatf("emit took %0d vertices in %0d cycles of refill with %0d binned, below one a cycle", written, cycles,
                     binned));
    if (written * 10 < cycles * 7)
      fail($sformatf("emit took %0d vertices in %0d cycles of refill, below 0.7 a cycle", written, cycles));

    // Both ways back to one vertex a cycle once every line is on chip
    cycles = after_end - after_start;
    written = phase_count(0, after_end) - phase_count(0, after_start);
    binned = phase_count(1, after_end) - phase_count(1, after_start);
    progress($sformatf("after refill, cycles %0d to %0d: %0d vertices written, %0d binned", after_start, after_end, written,
                       binned));
    print_ratio("after_refill_vertices_written_per_cycle", written, cycles);
    print_ratio("after_refill_vertices_binned_per_cycle", binned, cycles);
    checks++;
    if (written < cycles || binned < cycles)
      fail($sformatf("%0d vertices written and %0d binned in the %0d cycles after refill, below one a cycle", written, binned,
                     cycles));
  endtask

  // Each pass is a batch of one record, so scans open on even and odd records in turn
  task automatic run_latency();
    int worst;
    int even_latency;
    int odd_latency;
    worst = 0;
    even_latency = -1;
    odd_latency = -1;
    for (int p = 0; p < case_primitives; p++) begin
      emit_to(p + 1);
      wait_emitted(2000);
      wait_emit_idle();
      core_cycles(40);
      enqueue_pass(primitive_y0(p) * tiles_columns + primitive_x0(p), 1);
      wait_passes(2000);
      progress($sformatf("first vertex of primitive %0d offered %0d cycles after its pass was accepted", p, latency_last));
      if (latency_last > worst) worst = latency_last;
      checks++;
      if (latency_last > 11) fail($sformatf("first vertex of record %0d offered %0d cycles after its pass, above 11", p, latency_last));

      // A scan that opens on an odd record reads it in the same cycle as an even one and adds nothing
      if (p % 2 == 0 && even_latency < 0) even_latency = latency_last;
      if (p % 2 == 1 && odd_latency < 0) odd_latency = latency_last;
      if (even_latency >= 0 && odd_latency >= 0 && latency_last != even_latency)
        fail($sformatf("first vertex of record %0d took %0d cycles, of record 0 %0d: the parity of the first record changed the latency",
                       p, latency_last, even_latency));
    end
    checks++;
    if (even_latency < 0 || odd_latency < 0) fail("no latency pass opened on an even and on an odd record");
    progress($sformatf("first vertex after %0d cycles from an even record, %0d from an odd one", even_latency, odd_latency));
    $display("FIGURE first_vertex_cycles %0d", worst);
  endtask

  task automatic run_strips();
    int segments;
    int first;
    int last;
    int chunk;
    segments = case_config[5];
    tiler_close_on_full = 1;
    for (int s = 0; s < segments; s++) begin
      if (s > 0) begin
        wait_passes(40000);
        use_segment(s);
      end
      first = case_config[8 + 2 * s];
      last = s + 1 < segments ? case_config[10 + 2 * s] : case_primitives;
      progress($sformatf("segment %0d: primitives %0d to %0d, TILES %h", s, first, last - 1, case_config[9 + 2 * s]));
      for (int p = first; p < last; p += chunk) begin
        chunk = 12 + $urandom_range(20);
        if (p + chunk > last) chunk = last - p;
        emit_to(p + chunk);
        wait_emitted(20000);
        wait_emit_idle();
        tiler_batch(64, 1, 6);
      end
    end
  endtask

  task automatic run_batches();
    int phase_b;
    int phase_c;
    int phase_d;
    int phase_e;
    int phase_f;
    int last;
    logic [31:0] status;
    int free_start_edge;
    int free_start_count;
    int free_end_edge;
    int free_end_count;
    phase_b = case_config[33];
    phase_c = case_config[34];
    phase_d = case_config[35];
    phase_e = case_config[36];
    phase_f = case_config[37];
    last = case_config[38];
    tiler_close_on_full = 1;
    l2_check_data = 1;
    l2_latency_min = 2;
    l2_latency_max = 20;

    // Passes free slots that the next batch's records take over
    progress("batch boundaries while emit continues");
    emit_to(phase_b);
    wait_emitted(20000);
    wait_emit_idle();
    plan_clear();
    for (int p = 0; p < phase_b; p += 10) plan_add(primitive_x0(p), primitive_y0(p));
    plan_add(tiles_columns - 1, tiles_rows - 1);
    plan_finish(64);
    tile_spacing = 100;
    send_plan();
    emit_gap_percent = 75;
    emit_to(phase_c);

    // Check refill once emit is idle with passes still queued
    while (queue_head != queue_tail && !(emit_next >= emit_limit && sample_emit_idle)) core_cycles(1);
    if (queue_head != queue_tail) expect_ranges_refilled();

    // The next batch opens right after the last pass of this one
    while (queue_head != queue_tail) core_cycles(1);
    tile_spacing = 0;
    tiler_batch(48, 0, 2);
    wait_emitted(40000);
    emit_gap_percent = 0;
    wait_emit_idle();
    tiler_batch(48, 0, 2);
    wait_passes(40000);

    // The first record covers every tile, so the tail waits behind it
    progress("a record over every tile holds the tail");
    emit_to(phase_d);
    wait_emitted(20000);
    wait_emit_idle();
    plan_clear();
    for (int p = phase_c; p < phase_d; p += 10) plan_add(primitive_x0(p), primitive_y0(p));
    plan_finish(40);
    send_plan();
    emit_to(phase_e);
    wait_emitted(40000);
    wait_emit_idle();
    tiler_batch(48, 0, 0);
    wait_passes(40000);

    // Passes with no match, and a batch with no record
    progress("passes with no match");
    emit_to(phase_f);
    wait_emitted(20000);
    wait_emit_idle();
    plan_clear();
    plan_boxes(phase_e, phase_f, 1);
    plan_add(0, 0);
    plan_add(tiles_columns - 1, tiles_rows - 1);
    plan_random(8);
    plan_finish(64);
    send_plan();
    wait_passes(40000);
    enqueue_pass(5, 0);
    enqueue_pass(6, 0);
    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
    wait_passes(4000);

    // Records with empty boxes all retire after the pass of tile 0
    progress("a burst of frees");
    emit_to(last);
    wait_emitted(20000);
    wait_emit_idle();
    enqueue_pass(0, 0);
    wait_passes(4000);
    free_start_edge = -1;
    free_end_edge = -1;
    for (int i = 0; i < 200 && free_end_edge < 0; i++) begin
      read_register(REG_STATUS, status);
      if (free_start_edge < 0 && int'(status[9:0]) < last - phase_f - 8 && int'(status[9:0]) > 60) begin
        free_start_edge = core_now;
        free_start_count = status[9:0];
      end
      if (free_start_edge >= 0 && int'(status[9:0]) < 60) begin
        free_end_edge = core_now;
        free_end_count = status[9:0];
      end
    end
    checks++;
    if (free_start_edge < 0 || free_end_edge <= free_start_edge) fail("records in use did not fall through the burst of frees");
    progress($sformatf("frees: %0d records in %0d cycles", free_start_count - free_end_count, free_end_edge - free_start_edge));
    if ((free_start_count - free_end_count) * 100 < (free_end_edge - free_start_edge) * 85)
      fail($sformatf("frees ran at %0d records in %0d cycles, below one per cycle", free_start_count - free_end_count,
                     free_end_edge - free_start_edge));
    plan_clear();
    plan_boxes(phase_f, last, 0);
    plan_add(tiles_columns - 1, tiles_rows - 1);
    plan_finish(64);
    for (int i = 0; i < plan_count; i++) if (plan_tile[i] != 0) enqueue_pass(plan_tile[i], i == plan_count - 1);
  endtask

  // Refill brings back every spilled line once its slot is free, so once emit is idle and every line in
  // use has its slot, STATUS must show no spill range in use within REFILL_CYCLES.
  task automatic expect_ranges_refilled();
    logic [31:0] status;
    int tail;
    int lines;
    int start;
    int deadline;
    start = core_now;
    deadline = -1;
    do begin
      read_register(REG_STATUS, status);
      tail = primitives_done - int'(status[9:0]);
      lines = 0;
      for (int record = tail; record < primitives_done; record++) lines += primitive_lines(record);
      if (deadline < 0 && lines <= 1024) begin
        deadline = core_now + REFILL_CYCLES;
        progress($sformatf("emit idle with %0d lines in use from record %0d, spill ranges in use: %0d", lines, tail,
                           status[21:19]));
      end
      if (status[21:19] == 0) begin
        if (deadline >= 0) progress("every spill range refilled");
        return;
      end
      checks++;
      if (core_now - start > 20000) fail($sformatf("%0d lines in use for 20,000 cycles with emit idle", lines));
    end while (deadline < 0 || core_now <= deadline);
    fail($sformatf("STATUS shows %0d spill range(s) in use %0d cycles after every line in use had its slot, with emit idle (%0d L2 read bursts)",
                   status[21:19], REFILL_CYCLES, l2_read_bursts));
  endtask

  function automatic int primitive_last_tile(input int record);
    return int'(case_primitive[record % case_primitives][47:37]);
  endfunction

  // First record that starts at or after a line
  function automatic int record_after(input int line, input int high);
    int record;
    record = 0;
    while (record < high && primitive_first_line(record) < line) record++;
    return record;
  endfunction

  // Plan a batch whose passes free records in three steps, each followed by a fill that overflows the
  // window again, so that four spill ranges are open. Emit stops 12 lines into each range, and each step
  // frees 24 lines more than that, so that the next spill starts a range of its own. The start of the
  // fourth range must be the odd lane of one of the first three read pairs of a record that is the first
  // match of its tile in the next batch.
  task automatic plan_four_ranges(input int low, input int high, output bit found);
    int tail;
    int freed;
    int tile;
    int step;
    int start;
    int straddle;
    int offset;
    bit shared;
    found = 0;
    for (int h = low; h < high && !found; h++) begin
      if (primitive_last_tile(h) == 0) continue;
      ranges_tail = h;
      ranges_batch_end = h;
      while (ranges_batch_end + 1 < high && primitive_first_line(ranges_batch_end + 1) <= primitive_first_line(h) + 1024)
        ranges_batch_end++;
      ranges_pass_tile[0] = 0;
      ranges_freed[0] = h;
      ranges_start[0] = primitive_first_line(h) + 1024;
      ranges_emit[0] = record_after(ranges_start[0] + 12, high);
      tail = h;
      tile = 0;
      step = 1;
      while (step < 4 && tile < tiles_columns * tiles_rows - 2) begin
        tile++;
        freed = tail;
        while (freed < ranges_batch_end && primitive_last_tile(freed) <= tile) freed++;
        if (freed >= ranges_batch_end) break;
        start = primitive_first_line(freed) + 1024;
        if (start < primitive_first_line(ranges_emit[step - 1]) + 24) continue;
        if (step == 3) begin
          if (start % 2 == 0) continue;
          straddle = record_after(start + 1, high) - 1;
          if (straddle + 1 >= high || primitive_empty(straddle)) continue;
          offset = start - primitive_first_line(straddle);
          if (offset <= 0 || offset % 2 == 0 || offset > 5) continue;
          shared = 0;
          for (int k = ranges_batch_end; k < straddle; k++)
            if (primitive_holds(k, primitive_x0(straddle), primitive_y0(straddle))) shared = 1;
          if (shared) continue;
          ranges_straddle = straddle;
        end
        ranges_pass_tile[step] = tile;
        ranges_freed[step] = freed;
        ranges_start[step] = start;
        ranges_emit[step] = record_after(start + 12, high);
        tail = freed;
        step++;
      end
      if (step == 4 && ranges_emit[3] <= ranges_straddle) ranges_emit[3] = ranges_straddle + 1;
      found = step == 4 && ranges_emit[3] < high;
    end
  endtask

  task automatic wait_records_in_use(input int count);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (int'(status[9:0]) == count) return;
    end
    fail($sformatf("STATUS shows %0d records in use, expected %0d after the pass", status[9:0], count));
  endtask

  task automatic run_spill(input bit errors);
    int holders;
    int fill;
    int total;
    bit found;
    int straddle_tile;
    int later;
    int accepted;
    int closed;
    logic [31:0] value;
    holders = case_config[32];
    fill = case_config[33];
    total = case_config[34];
    tiler_close_on_full = 1;
    l2_check_data = !errors;
    l2_ready_percent = 70;
    l2_rvalid_percent = 80;
    l2_latency_min = 2;
    l2_latency_max = 24;
    if (errors) begin
      write_register(REG_IRQ_ENABLE, 32'h2);
      l2_write_error_percent = 8;
      l2_read_error_percent = 8;
      for (int i = 0; i < 8; i++) l2_poison[1024 + 97 * i] = 1;
    end

    // First batch with the holders
    plan_four_ranges(holders, fill, found);
    checks++;
    if (!found) fail("the case has no records that build four spill ranges with a read pair across the start of the fourth");
    progress($sformatf("tail at record %0d, passes of tiles %0d, %0d and %0d free up to records %0d, %0d and %0d",
                       ranges_tail, ranges_pass_tile[1], ranges_pass_tile[2], ranges_pass_tile[3], ranges_freed[1],
                       ranges_freed[2], ranges_freed[3]));
    emit_to(ranges_tail);
    wait_emitted(4000);
    wait_emit_idle();
    plan_clear();
    plan_boxes(0, ranges_tail, 0);
    plan_finish(64);
    send_plan();
    wait_passes(8000);

    // Window filled, batch opened by a pass that frees nothing
    emit_to(ranges_batch_end);
    wait_emitted(8000);
    wait_emit_idle();
    enqueue_pass(ranges_pass_tile[0], 0);
    wait_passes(4000);

    // L2 takes no read address until the straddling pair is read, so that refill closes no range
    l2_read_hold = 1;
    tiler_close_on_full = 0;
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        enqueue_pass(ranges_pass_tile[i], 0);
        wait_passes(4000);
        wait_records_in_use(ranges_emit[i - 1] - ranges_freed[i]);
        core_cycles(8);
      end
      emit_to(ranges_emit[i]);
      wait_emitted(20000);
      wait_emit_idle();
      checks++;
      if (!line_spilled[ranges_start[i]] || line_spilled[ranges_start[i] - 1])
        fail($sformatf("spill range %0d does not start at line %0d, 1,024 after the tail", i, ranges_start[i]));
      progress($sformatf("spill range %0d starts at line %0d", i, ranges_start[i]));
    end
    expect_register(REG_STATUS, 32'h0038_0000, 32'h0020_0000, "four spill ranges in use");
    checks++;
    if (!sample_store_full) fail("tile_store_full is low with four spill ranges in use");

    // The tiler closes the batch on tile_store_full
    closed = closed_early;
    tiler_close_on_full = 1;
    for (int i = 0; i < 100 && closed_early == closed; i++) core_cycles(1);
    tiler_close_on_full = 0;
    checks++;
    if (closed_early == closed) fail("the tiler did not close the batch on tile_store_full");
    wait_passes(8000);

    // The first record of the next batch reads the last on-chip line and the first line of the fourth range as one pair
    straddle_tile = primitive_y0(ranges_straddle) * tiles_columns + primitive_x0(ranges_straddle);
    plan_clear();
    plan_boxes(ranges_batch_end, ranges_emit[3], 0);
    plan_finish(128);
    later = 0;
    for (int i = 0; i < plan_count; i++) if (plan_tile[i] > straddle_tile) later++;
    progress($sformatf("record %0d reads lines %0d and %0d as a pair in the pass of tile %0d", ranges_straddle,
                       ranges_start[3] - 1, ranges_start[3], straddle_tile));
    accepted = passes_accepted;
    enqueue_pass(straddle_tile, later == 0);
    for (int i = 0; i < plan_count; i++) begin
      if (plan_tile[i] <= straddle_tile) continue;
      later--;
      enqueue_pass(plan_tile[i], later == 0);
    end
    while (passes_accepted == accepted) core_cycles(1);
    core_cycles(200);
    l2_read_hold = 0;
    tiler_close_on_full = 1;
    wait_passes(20000);

    // Bin the fill in tile order while the rest is written
    emit_to(fill);
    wait_emitted(60000);
    wait_emit_idle();
    tiler_batch(128, 0, 0);
    emit_gap_percent = 60;
    emit_to(total);
    wait_emitted(60000);
    emit_gap_percent = 0;
    wait_emit_idle();
    tiler_batch(128, 0, 0);
    wait_passes(60000);
    checks++;
    if (l2_read_bursts == 0) fail("no line came back from L2");
    if (!errors) return;

    // Counters and interrupt
    wait_block_idle();
    expect_register(REG_L2_ERRORS, 32'hFFFF_FFFF, l2_error_responses > 65535 ? 65535 : l2_error_responses,
                    "L2_ERRORS counts every response other than OKAY");
    checks++;
    if (l2_error_responses == 0) fail("the L2 model gave no error response");
    expect_register(REG_IRQ_STATUS, 32'h6, 32'h2, "IRQ_STATUS.L2 after L2 errors, and no corrected line");
    expect_irq(1, "IRQ_STATUS.L2 enabled");
    if (l2_poison_reads > 0) begin
      read_register(REG_ECC_UNCORRECTABLE, value);
      checks++;
      if (value == 0) fail("a stale line from L2 (wrong lap) was not counted as uncorrectable");
    end
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h6, 32'h0, "IRQ_STATUS.L2 cleared by writing one");
    expect_irq(0, "IRQ_STATUS cleared");
    progress($sformatf("%0d L2 error responses, %0d stale line reads", l2_error_responses, l2_poison_reads));
  endtask

  task automatic run_ring_full();
    int low;
    tiler_close_on_full = 1;
    emit_limit = case_vertices;
    low = 0;
    while (emit_next < emit_limit) begin
      for (int i = 0; i < 400 && !sample_store_full && primitives_done - low < 12 && emit_next < emit_limit; i++) core_cycles(1);
      tiler_batch(16, 0, 6);
      low = primitives_done;
      while (queue_head != queue_tail || tile_req_valid) core_cycles(1);
      core_cycles(20);
    end
    final_batch(64);
    checks++;
    if (full_seen == 0) fail("tile_store_full never rose although the ring ran out of lines");
    progress($sformatf("tile_store_full high for %0d cycles, %0d batches closed early", full_seen, closed_early));
  endtask

  task automatic run_ecc();
    int filler;
    int target;
    int bit_index;
    bit double_error;
    int corrected;
    int uncorrectable;
    logic [31:0] value;
    write_register(REG_IRQ_ENABLE, 32'h1);
    corrected = 0;
    uncorrectable = 0;
    for (int i = 0; i < case_primitives / 2; i++) begin
      filler = 2 * i;
      target = filler + 1;
      double_error = i % 2;
      case (i % 12)
        0: bit_index = 0;
        1: bit_index = 127;
        2: bit_index = 126;
        3: bit_index = 120;
        4: bit_index = 119;
        5: bit_index = 3;
        6: bit_index = 64;
        7: bit_index = 123;
        8: bit_index = 57;
        9: bit_index = 4;
        10: bit_index = 100;
        default: bit_index = 1 + 10 * (i / 12);
      endcase

      // Inject into the first line of the target, the next line written
      emit_to(target);
      wait_emitted(2000);
      wait_emit_idle();
      core_cycles(10);
      write_register(REG_INJECT_BIT, bit_index);
      write_register(REG_COMMAND, double_error ? 32'h4 : 32'h2);
      core_cycles(8);
      if (double_error) primitive_error_all[target] = 1;
      emit_to(target + 1);
      wait_emitted(2000);
      wait_emit_idle();
      plan_clear();
      plan_boxes(filler, target + 1, 0);
      plan_finish(8);
      send_plan();
      wait_passes(4000);
      if (double_error) uncorrectable++;
      else corrected++;
      expect_register(REG_ECC_CORRECTED, 32'hFFFF, corrected, $sformatf("ECC_CORRECTED after bit %0d", bit_index));
      expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF, uncorrectable,
                      $sformatf("ECC_UNCORRECTABLE after bits %0d and %0d", bit_index, (bit_index + 1) % 128));
      if (double_error) begin
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS.UNCORRECTABLE alone");
        expect_irq(1, "uncorrectable line with IRQ_ENABLE[0]");
        write_register(REG_IRQ_STATUS, 32'h0);
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "writing zero leaves IRQ_STATUS");
        write_register(REG_IRQ_STATUS, 32'h1);
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "writing one clears IRQ_STATUS");
        expect_irq(0, "IRQ_STATUS cleared");
      end else begin
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS.CORRECTED alone");
        expect_irq(0, "corrected line with IRQ_ENABLE[2] clear");
        write_register(REG_IRQ_STATUS, 32'h3);
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h4, "writing one to the other bits leaves IRQ_STATUS.CORRECTED");
        write_register(REG_IRQ_STATUS, 32'h4);
        expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "writing one clears IRQ_STATUS.CORRECTED");
      end
      if (double_error)
        progress($sformatf("bits %0d and %0d flipped: %0d corrected, %0d uncorrectable", bit_index, (bit_index + 1) % 128,
                           corrected, uncorrectable));
      else
        progress($sformatf("bit %0d flipped: %0d corrected, %0d uncorrectable", bit_index, corrected, uncorrectable));
    end

    // Clear the counters, which raises no interrupt cause
    write_register(REG_COMMAND, 32'h1);
    core_cycles(8);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "COMMAND clear");
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "COMMAND clear");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after COMMAND clear");
    read_register(REG_COMMAND, value);
  endtask

  // Return just before a core edge that takes a vertex and a setup beat, with L2 transfers owed or W beats
  // owed to an accepted write address if asked
  task automatic wait_core_transfers(input bit l2_owed, input bit w_owed, input string what);
    bit found;
    found = 0;
    for (int i = 0; i < 4000 && !found; i++) begin
      @(negedge clk_core);
      #0.05;
      found = vtx_handshake && setup_handshake && (!l2_owed || l2_outstanding() != 0) && (!w_owed || w_complete < aw_total);
    end
    checks++;
    if (!found) fail({"no core edge with a vertex and a setup beat handed over to assert ", what, " into"});
    #0.08;
  endtask

  // Check, just before the edge, that the ports the reset input fell in front of are still open
  task automatic ports_open_at_edge(input string what);
    #0.29;
    checks++;
    if (!vtx_in_ready || !setup_out_valid || (tile_handshake && !tile_req_ready))
      fail($sformatf("core port closed before the edge after %s fell (vtx_in_ready %0b setup_out_valid %0b tile_req_ready %0b)",
                     what, vtx_in_ready, setup_out_valid, tile_req_ready));
  endtask

  // Reset the core domain, either with the source stopped two vertices into the first record of the
  // next epoch, or in mid-traffic just before an edge that takes both a vertex and a setup beat
  task automatic core_reset(input int next_epoch_primitive, input int low_cycles, input bit with_l2, input bit in_traffic);
    logic [31:0] value;
    string which;
    string handed;
    int zero_beats;
    if (in_traffic) begin
      emit_to(next_epoch_primitive + 40);
      while (emit_next < primitive_first(next_epoch_primitive)) core_cycles(1);
      for (int t = 0; t < tiles_columns * tiles_rows; t += 3) enqueue_pass(t, 0);

      // Hold the W channel so that rst_core_n alone falls with data beats owed, which the drain must send
      l2_write_hold = !with_l2;
      wait_core_transfers(1, !with_l2, with_l2 ? "rst_core_n and rst_l2_n" : "rst_core_n");
    end else begin
      emit_to(next_epoch_primitive);
      emit_limit = emit_limit + 2;
      wait_emitted(40000);
      for (int i = 0; i < 400 && l2_outstanding() == 0; i++) core_cycles(1);
      checks++;
      if (l2_outstanding() == 0) fail("no L2 burst in flight to reset into");
      @(negedge clk_core);
      #0.13;
    end
    core_epoch_base_next = next_epoch_primitive;
    if (with_l2) which = "rst_core_n and rst_l2_n";
    else which = "rst_core_n";
    handed = "";
    if (in_traffic && tile_handshake) handed = ", a vertex, a tile pass and a setup beat handed over at the next edge";
    else if (in_traffic) handed = ", a vertex and a setup beat handed over at the next edge";
    progress($sformatf("%s asserted for %0d cycles with %0d L2 bursts owed%s", which, low_cycles, l2_outstanding(), handed));
    zero_beats = l2_zero_beats;
    rst_core_n = 0;
    if (with_l2) begin
      rst_l2_n = 0;
      l2_reset_with_core = 1;
    end
    if (in_traffic) ports_open_at_edge(which);
    closing_vertices = in_traffic;
    closing_passes = in_traffic && tile_handshake;
    closing_beats = in_traffic;
    while (core_state != CORE_RESET || !core_flushed) core_cycles(1);
    if (l2_write_hold) begin
      while (core_reset_posedges < 5) core_cycles(1);
      l2_write_hold = 0;
    end
    if (in_traffic) begin
      progress($sformatf("%0d vertices, %0d tile passes and %0d setup beats taken while the core ports closed",
                         closing_vertices, closing_passes, closing_beats));
    end

    // Offer a vertex and a pass for the first cycle after the ports open
    emit_rewind_to = primitive_first(next_epoch_primitive);
    emit_rewind = 1;
    emit_limit = primitive_first(next_epoch_primitive + 1);
    queue_head = queue_tail;
    tiler_cancel = 1;
    core_cycles(2);
    enqueue_pass(0, 1);
    if (low_cycles > 20) begin
      expect_register(REG_STATUS, 32'h003E_03FF, 32'h0002_0000, "STATUS in rst_core_n");
      expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED in rst_core_n");
      read_register(REG_RING_SIZE, value);
    end
    while (core_now - core_assert_edge < low_cycles) core_cycles(1);
    #0.21;
    rst_core_n = 1;
    if (with_l2) rst_l2_n = 1;
    for (int i = 0; i < 2000 && core_state != CORE_RUN; i++) core_cycles(1);
    if (core_state != CORE_RUN) fail("core ports did not reopen after rst_core_n");
    checks++;
    if (!reopen_offered) fail("no vertex and tile pass waiting in the first cycle after the core ports opened");
    if (in_traffic && !with_l2) begin
      checks++;
      if (l2_zero_beats == zero_beats) fail("the drain sent no W beat with l2_wstrb zero for the data owed at rst_core_n");
      progress($sformatf("drain sent %0d W beats with l2_wstrb zero", l2_zero_beats - zero_beats));
    end
    l2_latency_min = 2;
    l2_latency_max = 40;
  endtask

  task automatic run_reset_core();
    int first;
    int second;
    int third;
    int total;
    int holders;
    first = case_config[32];
    second = case_config[33];
    third = case_config[34];
    total = case_config[35];
    holders = 3;
    tiler_close_on_full = 1;
    l2_check_data = 1;
    l2_ready_percent = 80;
    l2_rvalid_percent = 90;
    l2_latency_min = 2;
    l2_latency_max = 40;

    // A corrected error that the core reset must clear from the counter
    write_register(REG_INJECT_BIT, 9);
    write_register(REG_COMMAND, 32'h2);
    core_cycles(8);
    emit_to(holders);
    wait_emitted(2000);
    wait_emit_idle();
    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
    wait_passes(4000);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF, 1, "corrected line before the core reset");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED before the core reset");
    write_register(REG_IRQ_STATUS, 32'h4);

    // Reset in mid-traffic while write bursts are in flight
    emit_to(first);
    wait_emitted(60000);
    core_reset(first, 60, 0, 1);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after the core reset cleared ECC_CORRECTED");
    progress("epoch 1");

    // A short reset pulse while reads wait for slow responses
    emit_to(first + holders);
    wait_emitted(4000);
    wait_emit_idle();
    enqueue_pass(0, 0);
    emit_to(second);
    wait_emitted(60000);
    wait_emit_idle();
    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
    l2_latency_min = 60;
    l2_latency_max = 90;
    tiler_batch(64, 0, 0);
    for (int i = 0; i < 20000 && (l2_read_bursts == 0 || r_burst == ar_total); i++) core_cycles(1);
    core_reset(second, 5, 0, 0);
    progress("epoch 2");

    // Reset of the core and of L2 together, in mid-traffic
    emit_to(third);
    wait_emitted(60000);
    core_reset(third, 20, 1, 1);
    progress("epoch 3");

    // Normal traffic after the resets
    emit_to(total);
    wait_emitted(60000);
    wait_emit_idle();
    tiler_batch(64, 0, 0);
    wait_passes(60000);
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fabric);
    #0.17;
    progress("rst_fabric_n asserted with beats in flight");
    rst_fabric_n = 0;
    repeat (cycles) @(posedge clk_fabric);
    #0.29;
    rst_fabric_n = 1;
  endtask

  task automatic run_reset_ctrl();
    int segment_end;
    int half;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] value;
    int release_edge;
    segment_end = case_config[10];
    half = segment_end / 2;
    tiler_close_on_full = 1;
    l2_check_data = 1;
    l2_latency_min = 2;
    l2_latency_max = 20;
    write_register(REG_IRQ_ENABLE, 32'h1);

    // An uncorrectable line raises cfg_irq before the reset, and a corrected line sets IRQ_STATUS.CORRECTED
    emit_to(1);
    wait_emitted(2000);
    wait_emit_idle();
    write_register(REG_INJECT_BIT, 77);
    write_register(REG_COMMAND, 32'h4);
    core_cycles(8);
    primitive_error_all[1] = 1;
    emit_to(2);
    wait_emitted(2000);
    wait_emit_idle();
    write_register(REG_INJECT_BIT, 30);
    write_register(REG_COMMAND, 32'h2);
    core_cycles(8);
    emit_to(40);
    wait_emitted(4000);
    wait_emit_idle();
    plan_clear();
    plan_boxes(1, 40, 0);
    plan_finish(64);
    for (int i = 0; i < plan_count; i++) enqueue_pass(plan_tile[i], 0);
    wait_passes(20000);
    expect_irq(1, "uncorrectable line");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "corrected line before rst_ctrl_n");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS before rst_ctrl_n");

    // The first record stays in use, so the core keeps its configuration through the reset
    emit_gap_percent = 40;
    emit_to(half);
    core_cycles(300);
    fabric_reset(6);
    core_cycles(100);
    cfg_response_delay = 30;
    fork
      cfg_write(REG_IRQ_ENABLE, 32'h3, 4'hF, write_response);
      cfg_read(REG_STATUS, value, read_response);
      begin
        repeat (6) @(posedge clk_ctrl);
        #0.4;
        progress("rst_ctrl_n asserted during an AXI4-Lite write and read");
        rst_ctrl_n = 0;
      end
    join
    cfg_response_delay = -1;
    shadow_reset();
    repeat (6) @(posedge clk_ctrl);
    checks++;
    if (!cfg_aborted) fail("the AXI4-Lite accesses were not in flight at rst_ctrl_n");
    #0.3;
    rst_ctrl_n = 1;
    release_edge = ctrl_now;

    // Access in the first cycle after the port opens
    fork
      read_register(REG_ID, value);
      write_register(REG_IRQ_ENABLE, 32'h2);
    join
    checks++;
    if (cfg_ar_edge - release_edge > 5 || cfg_aw_edge - release_edge > 5)
      fail($sformatf("AXI4-Lite port took %0d control cycles to open after rst_ctrl_n", cfg_ar_edge - release_edge));
    check_shadow_registers();
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after rst_ctrl_n");
    expect_irq(0, "registers back at their reset values");

    // Reset just before an edge that takes a write address, write data and a read address
    write_register(REG_INJECT_BIT, 32'h21);
    cfg_response_delay = 30;
    cfg_aborted = 0;
    fork
      cfg_write(REG_IRQ_ENABLE, 32'h3, 4'hF, write_response);
      cfg_read(REG_INJECT_BIT, value, read_response);
      begin
        @(posedge clk_ctrl);
        @(negedge clk_ctrl);
        #0.05;
        checks++;
        if (!(cfg_aw_handshake && cfg_w_handshake && cfg_ar_handshake))
          fail("the AXI4-Lite port did not take a write and a read at the edge after rst_ctrl_n fell");
        #0.3;
        progress("rst_ctrl_n asserted with a write and a read handed over at the next edge");
        rst_ctrl_n = 0;
      end
    join
    cfg_response_delay = -1;
    shadow_reset();
    repeat (6) @(posedge clk_ctrl);
    checks++;
    if (!cfg_aborted) fail("the AXI4-Lite accesses were not in flight at rst_ctrl_n");
    #0.3;
    rst_ctrl_n = 1;
    release_edge = ctrl_now;

    // The port opens at the third edge after release, so accesses offered at release are taken at the fourth
    fork
      read_register(REG_INJECT_BIT, value);
      write_register(REG_INJECT_BIT, 32'h12);
    join
    progress($sformatf("read and write taken %0d and %0d control cycles after release", cfg_ar_edge - release_edge,
                       cfg_aw_edge - release_edge));
    checks++;
    if (cfg_ar_edge - release_edge != 4 || cfg_aw_edge - release_edge != 4 || cfg_w_edge - release_edge != 4)
      fail($sformatf("AXI4-Lite accesses offered at release were taken at edges %0d, %0d and %0d after it, not at the fourth",
                     cfg_ar_edge - release_edge, cfg_aw_edge - release_edge, cfg_w_edge - release_edge));
    check_shadow_registers();
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after rst_ctrl_n");

    // The core finishes the segment with the configuration it had
    emit_to(segment_end);
    wait_emitted(40000);
    emit_gap_percent = 0;
    wait_emit_idle();
    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
    tiler_batch(128, 0, 0);
    wait_passes(40000);

    // At its next idle cycle the core takes the reset configuration
    wait_block_idle();
    tiles_columns = int'(TILES_RESET[5:0]) + 1;
    tiles_rows = int'(TILES_RESET[12:8]) + 1;
    core_ring_base = 0;
    core_ring_lines = 1024;
    core_cycles(8);
    progress("second segment with the reset configuration");
    half = segment_end + (case_primitives - segment_end) / 2;
    emit_to(half);
    wait_emitted(40000);
    wait_emit_idle();

    // Bin the first half while the second is emitted, and reset the other domains in that traffic
    tiler_batch(64, 1, 4);
    emit_gap_percent = 50;
    emit_to(case_primitives);
    reset_beside_core(0);
    reset_beside_core(1);
    wait_emitted(40000);
    emit_gap_percent = 0;
    wait_emit_idle();
    tiler_batch(64, 1, 4);
    wait_passes(40000);
  endtask

  // Assert rst_fabric_n or rst_ctrl_n alone just before a core edge that takes a vertex and a setup beat.
  // The core domain must keep taking vertices and sending beats through the other domain's reset.
  task automatic reset_beside_core(input bit control);
    int vertices;
    int beats;
    int release_edge;
    logic [31:0] value;
    string which;
    which = control ? "rst_ctrl_n" : "rst_fabric_n";
    wait_core_transfers(0, 0, which);
    vertices = other_reset_vertices;
    beats = other_reset_beats;
    progress($sformatf("%s asserted with a vertex and a setup beat handed over at the next core edge", which));
    if (control) rst_ctrl_n = 0;
    else rst_fabric_n = 0;
    ports_open_at_edge(which);
    if (control) begin
      shadow_reset();
      repeat (20) @(posedge clk_ctrl);
      #0.3;
      rst_ctrl_n = 1;
      release_edge = ctrl_now;
    end else begin
      repeat (20) @(posedge clk_fabric);
      #0.29;
      rst_fabric_n = 1;
    end
    progress($sformatf("%0d vertices and %0d setup beats taken while %s held its ports closed", other_reset_vertices - vertices,
                       other_reset_beats - beats, which));
    checks++;
    if (other_reset_vertices == vertices || other_reset_beats == beats)
      fail($sformatf("the core domain stopped while %s held its ports closed (%0d vertices, %0d setup beats)", which,
                     other_reset_vertices - vertices, other_reset_beats - beats));
    if (!control) return;

    // Accesses offered at release are taken at the fourth control edge, when the port has opened
    fork
      read_register(REG_ID, value);
      write_register(REG_INJECT_BIT, 32'h5A);
    join
    checks++;
    if (cfg_ar_edge - release_edge != 4 || cfg_aw_edge - release_edge != 4 || cfg_w_edge - release_edge != 4)
      fail($sformatf("AXI4-Lite accesses offered at release were taken at edges %0d, %0d and %0d after it, not at the fourth",
                     cfg_ar_edge - release_edge, cfg_aw_edge - release_edge, cfg_w_edge - release_edge));
    check_shadow_registers();
  endtask

  task automatic run_backpressure();
    int low;
    logic [31:0] value;
    bit done;
    tiler_close_on_full = 1;
    l2_check_data = 1;
    setup_ready_percent = 55;
    emit_gap_percent = 30;
    tile_gap_percent = 30;
    l2_ready_percent = 50;
    l2_rvalid_percent = 60;
    l2_latency_min = 0;
    l2_latency_max = 30;
    cfg_random = 1;
    emit_limit = case_vertices;
    done = 0;
    fork
      begin
        low = 0;
        while (emit_next < emit_limit) begin
          for (int i = 0; i < 600 && primitives_done - low < 40 && emit_next < emit_limit; i++) core_cycles(1);
          tiler_batch(64, 0, 2);
          low = primitives_done;
          while (queue_head != queue_tail || tile_req_valid) core_cycles(1);
        end
        final_batch(64);
        done = 1;
      end
      begin
        while (!done) begin
          read_register(REG_STATUS, value);
          read_register(REG_TILES, value);
          write_register(REG_INJECT_BIT, $urandom_range(127));
          read_register(REG_INJECT_BIT, value);
        end
      end
    join
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [7:0] address;
    logic [7:0] unmapped [6];

    // Reserved bits read as zero, and strobes select bytes
    progress("reserved bits and strobes");
    for (int i = 1; i <= 11; i++) begin
      address = 8'(4 * i);
      if (register_mask(address) == 0) continue;
      write_register(address, 32'hFFFF_FFFF);
      read_register(address, value);
      write_register(address, 32'h0);
      read_register(address, value);
    end
    write_register(REG_TILES, TILES_RESET);
    cfg_write(REG_TILES, 32'hAABB_CCDD, 4'b0001, response);
    checks++;
    if (response != RESP_OKAY) fail("write with strobes answered an error");
    shadow_write(REG_TILES, 32'hAABB_CCDD, 4'b0001);
    read_register(REG_TILES, value);
    cfg_write(REG_TILES, 32'hAABB_CCDD, 4'b0110, response);
    shadow_write(REG_TILES, 32'hAABB_CCDD, 4'b0110);
    read_register(REG_TILES, value);

    // Read-only registers ignore writes
    progress("read-only registers");
    write_register(REG_ID, 32'h1234_5678);
    read_register(REG_ID, value);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0003_0000, "STATUS of an idle block");
    write_register(REG_ECC_CORRECTED, 32'hFFFF);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED ignores writes");

    // Unmapped addresses answer SLVERR and change nothing
    progress("unmapped addresses");
    unmapped[0] = 8'h30;
    unmapped[1] = 8'h34;
    unmapped[2] = 8'h40;
    unmapped[3] = 8'h80;
    unmapped[4] = 8'hFC;
    unmapped[5] = 8'h3C;
    write_register(REG_INJECT_BIT, 32'h55);
    write_register(REG_RING_BASE, 32'h1234_5000);
    for (int i = 0; i < 6; i++) begin
      cfg_read(unmapped[i], value, response);
      checks++;
      if (response != RESP_SLVERR) fail($sformatf("read of unmapped address %h answered %b", unmapped[i], response));
      cfg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      checks++;
      if (response != RESP_SLVERR) fail($sformatf("write to unmapped address %h answered %b", unmapped[i], response));
    end
    check_shadow_registers();

    // A read and a write of one register issued in the same cycle
    progress("simultaneous read and write");
    for (int i = 0; i < 8; i++) begin
      address = i % 2 ? REG_INJECT_BIT : REG_IRQ_ENABLE;
      previous = shadow_value(address);
      written = i % 2 ? 32'(7 * i + 3) : 32'(i % 4);
      cfg_random = i >= 4;
      fork
        cfg_write(address, written, 4'hF, write_response);
        cfg_read(address, value, response);
      join
      cfg_random = 0;
      shadow_write(address, written, 4'hF);
      checks++;
      if (response != RESP_OKAY || write_response != RESP_OKAY) fail("simultaneous access answered an error");
      if (cfg_ar_edge <= (cfg_aw_edge > cfg_w_edge ? cfg_aw_edge : cfg_w_edge) && value != previous)
        fail($sformatf("read accepted with the write returned %h, expected the old value %h", value, previous));
      if (cfg_ar_edge > cfg_b_edge && value != shadow_value(address))
        fail($sformatf("read after the write response returned %h, expected %h", value, shadow_value(address)));
    end
    check_shadow_registers();
    write_register(REG_INJECT_BIT, 0);
    write_register(REG_IRQ_ENABLE, 0);
    write_register(REG_RING_BASE, 0);
    use_segment(0);

    // Counters, interrupt and commands on a little traffic
    progress("interrupt, write one to clear and commands");
    write_register(REG_INJECT_BIT, 5);
    write_register(REG_COMMAND, 32'h4);
    core_cycles(8);
    primitive_error_all[0] = 1;
    emit_to(case_primitives);
    wait_emitted(4000);
    wait_emit_idle();
    tiler_batch(32, 1, 2);
    wait_passes(10000);
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "double error counted once");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS.UNCORRECTABLE alone");
    expect_irq(0, "IRQ_ENABLE is zero");
    write_register(REG_IRQ_ENABLE, 32'h2);
    expect_irq(0, "only IRQ_ENABLE.L2 set");
    write_register(REG_IRQ_ENABLE, 32'h4);
    expect_irq(0, "only IRQ_ENABLE.CORRECTED set");
    write_register(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1, "IRQ_ENABLE.UNCORRECTABLE set");
    write_register(REG_IRQ_STATUS, 32'h6);
    expect_irq(1, "writing one to the other bits");
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_irq(0, "IRQ_STATUS cleared");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");
    write_register(REG_COMMAND, 32'h1);
    core_cycles(8);
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "COMMAND clear");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear raises no cause");
    read_register(REG_COMMAND, value);
    wait_block_idle();
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0003_0000, "STATUS of an idle block");

    // Fabric patterns: sparse beats, every other cycle, back to back and none
    progress("fabric pass-through patterns");
    for (int p = 0; p < 4; p++) begin
      fabric_percent = p == 0 ? 5 : p == 1 ? 50 : p == 2 ? 100 : 0;
      repeat (200) @(posedge clk_fabric);
    end
    fabric_percent = 60;
  endtask

  // Corrected-error interrupt

  task automatic run_irq_corrected();
    int first;
    first = primitives_done;
    tiler_close_on_full = 0;
    sweep_accept_delay = -1;
    sweep_rise = -1;

    // Ring of 2,048 lines, so that the last part can spill to L2
    wait_block_idle();
    write_register(REG_RING_SIZE, 1);
    core_ring_lines = 2048;
    core_cycles(8);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED before the corrected lines");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS before the corrected lines");
    corrected_expected = 0;
    irq_enable_strobes();
    irq_sweep(first);
    irq_saturation(first + 1, SATURATION_RECORDS);
    irq_all_causes(first + 1 + SATURATION_RECORDS);
  endtask

  task automatic strobe_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    cfg_write(address, data, strobe, response);
    checks++;
    if (response != RESP_OKAY) fail($sformatf("write of %h with strobes %b to register %h answered %b", data, strobe, address, response));
    shadow_write(address, data, strobe);
  endtask

  task automatic irq_enable_strobes();
    progress("ID and IRQ_ENABLE[2] with byte strobes");
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4753_0003, "ID of release 1.2");
    write_register(REG_IRQ_ENABLE, 32'h0);
    strobe_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE written without strobe 0");
    strobe_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC, 4'b0001);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE[2] alone through strobe 0");
    strobe_write(REG_IRQ_ENABLE, 32'h0000_0003, 4'b0001);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE[2] cleared through strobe 0");
    strobe_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b1110);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE kept without strobe 0");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE is three bits wide");
  endtask

  // Split a trace of cfg_irq into leading highs, then lows, then highs, and fail on any other shape
  task automatic trace_shape(input string what, output int highs, output int lows, output int after);
    int i;
    i = 0;
    while (i < TRACE_CYCLES && irq_trace[i]) i++;
    highs = i;
    while (i < TRACE_CYCLES && !irq_trace[i]) i++;
    lows = i - highs;
    while (i < TRACE_CYCLES && irq_trace[i]) i++;
    after = i - highs - lows;
    checks++;
    if (i != TRACE_CYCLES) fail($sformatf("%s: cfg_irq changed more than twice in %0d control cycles", what, TRACE_CYCLES));
  endtask

  // Offer the next pass over the sweep record and trace cfg_irq from the control edge that starts the
  // trial. With clear set, IRQ_STATUS.CORRECTED is written offset control edges after the pass is
  // offered, or before it for a negative offset.
  task automatic sweep_pass(input bit clear, input int offset);
    int tile;
    int offered;
    int pass_delay;
    int write_delay;
    int delay;
    logic [1:0] response;
    checks++;
    if (sweep_next >= sweep_tile_count) fail("the sweep record has no tile left for another pass");
    tile = sweep_tiles[sweep_next];
    sweep_next++;
    pass_delay = offset < 0 ? -offset : 0;
    write_delay = offset < 0 ? 0 : offset;
    wait_passes(4000);
    core_cycles(20);
    @(posedge clk_ctrl);
    fork
      begin
        repeat (pass_delay) @(posedge clk_ctrl);
        offered = core_now;
        enqueue_pass(tile, 0);
      end
      begin
        if (clear) begin
          repeat (write_delay) @(posedge clk_ctrl);
          cfg_write(REG_IRQ_STATUS, 32'h4, 4'h1, response);
          checks++;
          if (response != RESP_OKAY) fail("write one to clear IRQ_STATUS.CORRECTED answered an error");
        end
      end
      for (int i = 0; i < TRACE_CYCLES; i++) begin
        @(negedge clk_ctrl);
        irq_trace[i] = cfg_irq;
      end
    join
    wait_passes(4000);
    if (primitive_holds(sweep_record, tile % tiles_columns, tile / tiles_columns)) corrected_expected++;

    // The sweep needs the pass taken a fixed time after it is offered
    delay = pass_edge[(pass_tail - 1) % PASS_SLOTS] - offered;
    if (sweep_accept_delay < 0) sweep_accept_delay = delay;
    checks++;
    if (delay != sweep_accept_delay)
      fail($sformatf("sweep pass taken %0d cycles after it was offered, earlier ones %0d", delay, sweep_accept_delay));
  endtask

  // Pass with IRQ_STATUS.CORRECTED clear and IRQ_ENABLE[2] set: cfg_irq must rise as many control
  // cycles after the pass is offered as at the first such pass
  task automatic sweep_rearm(input string what);
    int highs;
    int lows;
    int after;
    sweep_pass(0, 0);
    trace_shape(what, highs, lows, after);
    checks++;
    if (highs != 0 || after == 0) fail($sformatf("%s: cfg_irq did not rise from low after a corrected line", what));
    if (sweep_rise < 0) sweep_rise = lows;
    if (lows != sweep_rise)
      fail($sformatf("%s: cfg_irq rose %0d control cycles after the pass was offered, at the first pass %0d", what, lows,
                     sweep_rise));
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, what);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, what);
  endtask

  task automatic irq_sweep(input int record);
    int highs;
    int lows;
    int after;
    int fall;
    int centre;
    int kept;
    int previous_lows;
    int first_cleared;
    logic [31:0] status;
    logic [1:0] response;
    sweep_record = record;

    // One record with one corrected line, read once by each pass over its box
    progress($sformatf("record %0d with one corrected line", record));
    write_register(REG_IRQ_ENABLE, 32'h3);
    write_register(REG_INJECT_BIT, 50);
    write_register(REG_COMMAND, 32'h2);
    core_cycles(8);
    emit_to(record + 1);
    wait_emitted(4000);
    wait_emit_idle();
    sweep_tile_count = 0;
    for (int y = primitive_y0(record); y <= primitive_y1(record); y++)
      for (int x = primitive_x0(record); x <= primitive_x1(record); x++)
        if (sweep_tile_count < SWEEP_TILES) begin
          sweep_tiles[sweep_tile_count] = y * tiles_columns + x;
          sweep_tile_count++;
        end
    sweep_next = 0;

    // Raised once, with IRQ_ENABLE[2] clear no interrupt
    sweep_pass(0, 0);
    trace_shape("corrected line with IRQ_ENABLE[2] clear", highs, lows, after);
    checks++;
    if (highs != 0 || after != 0) fail("cfg_irq rose for a corrected line with IRQ_ENABLE[2] clear");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "one corrected line");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED alone after one corrected line");
    write_register(REG_IRQ_ENABLE, 32'h7);
    expect_irq(1, "IRQ_ENABLE[2] set with IRQ_STATUS.CORRECTED");
    write_register(REG_IRQ_ENABLE, 32'h3);
    expect_irq(0, "IRQ_ENABLE[2] cleared again");
    write_register(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1, "IRQ_ENABLE[2] alone");
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_irq(0, "IRQ_STATUS.CORRECTED cleared by writing one");
    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS.CORRECTED stays clear with no new corrected line");

    // Rise after a pass, and fall after a clear alone
    progress("timing of the rise and of the clear");
    sweep_rearm("corrected line with IRQ_ENABLE[2] set");
    @(posedge clk_ctrl);
    fork
      cfg_write(REG_IRQ_STATUS, 32'h4, 4'h1, response);
      for (int i = 0; i < TRACE_CYCLES; i++) begin
        @(negedge clk_ctrl);
        irq_trace[i] = cfg_irq;
      end
    join
    trace_shape("write one to clear IRQ_STATUS.CORRECTED", highs, lows, after);
    checks++;
    if (highs == 0 || lows == 0 || after != 0) fail("cfg_irq did not fall once after IRQ_STATUS.CORRECTED was cleared");
    fall = highs;
    centre = sweep_rise - fall;
    progress($sformatf("cfg_irq rises %0d control cycles after a pass is offered and falls %0d after a clear is offered",
                       sweep_rise, fall));

    // The specification gives no delay from a corrected line to ECC_CORRECTED, so the clear is swept
    // across the increase one control edge at a time instead. A clear before the increase drops cfg_irq
    // for as many cycles as it is early, and a clear after it drops cfg_irq for good. The clear at the
    // edge of the increase must leave the bit set, which shows as exactly one trial between the two in
    // which cfg_irq never falls.
    kept = 0;
    previous_lows = -1;
    first_cleared = 0;
    for (int offset = centre - 3; offset <= centre + 3; offset++) begin
      read_register(REG_IRQ_STATUS, status);
      if (!status[2]) sweep_rearm("corrected line before a sweep trial");
      sweep_pass(1, offset);
      trace_shape($sformatf("clear offered %0d control cycles after the pass", offset), highs, lows, after);
      read_register(REG_IRQ_STATUS, status);
      expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "corrected line of a sweep trial");
      checks++;
      if (highs == 0) fail($sformatf("clear offset %0d: cfg_irq low before the trial", offset));
      if (lows == 0) begin
        progress($sformatf("clear offset %0d: cfg_irq stays high, IRQ_STATUS %h", offset, status));
        if (status != 32'h4) fail($sformatf("clear offset %0d: cfg_irq stayed high but IRQ_STATUS reads %h", offset, status));
        if (kept > 0 || first_cleared) fail($sformatf("clear offset %0d: cfg_irq stayed high out of order", offset));
        if (previous_lows != 1) fail($sformatf("clear offset %0d: cfg_irq stayed high, but the trial before dropped it for %0d cycles",
                                               offset, previous_lows));
        kept++;
      end else if (after > 0) begin
        progress($sformatf("clear offset %0d: cfg_irq low for %0d control cycles, IRQ_STATUS %h", offset, lows, status));
        if (status != 32'h4) fail($sformatf("clear offset %0d: corrected line after the clear left IRQ_STATUS %h", offset, status));
        if (kept > 0 || first_cleared) fail($sformatf("clear offset %0d: clear before the increase after a later one", offset));
        if (previous_lows > 0 && lows != previous_lows - 1)
          fail($sformatf("clear offset %0d: cfg_irq low for %0d cycles after %0d in the trial before", offset, lows, previous_lows));
      end else begin
        progress($sformatf("clear offset %0d: cfg_irq falls and stays low, IRQ_STATUS %h", offset, status));
        if (status != 32'h0) fail($sformatf("clear offset %0d: cfg_irq fell for good but IRQ_STATUS reads %h", offset, status));
        if (kept == 0)
          fail($sformatf("clear offset %0d: a clear after a trial with cfg_irq low for %0d cycle(s) cleared the bit, so a clear at the edge of the increase did not leave IRQ_STATUS.CORRECTED set",
                         offset, previous_lows));
        first_cleared = 1;
      end
      previous_lows = lows;
    end
    checks++;
    if (kept != 1 || !first_cleared || previous_lows <= 0)
      fail($sformatf("the sweep did not span the increase: %0d trials kept cfg_irq high", kept));

    // COMMAND clear alone sets nothing, and the next corrected line raises the bit again
    progress("COMMAND clear of the counters");
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared before COMMAND clear");
    write_register(REG_COMMAND, 32'h1);
    core_cycles(8);
    corrected_expected = 0;
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED after COMMAND clear");
    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear does not set IRQ_STATUS.CORRECTED");
    expect_irq(0, "COMMAND clear with IRQ_ENABLE[2] set");
    sweep_rearm("first corrected line after COMMAND clear");

    // Close the batch
    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
    wait_passes(4000);
    if (primitive_holds(record, tiles_columns - 1, tiles_rows - 1)) corrected_expected++;
    progress($sformatf("%0d passes over record %0d", sweep_next + 1, record));
  endtask

  // Corrected lines that the passes of one tile read from the saturation records
  function automatic int pass_weight(input int low, input int high, input int tile);
    int weight;
    weight = 0;
    for (int r = low; r < high; r++)
      if (primitive_holds(r, tile % tiles_columns, tile / tiles_columns)) weight += primitive_count(r);
    return weight;
  endfunction

  // Pass over each tile of a list, ECC_CORRECTED following the weights
  task automatic send_weighted(input int from, input int to, input bit close);
    for (int i = from; i < to; i++) begin
      enqueue_pass(plan_tile[i], close && i == to - 1);
      corrected_expected += tile_weight[plan_tile[i]];
    end
    wait_passes(120000);
  endtask

  task automatic irq_saturation(input int low, input int count);
    int high;
    int total;
    int threshold;
    int sum;
    int crossing;
    int start_edge;
    bit done;
    bit rose;
    high = low + count;

    // Each vertex of these records is written after its own single-bit injection, so that the first
    // line it completes carries one flip. Each pass over a record then corrects one line per vertex.
    progress($sformatf("records %0d to %0d with a corrected line per vertex", low, high - 1));
    write_register(REG_COMMAND, 32'h1);
    core_cycles(8);
    corrected_expected = 0;
    write_register(REG_IRQ_STATUS, 32'h7);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS before saturation");
    checks++;
    if (emit_next != primitive_first(low)) fail("the saturation records do not follow the sweep record");
    total = 0;
    for (int r = low; r < high; r++) begin
      write_register(REG_INJECT_BIT, (9 + 13 * (r - low)) % 128);
      for (int v = 0; v < primitive_count(r); v++) begin
        write_register(REG_COMMAND, 32'h2);
        core_cycles(4);
        emit_limit = primitive_first(r) + v + 1;
        wait_emitted(2000);
        core_cycles(12);
      end
      wait_emit_idle();
      total += primitive_count(r);
    end

    // Tiles that the most records hold, enough to pass saturation by two passes
    for (int t = 0; t < tiles_columns * tiles_rows; t++) tile_weight[t] = pass_weight(low, high, t);
    threshold = total;
    do begin
      threshold--;
      sum = 0;
      for (int t = 0; t < tiles_columns * tiles_rows; t++) if (tile_weight[t] >= threshold) sum += tile_weight[t];
    end while (sum < COUNTER_MAX + 2 * total && threshold > 1);
    plan_count = 0;
    for (int t = 0; t < tiles_columns * tiles_rows; t++)
      if (tile_weight[t] >= threshold) begin
        plan_tile[plan_count] = t;
        plan_count++;
      end
    sum = 0;
    crossing = 0;
    while (crossing < plan_count && sum + tile_weight[plan_tile[crossing]] < COUNTER_MAX) begin
      sum += tile_weight[plan_tile[crossing]];
      crossing++;
    end
    checks++;
    if (crossing < 1 || crossing + 3 > plan_count) fail("the saturation records hold too few tiles");
    plan_count = crossing + 3;
    progress($sformatf("%0d passes of tiles holding at least %0d of %0d corrected lines, pass %0d reaches 0xFFFF", plan_count,
                       threshold, total, crossing));
    write_register(REG_IRQ_ENABLE, 32'h4);

    // First pass alone: one corrected line per vertex of each record that holds the tile
    start_edge = core_now;
    send_weighted(0, 1, 0);
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "one corrected line per vertex after the first pass");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED after the first pass");

    // Up to just below saturation
    send_weighted(1, crossing, 0);
    progress($sformatf("%0d corrected lines in %0d cycles", corrected_expected, core_now - start_edge));
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "ECC_CORRECTED below saturation");
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "no uncorrectable line among the single flips");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED below saturation");
    expect_irq(1, "IRQ_STATUS.CORRECTED with IRQ_ENABLE[2]");
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_irq(0, "IRQ_STATUS.CORRECTED cleared below saturation");

    // The pass that reaches 0xFFFF raises the bit
    send_weighted(crossing, crossing + 1, 0);
    progress($sformatf("%0d corrected lines counted to a saturated ECC_CORRECTED", corrected_expected));
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, COUNTER_MAX, "ECC_CORRECTED saturated");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED when ECC_CORRECTED saturates");
    expect_irq(1, "saturation with IRQ_ENABLE[2]");
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_irq(0, "IRQ_STATUS.CORRECTED cleared at saturation");

    // Later corrected lines raise nothing
    sum = corrected_expected;
    done = 0;
    rose = 0;
    fork
      begin
        send_weighted(crossing + 1, plan_count, 1);
        done = 1;
      end
      while (!done) begin
        @(negedge clk_ctrl);
        if (cfg_irq) rose = 1;
      end
    join
    checks++;
    if (rose) fail("cfg_irq rose for corrected lines after ECC_CORRECTED saturated");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, COUNTER_MAX, "ECC_CORRECTED stays saturated");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no IRQ_STATUS.CORRECTED from a saturated counter");
    progress($sformatf("%0d corrected lines after saturation raised nothing; %0d passes in %0d cycles",
                       corrected_expected - sum, plan_count, core_now - start_edge));

    // COMMAND clear of the saturated counter sets nothing either
    write_register(REG_COMMAND, 32'h1);
    core_cycles(8);
    corrected_expected = 0;
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "COMMAND clear of a saturated ECC_CORRECTED");
    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear of a saturated ECC_CORRECTED");
  endtask

  task automatic irq_all_causes(input int first);
    int lines;
    int spilled;
    int last;
    int tile;
    bit clear;

    // Double error in the first line of one record, single error in the first line of the next
    progress($sformatf("uncorrectable line in record %0d, corrected line in record %0d", first, first + 1));
    wait_block_idle();
    write_register(REG_INJECT_BIT, 70);
    write_register(REG_COMMAND, 32'h4);
    core_cycles(8);
    primitive_error_all[first % STREAM_PRIMITIVES] = 1;
    emit_to(first + 1);
    wait_emitted(4000);
    wait_emit_idle();
    write_register(REG_COMMAND, 32'h2);
    core_cycles(8);

    // Records from the one that passes 1,024 lines in use spill, and L2 answers every write with an error
    lines = 0;
    spilled = first;
    while (lines + primitive_lines(spilled) <= 1024) begin
      lines += primitive_lines(spilled);
      spilled++;
    end
    last = spilled + 3;
    tile = -1;
    for (int t = 0; t < tiles_columns * tiles_rows && tile < 0; t++) begin
      clear = primitive_holds(first, t % tiles_columns, t / tiles_columns) &&
              primitive_holds(first + 1, t % tiles_columns, t / tiles_columns);
      for (int r = spilled; r < last; r++) if (primitive_holds(r, t % tiles_columns, t / tiles_columns)) clear = 0;
      if (clear) tile = t;
    end
    checks++;
    if (tile < 0) fail("no tile holds both error records and none of the spilled ones");
    progress($sformatf("records %0d to %0d spill with write errors, pass of tile %0d", spilled, last - 1, tile));
    l2_write_error_percent = 100;
    emit_to(last);
    wait_emitted(20000);
    wait_emit_idle();
    l2_write_error_percent = 0;
    checks++;
    if (l2_error_responses == 0) fail("no spill write was answered with an error");
    enqueue_pass(tile, 1);
    wait_passes(20000);
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "one uncorrectable line");
    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "one corrected line");
    expect_register(REG_L2_ERRORS, 32'hFFFF_FFFF, l2_error_responses, "L2_ERRORS counts the failed spill writes");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS with all three causes");

    // Write one to clear CORRECTED alone, with each enable
    write_register(REG_IRQ_ENABLE, 32'h4);
    expect_irq(1, "IRQ_ENABLE[2] alone with all three causes");
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3, "writing one to IRQ_STATUS.CORRECTED leaves the other causes");
    expect_irq(0, "IRQ_STATUS.CORRECTED cleared, IRQ_ENABLE[2] alone");
    write_register(REG_IRQ_ENABLE, 32'h3);
    expect_irq(1, "IRQ_ENABLE[1:0] with the other causes");
    write_register(REG_IRQ_STATUS, 32'h3);
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "every cause cleared");
    expect_irq(0, "every cause cleared");
    progress($sformatf("%0d L2 error responses", l2_error_responses));
  endtask

  task automatic check_shadow_registers();
    logic [31:0] value;
    read_register(REG_ID, value);
    read_register(REG_RING_BASE, value);
    read_register(REG_RING_SIZE, value);
    read_register(REG_TILES, value);
    read_register(REG_IRQ_ENABLE, value);
    read_register(REG_INJECT_BIT, value);
    read_register(REG_COMMAND, value);
  endtask

  // Main sequence

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Sign-off takes at most twelve runs, so irq_corrected can also follow ring_full on its case in one run
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9434;

    // Seed the traffic from the run, so that the simulator's seed changes only the start state
    if ($value$plusargs("seed=%d", traffic_seed)) void'($urandom(traffic_seed));
    ctrl_delay_ns = 0.010 + 0.007 * (test_name.len() % 12);
    fabric_phase_ns = 0.137 + 0.061 * (test_name.len() % 7);
    max_cycles = test_name == "workload" ? 60000 : 50000;
    if (test_name == "irq_corrected" || then_name == "irq_corrected") max_cycles = 100000;
    bench_init();
    $display("[%s] clk_core %0.4f ns, clk_ctrl %0.3f ns behind it, clk_fabric 1.0 ns", test_name, period_ns, ctrl_delay_ns);
    if (!(test_name == "workload" || test_name == "latency" || test_name == "strips" || test_name == "batches" ||
          test_name == "spill" || test_name == "l2_errors" || test_name == "ring_full" || test_name == "ecc" ||
          test_name == "reset_core" || test_name == "reset_ctrl" || test_name == "backpressure" ||
          test_name == "registers" || test_name == "irq_corrected"))
      fail({"unknown test ", test_name});
    if (then_name != "" && !(test_name == "ring_full" && then_name == "irq_corrected"))
      fail({"test ", then_name, " cannot follow ", test_name});
    start_case();
    if (test_name == "workload") run_workload();
    else if (test_name == "latency") run_latency();
    else if (test_name == "strips") run_strips();
    else if (test_name == "batches") run_batches();
    else if (test_name == "spill") run_spill(0);
    else if (test_name == "l2_errors") run_spill(1);
    else if (test_name == "ring_full") run_ring_full();
    else if (test_name == "ecc") run_ecc();
    else if (test_name == "reset_core") run_reset_core();
    else if (test_name == "reset_ctrl") run_reset_ctrl();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "irq_corrected") run_irq_corrected();
    else run_registers();
    if (then_name == "irq_corrected") run_irq_corrected();
    finish_run();
  end

  // Every variable starts from a known value
  task automatic bench_init();
    checks = 0;
    vtx_handshake = 0;
    tile_handshake = 0;
    setup_handshake = 0;
    aw_handshake = 0;
    w_handshake = 0;
    b_handshake = 0;
    ar_handshake = 0;
    r_handshake = 0;
    cfg_aw_handshake = 0;
    cfg_w_handshake = 0;
    cfg_b_handshake = 0;
    cfg_ar_handshake = 0;
    cfg_r_handshake = 0;
    sample_emit_idle = 0;
    sample_store_full = 0;
    core_now = 0;
    ctrl_now = 0;
    clocks_on = 0;
    fabric_now = FABRIC_HISTORY;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_core_n = 0;
    rst_ctrl_n = 0;
    rst_fabric_n = 0;
    rst_l2_n = 0;
    vtx_in_valid = 0;
    vtx_in_data = 0;
    vtx_in_side = 0;
    setup_out_ready = 0;
    tile_req_valid = 0;
    tile_req_data = 0;
    l2_awready = 0;
    l2_wready = 0;
    l2_bvalid = 0;
    l2_bresp = 0;
    l2_arready = 0;
    l2_rvalid = 0;
    l2_rdata = 0;
    l2_rresp = 0;
    l2_rlast = 0;
    cfg_awvalid = 0;
    cfg_awaddr = 0;
    cfg_wvalid = 0;
    cfg_wdata = 0;
    cfg_wstrb = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = 0;
    cfg_rready = 0;
    fabric_in_valid = 0;
    fabric_in_data = 0;
    emit_next = 0;
    emit_limit = 0;
    emit_gap_percent = 0;
    emit_accepted = 0;
    primitives_done = 0;
    epoch = -1;
    epoch_base = 0;
    primitive_open = 0;
    primitive_open_edge = 0;
    lines_upper = 0;
    emit_rewind = 0;
    emit_rewind_to = 0;
    idle_edge = -10;
    first_accept_edge = 0;
    last_vertex_edge = -10;
    for (int p = 0; p < STREAM_PRIMITIVES; p++) begin
      done_edge[p] = 0;
      primitive_error_all[p] = 0;
      primitive_bad_lines[p] = 0;
    end
    pass_head = 0;
    pass_tail = 0;
    passes_accepted = 0;
    passes_done = 0;
    batch_serial = 0;
    batch_open_seen = 0;
    batch_last_tile = -1;
    last_batch_committed = 0;
    cursor_count = 0;
    next_start_low = 0;
    next_start_high = 0;
    out_active = 0;
    out_beats = 0;
    vertex_beats = 0;
    token_beats = 0;
    error_beats = 0;
    first_beat_latency = 0;
    latency_last = 0;
    window_enabled = 0;
    window_open = 0;
    window_closed = 0;
    window_earliest = 0;
    window_latest = 0;
    window_start_edge = 0;
    window_end_edge = 0;
    window_start_written = 0;
    window_start_binned = 0;
    window_written = 0;
    window_binned = 0;
    refill_stage = 0;
    phase_start_edge = 0;
    l2_lines_written = 0;
    last_spill_edge = 0;
    last_return_edge = 0;
    first_return_edge = -1;
    emit_hold = 0;
    refill_start_edge = 0;
    planned_beats = 0;
    queue_head = 0;
    queue_tail = 0;
    tile_gap_percent = 0;
    tile_spacing = 0;
    tile_sent_edge = 0;
    tiler_close_on_full = 0;
    tiler_open = 0;
    tiler_last = -1;
    tiler_cancel = 0;
    full_seen = 0;
    closed_early = 0;
    plan_count = 0;
    setup_ready_percent = 100;
    setup_stall = 0;
    core_state = CORE_RESET;
    core_reset_posedges = 0;
    core_assert_edge = 0;
    core_flushed = 0;
    l2_reset_with_core = 1;
    core_epoch_base_next = 0;
    core_release_edge = 0;
    drain_done_edge = 0;
    powered = 0;
    closing_vertices = 0;
    closing_passes = 0;
    closing_beats = 0;
    other_reset_vertices = 0;
    other_reset_beats = 0;
    reopen_offered = 0;
    l2_ready_percent = 100;
    l2_rvalid_percent = 100;
    l2_latency_min = 2;
    l2_latency_max = 6;
    l2_write_error_percent = 0;
    l2_read_error_percent = 0;
    l2_check_data = 0;
    l2_forbidden = 0;
    for (int i = 0; i < L2_SLOTS; i++) begin
      l2_memory[i] = 0;
      l2_written_epoch[i] = -2;
      l2_answered[i] = 0;
      l2_poison[i] = 0;
    end
    l2_clear();
    aw_rise_edge = 0;
    ar_rise_edge = 0;
    ar_offer_epoch = 0;
    edge_epoch = 0;
    l2_write_bursts = 0;
    l2_read_bursts = 0;
    l2_zero_beats = 0;
    l2_error_responses = 0;
    l2_poison_reads = 0;
    l2_read_hold = 0;
    l2_write_hold = 0;
    for (int i = 0; i < CASE_LINES; i++) line_spilled[i] = 0;
    w_present_edge = 0;
    last_setup_valid = 0;
    last_setup_handshake = 0;
    last_awvalid = 0;
    last_aw_handshake = 0;
    last_wvalid = 0;
    last_w_handshake = 0;
    last_arvalid = 0;
    last_ar_handshake = 0;
    last_cfg_bvalid = 0;
    last_cfg_b_handshake = 0;
    last_cfg_rvalid = 0;
    last_cfg_r_handshake = 0;
    ctrl_reset_posedges = 0;
    cfg_write_busy = 0;
    cfg_read_busy = 0;
    cfg_random = 0;
    cfg_aborted = 0;
    cfg_response_delay = -1;
    cfg_aw_edge = 0;
    cfg_w_edge = 0;
    cfg_ar_edge = 0;
    cfg_b_edge = 0;
    cfg_address_open = 0;
    cfg_data_open = 0;
    cfg_read_open = 0;
    shadow_reset();
    fabric_percent = 60;
    fabric_state = FABRIC_OFF;
    fabric_reset_posedges = 0;
    fabric_release_edge = 0;
    fabric_data_known = 0;
    fabric_last_data = 0;
    fabric_beats_checked = 0;
    for (int i = 0; i < FABRIC_HISTORY; i++) begin
      fabric_history_valid[i] = 0;
      fabric_history_data[i] = 0;
    end
    tiles_columns = 64;
    tiles_rows = 32;
    core_ring_base = 0;
    core_ring_lines = 1024;
  endtask

endmodule
