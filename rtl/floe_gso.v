// Floe-GSO top level

module floe_gso #(
    parameter READ_LANES = 2
) (
    input  wire         clk_core,
    input  wire         clk_ctrl,
    input  wire         clk_fabric,
    input  wire         rst_core_n,
    input  wire         rst_ctrl_n,
    input  wire         rst_fabric_n,
    input  wire         rst_l2_n,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire         vtx_in_valid,
    output wire         vtx_in_ready,
    input  wire [255:0] vtx_in_data,
    input  wire [15:0]  vtx_in_side,

    output wire         setup_out_valid,
    input  wire         setup_out_ready,
    output wire [255:0] setup_out_data,
    output wire [15:0]  setup_out_side,
    output wire         setup_out_pass_end,
    output wire         setup_out_error,

    input  wire         tile_req_valid,
    output wire         tile_req_ready,
    input  wire [31:0]  tile_req_data,
    output wire         tile_emit_idle,
    output wire         tile_store_full,

    output wire         l2_awvalid,
    input  wire         l2_awready,
    output wire [31:0]  l2_awaddr,
    output wire [7:0]   l2_awlen,
    output wire         l2_wvalid,
    input  wire         l2_wready,
    output wire [127:0] l2_wdata,
    output wire [15:0]  l2_wstrb,
    output wire         l2_wlast,
    input  wire         l2_bvalid,
    output wire         l2_bready,
    input  wire [1:0]   l2_bresp,
    output wire         l2_arvalid,
    input  wire         l2_arready,
    output wire [31:0]  l2_araddr,
    output wire [7:0]   l2_arlen,
    input  wire         l2_rvalid,
    output wire         l2_rready,
    input  wire [127:0] l2_rdata,
    input  wire [1:0]   l2_rresp,
    input  wire         l2_rlast,

    input  wire         cfg_awvalid,
    output wire         cfg_awready,
    input  wire [7:0]   cfg_awaddr,
    input  wire         cfg_wvalid,
    output wire         cfg_wready,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_wstrb,
    output wire         cfg_bvalid,
    input  wire         cfg_bready,
    output wire [1:0]   cfg_bresp,
    input  wire         cfg_arvalid,
    output wire         cfg_arready,
    input  wire [7:0]   cfg_araddr,
    output wire         cfg_rvalid,
    input  wire         cfg_rready,
    output wire [31:0]  cfg_rdata,
    output wire [1:0]   cfg_rresp,
    output wire         cfg_irq,

    input  wire         fabric_in_valid,
    input  wire [287:0] fabric_in_data,
    output wire         fabric_out_valid,
    output wire [287:0] fabric_out_data
);

    // Nets
    wire core_reset_request;
    wire core_ports_open;
    wire core_rst;
    wire l2_draining;
    wire l2_rst;
    wire ctrl_ports_open;
    wire ctrl_rst;
    wire fabric_ports_open;
    wire fabric_rst;
    wire [19:0] cfg_ring_base;
    wire [2:0]  cfg_ring_log2;
    wire [5:0]  cfg_tiles_x_m1;
    wire [4:0]  cfg_tiles_y_m1;
    wire [1:0]  cfg_tile_shift;
    wire        cmd_clear;
    wire        cmd_inject;
    wire        cmd_inject_double;
    wire [6:0]  cfg_inject_bit;
    wire [13:0] sm_status;
    wire [1:0]  ecc_corrected;
    wire [1:0]  ecc_uncorrectable;
    wire [1:0]  l2_error;
    wire         advance;
    wire         slice_valid;
    wire [255:0] slice_data;
    wire [15:0]  slice_side;
    wire         slice_busy;
    wire         quant_valid;
    wire [16:0]  quant_qx;
    wire [16:0]  quant_qy;
    wire [23:0]  quant_qz;
    wire [5:0]   quant_tile_x;
    wire [4:0]   quant_tile_y;
    wire [159:0] quant_attr;
    wire [15:0]  quant_side;
    wire         quant_busy;
    wire         strip_valid;
    wire         strip_first;
    wire         strip_last;
    wire [13:0]  strip_prim_id;
    wire [16:0]  strip_qx;
    wire [16:0]  strip_qy;
    wire [23:0]  strip_qz;
    wire [159:0] strip_attr;
    wire [47:0]  rec_fields;
    wire         strip_busy;
    wire         code_valid;
    wire         code_first;
    wire         code_last;
    wire [231:0] code_bits;
    wire [7:0]   code_length;
    wire         code_busy;
    wire [1:0]   line_load;
    wire [119:0] line_payload0;
    wire [119:0] line_payload1;
    wire [127:0] line_flip;
    wire [1:0]   wr_line_valid;
    wire         wr_line_ready;
    wire [14:0]  wr_line_num;
    wire [127:0] wr_line_word0;
    wire [127:0] wr_line_word1;
    wire         wr_rec_valid;
    wire         wr_rec_ready;
    wire [62:0]  wr_rec_data;
    wire [4:0]   wr_rec_lines;
    wire         wr_busy;
    wire [1:0]   line_write;
    wire [1:0]   spill_push;
    wire [3:0]   queue_ready;
    wire [3:0]   queue_pending;
    wire [59:0]  queue_oldest_line;
    wire         spill_room;
    wire         spill_oldest_valid;
    wire [14:0]  spill_oldest_line;
    wire         write_fail_valid;
    wire [14:0]  write_fail_line;
    wire [2:0]   write_fail_length;
    wire         record_write_valid;
    wire [9:0]   record_write_number;
    wire [62:0]  record_write_data;
    wire         failed_write_valid;
    wire [9:0]   failed_write_number;
    wire         retire_rd_valid;
    wire         retire_rd_pair;
    wire [6:0]   retire_rd_row;
    wire [63:0]  retire_rd_data0;
    wire [63:0]  retire_rd_data1;
    wire [1:0]   lr_spilled;
    wire         refill_request_valid;
    wire [14:0]  refill_request_line;
    wire [2:0]   refill_request_length;
    wire         refill_request_ready;
    wire         refill_valid;
    wire [14:0]  refill_line;
    wire [127:0] refill_word;
    wire         refill_ready;
    wire         refill_done;
    wire [14:0]  refill_done_next;
    wire         refill_held;
    wire [14:0]  refill_held_line;
    wire [14:0]  line_tail;
    wire         refill_oldest_valid;
    wire [14:0]  refill_oldest_line;
    wire         direct_request_valid;
    wire [14:0]  direct_request_line;
    wire [2:0]   direct_request_length;
    wire         direct_request_ready;
    wire         staging_write;
    wire [14:0]  staging_line;
    wire [127:0] staging_word;
    wire         staging_error;
    wire         staging_last;
    wire         ring_idle;
    wire         l2_quiet;
    wire         rec_rd_valid;
    wire         rec_rd_pair;
    wire [6:0]   rec_rd_row;
    wire [63:0]  rec_rd_data0;
    wire [63:0]  rec_rd_data1;
    wire [9:0]   sm_tail;
    wire [9:0]   sm_committed;
    wire [14:0]  sm_committed_line;
    wire         sc_scan_active;
    wire [9:0]   sc_scan_pos;
    wire [1:0]   match_valid;
    wire [54:0]  match_entry0;
    wire [54:0]  match_entry1;
    wire [1:0]   match_pop;
    wire         end_valid;
    wire [14:0]  end_line;
    wire         end_pop;
    wire         scanner_busy;
    wire [1:0]   lr_valid;
    wire [14:0]  lr_line;
    wire [14:0]  lr_range_line;
    wire [1:0]   lr_ready;
    wire [1:0]   lr_rvalid;
    wire [14:0]  lr_rline0;
    wire [127:0] lr_rword0;
    wire [127:0] lr_rword1;
    wire [7:0]   lr_rcheck0;
    wire [7:0]   lr_rcheck1;
    wire [1:0]   lr_rerror;
    wire         pd_valid;
    wire [10:0]  pd_tile;
    wire         pd_last;
    wire [9:0]   pd_batch_end;
    wire [3:0]   chunk_free;
    wire [3:0]   desc_free;
    wire [1:0]   tag_valid;
    wire [1:0]   tag_last;
    wire         desc_record;
    wire [3:0]   desc_count_m1;
    wire [10:0]  desc_cuts;
    wire         desc_write_failed;
    wire         desc_pass_end;
    wire         fetcher_busy;
    wire [1:0]   decoded_valid;
    wire [115:0] decoded_data0;
    wire [115:0] decoded_data1;
    wire [1:0]   decoded_uncorrectable;
    wire         vertex_valid;
    wire         vertex_ready;
    wire [255:0] vertex_data;
    wire [15:0]  vertex_side;
    wire         vertex_pass_end;
    wire         vertex_error;
    wire         decompressor_busy;
    wire         output_busy;
    wire rd_busy;


    // Domain resets

    reset_sync u_core_reset (
        .clk           (clk_core),
        .reset_n_in    (rst_core_n),
        .test_mode     (test_mode),
        .hold          (l2_draining),
        .reset_request (core_reset_request),
        .ports_open    (core_ports_open),
        .logic_reset   (core_rst)
    );

    reset_sync u_l2_reset (
        .clk           (clk_core),
        .reset_n_in    (rst_l2_n),
        .test_mode     (test_mode),
        .hold          (1'b0),
        .reset_request (),
        .ports_open    (),
        .logic_reset   (l2_rst)
    );

    reset_sync u_ctrl_reset (
        .clk           (clk_ctrl),
        .reset_n_in    (rst_ctrl_n),
        .test_mode     (test_mode),
        .hold          (1'b0),
        .reset_request (),
        .ports_open    (ctrl_ports_open),
        .logic_reset   (ctrl_rst)
    );

    reset_sync u_fabric_reset (
        .clk           (clk_fabric),
        .reset_n_in    (rst_fabric_n),
        .test_mode     (test_mode),
        .hold          (1'b0),
        .reset_request (),
        .ports_open    (fabric_ports_open),
        .logic_reset   (fabric_rst)
    );

    // Configuration and commands

    // Write path

    vtx_in_slice u_vtx_in_slice (
        .clk          (clk_core),
        .rst          (core_rst),
        .test_enable  (scan_en),
        .ports_open   (core_ports_open),
        .vtx_in_valid (vtx_in_valid),
        .vtx_in_ready (vtx_in_ready),
        .vtx_in_data  (vtx_in_data),
        .vtx_in_side  (vtx_in_side),
        .advance      (advance),
        .out_valid    (slice_valid),
        .out_data     (slice_data),
        .out_side     (slice_side),
        .busy         (slice_busy)
    );

    position_quantizer u_position_quantizer (
        .clk            (clk_core),
        .rst            (core_rst),
        .test_enable    (scan_en),
        .advance        (advance),
        .cfg_tiles_x_m1 (cfg_tiles_x_m1),
        .cfg_tiles_y_m1 (cfg_tiles_y_m1),
        .cfg_tile_shift (cfg_tile_shift),
        .in_valid       (slice_valid),
        .in_data        (slice_data),
        .in_side        (slice_side),
        .out_valid      (quant_valid),
        .out_qx         (quant_qx),
        .out_qy         (quant_qy),
        .out_qz         (quant_qz),
        .out_tile_x     (quant_tile_x),
        .out_tile_y     (quant_tile_y),
        .out_attr       (quant_attr),
        .out_side       (quant_side),
        .busy           (quant_busy)
    );

    strip_assembler u_strip_assembler (
        .clk            (clk_core),
        .rst            (core_rst),
        .test_enable    (scan_en),
        .advance        (advance),
        .cfg_tiles_x_m1 (cfg_tiles_x_m1),
        .in_valid       (quant_valid),
        .in_qx          (quant_qx),
        .in_qy          (quant_qy),
        .in_qz          (quant_qz),
        .in_tile_x      (quant_tile_x),
        .in_tile_y      (quant_tile_y),
        .in_attr        (quant_attr),
        .in_side        (quant_side),
        .out_valid      (strip_valid),
        .out_first      (strip_first),
        .out_last       (strip_last),
        .out_prim_id    (strip_prim_id),
        .out_qx         (strip_qx),
        .out_qy         (strip_qy),
        .out_qz         (strip_qz),
        .out_attr       (strip_attr),
        .rec_fields     (rec_fields),
        .busy           (strip_busy)
    );

    delta_coder u_delta_coder (
        .clk         (clk_core),
        .rst         (core_rst),
        .test_enable (scan_en),
        .advance     (advance),
        .in_valid    (strip_valid),
        .in_first    (strip_first),
        .in_last     (strip_last),
        .in_prim_id  (strip_prim_id),
        .in_qx       (strip_qx),
        .in_qy       (strip_qy),
        .in_qz       (strip_qz),
        .in_attr     (strip_attr),
        .out_valid   (code_valid),
        .out_first   (code_first),
        .out_last    (code_last),
        .out_code    (code_bits),
        .out_length  (code_length),
        .busy        (code_busy)
    );

    line_packer u_line_packer (
        .clk               (clk_core),
        .rst               (core_rst),
        .test_enable       (scan_en),
        .advance           (advance),
        .in_valid          (code_valid),
        .in_first          (code_first),
        .in_last           (code_last),
        .in_code           (code_bits),
        .in_length         (code_length),
        .rec_fields        (rec_fields),
        .cmd_inject        (cmd_inject),
        .cmd_inject_double (cmd_inject_double),
        .cfg_inject_bit    (cfg_inject_bit),
        .line_load         (line_load),
        .line_payload0     (line_payload0),
        .line_payload1     (line_payload1),
        .line_flip         (line_flip),
        .wr_line_valid     (wr_line_valid),
        .wr_line_ready     (wr_line_ready),
        .wr_line_num       (wr_line_num),
        .wr_rec_valid      (wr_rec_valid),
        .wr_rec_ready      (wr_rec_ready),
        .wr_rec_data       (wr_rec_data),
        .wr_rec_lines      (wr_rec_lines),
        .upstream_busy     (slice_busy | quant_busy | strip_busy | code_busy),
        .wr_busy           (wr_busy)
    );

    secded_encoder u_secded_encoder0 (
        .clk         (clk_core),
        .rst         (core_rst),
        .test_enable (scan_en),
        .load        (line_load[0]),
        .payload     (line_payload0),
        .flip        (line_flip),
        .codeword    (wr_line_word0)
    );

    secded_encoder u_secded_encoder1 (
        .clk         (clk_core),
        .rst         (core_rst),
        .test_enable (scan_en),
        .load        (line_load[1]),
        .payload     (line_payload1),
        .flip        (128'd0),
        .codeword    (wr_line_word1)
    );

    // Storage
    // The line packer, space manager, ring store, L2 master, line fetcher,
    // tile scanner and vertex decompressor are mapped together with this
    // level. Their paths run through three or four of them in one cycle, and
    // kept apart they missed setup by 0.3 to 0.5 ns after placement.

    space_manager u_space_manager (
        .clk                   (clk_core),
        .rst                   (core_rst),
        .cfg_ring_log2         (cfg_ring_log2),
        .wr_line_valid         (wr_line_valid),
        .wr_line_ready         (wr_line_ready),
        .wr_line_num           (wr_line_num),
        .wr_rec_valid          (wr_rec_valid),
        .wr_rec_ready          (wr_rec_ready),
        .wr_rec_data           (wr_rec_data),
        .wr_rec_lines          (wr_rec_lines),
        .wr_busy               (wr_busy),
        .line_write            (line_write),
        .spill_push            (spill_push),
        .queue_ready           (queue_ready),
        .queue_pending         (queue_pending),
        .queue_oldest_line     (queue_oldest_line),
        .spill_room            (spill_room),
        .spill_oldest_valid    (spill_oldest_valid),
        .spill_oldest_line     (spill_oldest_line),
        .write_fail_valid      (write_fail_valid),
        .write_fail_line       (write_fail_line),
        .write_fail_length     (write_fail_length),
        .record_write_valid    (record_write_valid),
        .record_write_number   (record_write_number),
        .record_write_data     (record_write_data),
        .failed_write_valid    (failed_write_valid),
        .failed_write_number   (failed_write_number),
        .retire_rd_valid       (retire_rd_valid),
        .retire_rd_pair        (retire_rd_pair),
        .retire_rd_row         (retire_rd_row),
        .retire_rd_data0       (retire_rd_data0),
        .retire_rd_data1       (retire_rd_data1),
        .rec_rd_valid          (rec_rd_valid),
        .rec_rd_pair           (rec_rd_pair),
        .sm_tail               (sm_tail),
        .sm_committed          (sm_committed),
        .sm_committed_line     (sm_committed_line),
        .sc_scan_active        (sc_scan_active),
        .sc_scan_pos           (sc_scan_pos),
        .lr_line               (lr_range_line),
        .lr_spilled            (lr_spilled),
        .pd_valid              (pd_valid),
        .pd_tile               (pd_tile),
        .pd_last               (pd_last),
        .pd_batch_end          (pd_batch_end),
        .refill_request_valid  (refill_request_valid),
        .refill_request_line   (refill_request_line),
        .refill_request_length (refill_request_length),
        .refill_request_ready  (refill_request_ready),
        .refill_done           (refill_done),
        .refill_done_next      (refill_done_next),
        .line_tail             (line_tail),
        .refill_oldest_valid   (refill_oldest_valid),
        .refill_oldest_line    (refill_oldest_line),
        .refill_held           (refill_held),
        .refill_held_line      (refill_held_line),
        .rd_busy               (rd_busy),
        .storage_quiet         (ring_idle & l2_quiet),
        .tile_emit_idle        (tile_emit_idle),
        .tile_store_full       (tile_store_full),
        .sm_status             (sm_status)
    );

    ring_store u_ring_store (
        .clk                   (clk_core),
        .rst                   (core_rst),
        .line_offer            (wr_line_valid),
        .line_write            (line_write),
        .wr_line_num           (wr_line_num),
        .wr_line_word0         (wr_line_word0),
        .wr_line_word1         (wr_line_word1),
        .queue_ready           (queue_ready),
        .queue_pending         (queue_pending),
        .queue_oldest_line     (queue_oldest_line),
        .refill_valid          (refill_valid),
        .refill_line           (refill_line),
        .refill_word           (refill_word),
        .refill_ready          (refill_ready),
        .refill_done           (refill_done),
        .refill_done_next      (refill_done_next),
        .refill_held           (refill_held),
        .refill_held_line      (refill_held_line),
        .line_tail             (line_tail),
        .lr_valid              (lr_valid),
        .lr_line               (lr_line),
        .lr_spilled            (lr_spilled),
        .lr_ready              (lr_ready),
        .lr_rvalid             (lr_rvalid),
        .lr_rline0             (lr_rline0),
        .lr_rword0             (lr_rword0),
        .lr_rword1             (lr_rword1),
        .lr_rcheck0            (lr_rcheck0),
        .lr_rcheck1            (lr_rcheck1),
        .lr_rerror             (lr_rerror),
        .direct_request_valid  (direct_request_valid),
        .direct_request_line   (direct_request_line),
        .direct_request_length (direct_request_length),
        .direct_request_ready  (direct_request_ready),
        .spill_oldest_valid    (spill_oldest_valid),
        .spill_oldest_line     (spill_oldest_line),
        .staging_write         (staging_write),
        .staging_line          (staging_line),
        .staging_word          (staging_word),
        .staging_error         (staging_error),
        .staging_last          (staging_last),
        .pd_valid              (pd_valid),
        .idle                  (ring_idle)
    );

    record_store u_record_store (
        .clk                 (clk_core),
        .rst                 (core_rst),
        .rec_rd_valid        (rec_rd_valid),
        .rec_rd_pair         (rec_rd_pair),
        .rec_rd_row          (rec_rd_row),
        .rec_rd_data0        (rec_rd_data0),
        .rec_rd_data1        (rec_rd_data1),
        .retire_rd_valid     (retire_rd_valid),
        .retire_rd_pair      (retire_rd_pair),
        .retire_rd_row       (retire_rd_row),
        .retire_rd_data0     (retire_rd_data0),
        .retire_rd_data1     (retire_rd_data1),
        .record_write_valid  (record_write_valid),
        .record_write_number (record_write_number),
        .record_write_data   (record_write_data),
        .failed_write_valid  (failed_write_valid),
        .failed_write_number (failed_write_number)
    );

    l2_master u_l2_master (
        .clk                   (clk_core),
        .rst                   (l2_rst),
        .drain_request         (core_reset_request),
        .draining              (l2_draining),
        .cfg_ring_base         (cfg_ring_base),
        .cfg_ring_log2         (cfg_ring_log2),
        .spill_push            (spill_push),
        .wr_line_num           (wr_line_num),
        .wr_line_word0         (wr_line_word0),
        .wr_line_word1         (wr_line_word1),
        .spill_room            (spill_room),
        .spill_oldest_valid    (spill_oldest_valid),
        .spill_oldest_line     (spill_oldest_line),
        .write_fail_valid      (write_fail_valid),
        .write_fail_line       (write_fail_line),
        .write_fail_length     (write_fail_length),
        .refill_request_valid  (refill_request_valid),
        .refill_request_line   (refill_request_line),
        .refill_request_length (refill_request_length),
        .refill_request_ready  (refill_request_ready),
        .refill_valid          (refill_valid),
        .refill_line           (refill_line),
        .refill_word           (refill_word),
        .refill_ready          (refill_ready),
        .direct_request_valid  (direct_request_valid),
        .direct_request_line   (direct_request_line),
        .direct_request_length (direct_request_length),
        .direct_request_ready  (direct_request_ready),
        .staging_write         (staging_write),
        .staging_line          (staging_line),
        .staging_word          (staging_word),
        .staging_error         (staging_error),
        .staging_last          (staging_last),
        .refill_oldest_valid   (refill_oldest_valid),
        .refill_oldest_line    (refill_oldest_line),
        .l2_error              (l2_error),
        .quiet                 (l2_quiet),
        .l2_awvalid            (l2_awvalid),
        .l2_awready            (l2_awready),
        .l2_awaddr             (l2_awaddr),
        .l2_awlen              (l2_awlen),
        .l2_wvalid             (l2_wvalid),
        .l2_wready             (l2_wready),
        .l2_wdata              (l2_wdata),
        .l2_wstrb              (l2_wstrb),
        .l2_wlast              (l2_wlast),
        .l2_bvalid             (l2_bvalid),
        .l2_bready             (l2_bready),
        .l2_bresp              (l2_bresp),
        .l2_arvalid            (l2_arvalid),
        .l2_arready            (l2_arready),
        .l2_araddr             (l2_araddr),
        .l2_arlen              (l2_arlen),
        .l2_rvalid             (l2_rvalid),
        .l2_rready             (l2_rready),
        .l2_rdata              (l2_rdata),
        .l2_rresp              (l2_rresp),
        .l2_rlast              (l2_rlast)
    );

    // Read path

    tile_scanner #(
        .READ_LANES (READ_LANES)
    ) u_tile_scanner (
        .clk               (clk_core),
        .rst               (core_rst),
        .ports_open        (core_ports_open),
        .tile_req_valid    (tile_req_valid),
        .tile_req_ready    (tile_req_ready),
        .tile_req_data     (tile_req_data),
        .sm_tail           (sm_tail),
        .sm_committed      (sm_committed),
        .sm_committed_line (sm_committed_line),
        .rec_rd_valid      (rec_rd_valid),
        .rec_rd_pair       (rec_rd_pair),
        .rec_rd_row        (rec_rd_row),
        .rec_rd_data0      (rec_rd_data0),
        .rec_rd_data1      (rec_rd_data1),
        .sc_scan_active    (sc_scan_active),
        .sc_scan_pos       (sc_scan_pos),
        .mq_valid          (match_valid),
        .mq_entry0         (match_entry0),
        .mq_entry1         (match_entry1),
        .mq_pop            (match_pop),
        .eq_valid          (end_valid),
        .eq_line           (end_line),
        .eq_pop            (end_pop),
        .busy              (scanner_busy)
    );

    line_fetcher #(
        .READ_LANES (READ_LANES)
    ) u_line_fetcher (
        .clk             (clk_core),
        .rst             (core_rst),
        .mq_valid        (match_valid),
        .mq_entry0       (match_entry0),
        .mq_entry1       (match_entry1),
        .mq_pop          (match_pop),
        .eq_valid        (end_valid),
        .eq_line         (end_line),
        .eq_pop          (end_pop),
        .lr_valid        (lr_valid),
        .lr_line         (lr_line),
        .lr_range_line   (lr_range_line),
        .lr_ready        (lr_ready),
        .pd_valid        (pd_valid),
        .pd_tile         (pd_tile),
        .pd_last         (pd_last),
        .pd_batch_end    (pd_batch_end),
        .chunk_free      (chunk_free),
        .desc_free       (desc_free),
        .lt_valid        (tag_valid),
        .lt_last         (tag_last),
        .dp_record       (desc_record),
        .dp_count_m1     (desc_count_m1),
        .dp_cuts         (desc_cuts),
        .dp_write_failed (desc_write_failed),
        .dp_pass_end     (desc_pass_end),
        .busy            (fetcher_busy)
    );

    secded_decoder #(
        .LANE (0)
    ) u_secded_decoder0 (
        .clk               (clk_core),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .in_valid          (lr_rvalid[0]),
        .in_word           (lr_rword0),
        .in_check          (lr_rcheck0),
        .in_line           (lr_rline0),
        .in_error          (lr_rerror[0]),
        .out_valid         (decoded_valid[0]),
        .out_data          (decoded_data0),
        .out_uncorrectable (decoded_uncorrectable[0]),
        .ecc_corrected     (ecc_corrected[0]),
        .ecc_uncorrectable (ecc_uncorrectable[0])
    );

    generate
        if (READ_LANES == 2) begin : g_second_lane
            secded_decoder #(
                .LANE (1)
            ) u_secded_decoder1 (
                .clk               (clk_core),
                .rst               (core_rst),
                .scan_en           (scan_en),
                .in_valid          (lr_rvalid[1]),
                .in_word           (lr_rword1),
                .in_check          (lr_rcheck1),
                .in_line           (lr_rline0),
                .in_error          (lr_rerror[1]),
                .out_valid         (decoded_valid[1]),
                .out_data          (decoded_data1),
                .out_uncorrectable (decoded_uncorrectable[1]),
                .ecc_corrected     (ecc_corrected[1]),
                .ecc_uncorrectable (ecc_uncorrectable[1])
            );
        end else begin : g_one_lane
            assign decoded_valid[1] = 1'b0;
            assign decoded_data1 = 116'd0;
            assign decoded_uncorrectable[1] = 1'b0;
            assign ecc_corrected[1] = 1'b0;
            assign ecc_uncorrectable[1] = 1'b0;
        end
    endgenerate

    vertex_decompressor #(
        .READ_LANES (READ_LANES)
    ) u_vertex_decompressor (
        .clk              (clk_core),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .in_valid         (tag_valid),
        .in_last          (tag_last),
        .in_data0         (decoded_data0),
        .in_data1         (decoded_data1),
        .in_uncorrectable (decoded_uncorrectable),
        .dp_record        (desc_record),
        .dp_count_m1      (desc_count_m1),
        .dp_cuts          (desc_cuts),
        .dp_write_failed  (desc_write_failed),
        .dp_pass_end      (desc_pass_end),
        .chunk_free       (chunk_free),
        .desc_free        (desc_free),
        .vd_valid         (vertex_valid),
        .vd_ready         (vertex_ready),
        .vd_data          (vertex_data),
        .vd_side          (vertex_side),
        .vd_pass_end      (vertex_pass_end),
        .vd_error         (vertex_error),
        .busy             (decompressor_busy)
    );

    setup_out_slice u_setup_out_slice (
        .clk                (clk_core),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .ports_open         (core_ports_open),
        .in_valid           (vertex_valid),
        .in_ready           (vertex_ready),
        .in_data            (vertex_data),
        .in_side            (vertex_side),
        .in_pass_end        (vertex_pass_end),
        .in_error           (vertex_error),
        .setup_out_valid    (setup_out_valid),
        .setup_out_ready    (setup_out_ready),
        .setup_out_data     (setup_out_data),
        .setup_out_side     (setup_out_side),
        .setup_out_pass_end (setup_out_pass_end),
        .setup_out_error    (setup_out_error),
        .busy               (output_busy)
    );

    assign rd_busy = scanner_busy | fetcher_busy | decompressor_busy | output_busy;

    // Registers
    reg_block u_reg_block (
        .clk_core          (clk_core),
        .clk_ctrl          (clk_ctrl),
        .rst_core          (core_rst),
        .rst_ctrl          (ctrl_rst),
        .ctrl_ports_open   (ctrl_ports_open),
        .cfg_awvalid       (cfg_awvalid),
        .cfg_awready       (cfg_awready),
        .cfg_awaddr        (cfg_awaddr),
        .cfg_wvalid        (cfg_wvalid),
        .cfg_wready        (cfg_wready),
        .cfg_wdata         (cfg_wdata),
        .cfg_wstrb         (cfg_wstrb),
        .cfg_bvalid        (cfg_bvalid),
        .cfg_bready        (cfg_bready),
        .cfg_bresp         (cfg_bresp),
        .cfg_arvalid       (cfg_arvalid),
        .cfg_arready       (cfg_arready),
        .cfg_araddr        (cfg_araddr),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rready        (cfg_rready),
        .cfg_rdata         (cfg_rdata),
        .cfg_rresp         (cfg_rresp),
        .cfg_irq           (cfg_irq),
        .sm_status         (sm_status),
        .emit_idle         (tile_emit_idle),
        .store_full        (tile_store_full),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .l2_error          (l2_error),
        .cfg_ring_base     (cfg_ring_base),
        .cfg_ring_log2     (cfg_ring_log2),
        .cfg_tiles_x_m1    (cfg_tiles_x_m1),
        .cfg_tiles_y_m1    (cfg_tiles_y_m1),
        .cfg_tile_shift    (cfg_tile_shift),
        .cmd_clear         (cmd_clear),
        .cmd_inject        (cmd_inject),
        .cmd_inject_double (cmd_inject_double),
        .cfg_inject_bit    (cfg_inject_bit)
    );

    // Fabric pass-through
    fabric_pipeline u_fabric_pipeline (
        .clk              (clk_fabric),
        .rst              (fabric_rst),
        .ports_open       (fabric_ports_open),
        .scan_en          (scan_en),
        .fabric_in_valid  (fabric_in_valid),
        .fabric_in_data   (fabric_in_data),
        .fabric_out_valid (fabric_out_valid),
        .fabric_out_data  (fabric_out_data)
    );

    // Scan chains are stitched by the flow
    assign scan_out = 16'd0;

endmodule
