--- a/tb/floe_gso_tb.sv
+++ b/tb/floe_gso_tb.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h24;
   localparam logic [7:0] REG_COMMAND = 8'h28;
   localparam logic [7:0] REG_INJECT_BIT = 8'h2C;
-  localparam logic [31:0] ID_VALUE = 32'h4753_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4753_0002;
   localparam logic [31:0] TILES_RESET = 32'h0001_1F3F;
   localparam logic [31:0] STATUS_IDLE = 32'h0001_0000;
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -204,6 +204,7 @@
 
   // Run settings
   string test_name;
+  string then_name;
   int traffic_seed;
   real period_ns = 0.9434;
   real ctrl_delay_ns = 0.05;
@@ -540,6 +541,21 @@
   logic [287:0] fabric_history_data [FABRIC_HISTORY];
   int fabric_beats_checked;
 
+  // Corrected-error interrupt
+  localparam int TRACE_CYCLES = 40;
+  localparam int SWEEP_TILES = 64;
+  localparam int SATURATION_RECORDS = 10;
+  localparam int COUNTER_MAX = 65535;
+  bit irq_trace [TRACE_CYCLES];
+  int sweep_record;
+  int sweep_tiles [SWEEP_TILES];
+  int sweep_tile_count;
+  int sweep_next;
+  int sweep_accept_delay;
+  int sweep_rise;
+  int corrected_expected;
+  int tile_weight [TILE_COUNT];
+
   // Report and stop
 
   task automatic dump_state();
@@ -621,7 +637,7 @@
     string base;
     int first;
     int total;
-    base = {"tests/cases/", test_name};
+    base = {"tests/cases/", test_name == "irq_corrected" ? "ring_full" : test_name};
     for (int i = 0; i < CONFIG_WORDS; i++) case_config[i] = 0;
     $readmemh({base, "_config.hex"}, case_config);
     case_vertices = case_config[0];
@@ -1933,7 +1949,7 @@
       REG_RING_BASE: return 32'hFFFF_F000;
       REG_RING_SIZE: return 32'h0000_0007;
       REG_TILES: return 32'h0003_1F3F;
-      REG_IRQ_ENABLE: return 32'h0000_0003;
+      REG_IRQ_ENABLE: return 32'h0000_0007;
       REG_INJECT_BIT: return 32'h0000_007F;
       default: return 32'h0;
     endcase
@@ -2807,7 +2823,7 @@
                     "L2_ERRORS counts every response other than OKAY");
     checks++;
     if (l2_error_responses == 0) fail("the L2 model gave no error response");
-    expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.L2 after L2 errors");
+    expect_register(REG_IRQ_STATUS, 32'h6, 32'h2, "IRQ_STATUS.L2 after L2 errors, and no corrected line");
     expect_irq(1, "IRQ_STATUS.L2 enabled");
     if (l2_poison_reads > 0) begin
       read_register(REG_ECC_UNCORRECTABLE, value);
@@ -2815,7 +2831,7 @@
       if (value == 0) fail("a stale line from L2 (wrong lap) was not counted as uncorrectable");
     end
     write_register(REG_IRQ_STATUS, 32'h2);
-    expect_register(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS.L2 cleared by writing one");
+    expect_register(REG_IRQ_STATUS, 32'h6, 32'h0, "IRQ_STATUS.L2 cleared by writing one");
     expect_irq(0, "IRQ_STATUS cleared");
     progress($sformatf("%0d L2 error responses, %0d stale line reads", l2_error_responses, l2_poison_reads));
   endtask
@@ -2891,13 +2907,20 @@
       expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF, uncorrectable,
                       $sformatf("ECC_UNCORRECTABLE after bits %0d and %0d", bit_index, (bit_index + 1) % 128));
       if (double_error) begin
-        expect_register(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS.UNCORRECTABLE");
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS.UNCORRECTABLE alone");
         expect_irq(1, "uncorrectable line with IRQ_ENABLE[0]");
         write_register(REG_IRQ_STATUS, 32'h0);
-        expect_register(REG_IRQ_STATUS, 32'h3, 32'h1, "writing zero leaves IRQ_STATUS");
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "writing zero leaves IRQ_STATUS");
         write_register(REG_IRQ_STATUS, 32'h1);
-        expect_register(REG_IRQ_STATUS, 32'h3, 32'h0, "writing one clears IRQ_STATUS");
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "writing one clears IRQ_STATUS");
         expect_irq(0, "IRQ_STATUS cleared");
+      end else begin
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS.CORRECTED alone");
+        expect_irq(0, "corrected line with IRQ_ENABLE[2] clear");
+        write_register(REG_IRQ_STATUS, 32'h3);
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h4, "writing one to the other bits leaves IRQ_STATUS.CORRECTED");
+        write_register(REG_IRQ_STATUS, 32'h4);
+        expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "writing one clears IRQ_STATUS.CORRECTED");
       end
       if (double_error)
         progress($sformatf("bits %0d and %0d flipped: %0d corrected, %0d uncorrectable", bit_index, (bit_index + 1) % 128,
@@ -2906,11 +2929,12 @@
         progress($sformatf("bit %0d flipped: %0d corrected, %0d uncorrectable", bit_index, corrected, uncorrectable));
     end
 
-    // Clear the counters
+    // Clear the counters, which raises no interrupt cause
     write_register(REG_COMMAND, 32'h1);
     core_cycles(8);
     expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "COMMAND clear");
     expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "COMMAND clear");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after COMMAND clear");
     read_register(REG_COMMAND, value);
   endtask
 
@@ -3048,11 +3072,14 @@
     enqueue_pass(tiles_columns * tiles_rows - 1, 1);
     wait_passes(4000);
     expect_register(REG_ECC_CORRECTED, 32'hFFFF, 1, "corrected line before the core reset");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED before the core reset");
+    write_register(REG_IRQ_STATUS, 32'h4);
 
     // Reset in mid-traffic while write bursts are in flight
     emit_to(first);
     wait_emitted(60000);
     core_reset(first, 60, 0, 1);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS after the core reset cleared ECC_CORRECTED");
     progress("epoch 1");
 
     // A short reset pulse while reads wait for slow responses
@@ -3110,7 +3137,7 @@
     l2_latency_max = 20;
     write_register(REG_IRQ_ENABLE, 32'h1);
 
-    // An uncorrectable line raises cfg_irq before the reset
+    // An uncorrectable line raises cfg_irq before the reset, and a corrected line sets IRQ_STATUS.CORRECTED
     emit_to(1);
     wait_emitted(2000);
     wait_emit_idle();
@@ -3118,6 +3145,12 @@
     write_register(REG_COMMAND, 32'h4);
     core_cycles(8);
     primitive_error_all[1] = 1;
+    emit_to(2);
+    wait_emitted(2000);
+    wait_emit_idle();
+    write_register(REG_INJECT_BIT, 30);
+    write_register(REG_COMMAND, 32'h2);
+    core_cycles(8);
     emit_to(40);
     wait_emitted(4000);
     wait_emit_idle();
@@ -3127,6 +3160,8 @@
     for (int i = 0; i < plan_count; i++) enqueue_pass(plan_tile[i], 0);
     wait_passes(20000);
     expect_irq(1, "uncorrectable line");
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "corrected line before rst_ctrl_n");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS before rst_ctrl_n");
 
     // The first record stays in use, so the core keeps its configuration through the reset
     emit_gap_percent = 40;
@@ -3425,20 +3460,23 @@
     tiler_batch(32, 1, 2);
     wait_passes(10000);
     expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "double error counted once");
-    expect_register(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS.UNCORRECTABLE");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS.UNCORRECTABLE alone");
     expect_irq(0, "IRQ_ENABLE is zero");
     write_register(REG_IRQ_ENABLE, 32'h2);
     expect_irq(0, "only IRQ_ENABLE.L2 set");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(0, "only IRQ_ENABLE.CORRECTED set");
     write_register(REG_IRQ_ENABLE, 32'h1);
     expect_irq(1, "IRQ_ENABLE.UNCORRECTABLE set");
-    write_register(REG_IRQ_STATUS, 32'h2);
-    expect_irq(1, "writing one to the other bit");
+    write_register(REG_IRQ_STATUS, 32'h6);
+    expect_irq(1, "writing one to the other bits");
     write_register(REG_IRQ_STATUS, 32'h1);
     expect_irq(0, "IRQ_STATUS cleared");
-    expect_register(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS cleared");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared");
     write_register(REG_COMMAND, 32'h1);
     core_cycles(8);
     expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "COMMAND clear");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear raises no cause");
     read_register(REG_COMMAND, value);
     wait_block_idle();
     expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0003_0000, "STATUS of an idle block");
@@ -3452,6 +3490,467 @@
     fabric_percent = 60;
   endtask
 
+  // Corrected-error interrupt
+
+  task automatic run_irq_corrected();
+    int first;
+    first = primitives_done;
+    tiler_close_on_full = 0;
+    sweep_accept_delay = -1;
+    sweep_rise = -1;
+
+    // Ring of 2,048 lines, so that the last part can spill to L2
+    wait_block_idle();
+    write_register(REG_RING_SIZE, 1);
+    core_ring_lines = 2048;
+    core_cycles(8);
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED before the corrected lines");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 0, "IRQ_STATUS before the corrected lines");
+    corrected_expected = 0;
+    irq_enable_strobes();
+    irq_sweep(first);
+    irq_saturation(first + 1, SATURATION_RECORDS);
+    irq_all_causes(first + 1 + SATURATION_RECORDS);
+  endtask
+
+  task automatic strobe_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
+    logic [1:0] response;
+    cfg_write(address, data, strobe, response);
+    checks++;
+    if (response != RESP_OKAY) fail($sformatf("write of %h with strobes %b to register %h answered %b", data, strobe, address, response));
+    shadow_write(address, data, strobe);
+  endtask
+
+  task automatic irq_enable_strobes();
+    progress("ID and IRQ_ENABLE[2] with byte strobes");
+    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h4753_0002, "ID of release 1.1");
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    strobe_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE written without strobe 0");
+    strobe_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC, 4'b0001);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE[2] alone through strobe 0");
+    strobe_write(REG_IRQ_ENABLE, 32'h0000_0003, 4'b0001);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE[2] cleared through strobe 0");
+    strobe_write(REG_IRQ_ENABLE, 32'h0000_0000, 4'b1110);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE kept without strobe 0");
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7, "IRQ_ENABLE is three bits wide");
+  endtask
+
+  // Split a trace of cfg_irq into leading highs, then lows, then highs, and fail on any other shape
+  task automatic trace_shape(input string what, output int highs, output int lows, output int after);
+    int i;
+    i = 0;
+    while (i < TRACE_CYCLES && irq_trace[i]) i++;
+    highs = i;
+    while (i < TRACE_CYCLES && !irq_trace[i]) i++;
+    lows = i - highs;
+    while (i < TRACE_CYCLES && irq_trace[i]) i++;
+    after = i - highs - lows;
+    checks++;
+    if (i != TRACE_CYCLES) fail($sformatf("%s: cfg_irq changed more than twice in %0d control cycles", what, TRACE_CYCLES));
+  endtask
+
+  // Offer the next pass over the sweep record and trace cfg_irq from the control edge that starts the
+  // trial. With clear set, IRQ_STATUS.CORRECTED is written offset control edges after the pass is
+  // offered, or before it for a negative offset.
+  task automatic sweep_pass(input bit clear, input int offset);
+    int tile;
+    int offered;
+    int pass_delay;
+    int write_delay;
+    int delay;
+    logic [1:0] response;
+    checks++;
+    if (sweep_next >= sweep_tile_count) fail("the sweep record has no tile left for another pass");
+    tile = sweep_tiles[sweep_next];
+    sweep_next++;
+    pass_delay = offset < 0 ? -offset : 0;
+    write_delay = offset < 0 ? 0 : offset;
+    wait_passes(4000);
+    core_cycles(20);
+    @(posedge clk_ctrl);
+    fork
+      begin
+        repeat (pass_delay) @(posedge clk_ctrl);
+        offered = core_now;
+        enqueue_pass(tile, 0);
+      end
+      begin
+        if (clear) begin
+          repeat (write_delay) @(posedge clk_ctrl);
+          cfg_write(REG_IRQ_STATUS, 32'h4, 4'h1, response);
+          checks++;
+          if (response != RESP_OKAY) fail("write one to clear IRQ_STATUS.CORRECTED answered an error");
+        end
+      end
+      for (int i = 0; i < TRACE_CYCLES; i++) begin
+        @(negedge clk_ctrl);
+        irq_trace[i] = cfg_irq;
+      end
+    join
+    wait_passes(4000);
+    if (primitive_holds(sweep_record, tile % tiles_columns, tile / tiles_columns)) corrected_expected++;
+
+    // The sweep needs the pass taken a fixed time after it is offered
+    delay = pass_edge[(pass_tail - 1) % PASS_SLOTS] - offered;
+    if (sweep_accept_delay < 0) sweep_accept_delay = delay;
+    checks++;
+    if (delay != sweep_accept_delay)
+      fail($sformatf("sweep pass taken %0d cycles after it was offered, earlier ones %0d", delay, sweep_accept_delay));
+  endtask
+
+  // Pass with IRQ_STATUS.CORRECTED clear and IRQ_ENABLE[2] set: cfg_irq must rise as many control
+  // cycles after the pass is offered as at the first such pass
+  task automatic sweep_rearm(input string what);
+    int highs;
+    int lows;
+    int after;
+    sweep_pass(0, 0);
+    trace_shape(what, highs, lows, after);
+    checks++;
+    if (highs != 0 || after == 0) fail($sformatf("%s: cfg_irq did not rise from low after a corrected line", what));
+    if (sweep_rise < 0) sweep_rise = lows;
+    if (lows != sweep_rise)
+      fail($sformatf("%s: cfg_irq rose %0d control cycles after the pass was offered, at the first pass %0d", what, lows,
+                     sweep_rise));
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, what);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, what);
+  endtask
+
+  task automatic irq_sweep(input int record);
+    int highs;
+    int lows;
+    int after;
+    int fall;
+    int centre;
+    int kept;
+    int previous_lows;
+    int first_cleared;
+    logic [31:0] status;
+    logic [1:0] response;
+    sweep_record = record;
+
+    // One record with one corrected line, read once by each pass over its box
+    progress($sformatf("record %0d with one corrected line", record));
+    write_register(REG_IRQ_ENABLE, 32'h3);
+    write_register(REG_INJECT_BIT, 50);
+    write_register(REG_COMMAND, 32'h2);
+    core_cycles(8);
+    emit_to(record + 1);
+    wait_emitted(4000);
+    wait_emit_idle();
+    sweep_tile_count = 0;
+    for (int y = primitive_y0(record); y <= primitive_y1(record); y++)
+      for (int x = primitive_x0(record); x <= primitive_x1(record); x++)
+        if (sweep_tile_count < SWEEP_TILES) begin
+          sweep_tiles[sweep_tile_count] = y * tiles_columns + x;
+          sweep_tile_count++;
+        end
+    sweep_next = 0;
+
+    // Raised once, with IRQ_ENABLE[2] clear no interrupt
+    sweep_pass(0, 0);
+    trace_shape("corrected line with IRQ_ENABLE[2] clear", highs, lows, after);
+    checks++;
+    if (highs != 0 || after != 0) fail("cfg_irq rose for a corrected line with IRQ_ENABLE[2] clear");
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "one corrected line");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED alone after one corrected line");
+    write_register(REG_IRQ_ENABLE, 32'h7);
+    expect_irq(1, "IRQ_ENABLE[2] set with IRQ_STATUS.CORRECTED");
+    write_register(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(0, "IRQ_ENABLE[2] cleared again");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "IRQ_ENABLE[2] alone");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    expect_irq(0, "IRQ_STATUS.CORRECTED cleared by writing one");
+    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS.CORRECTED stays clear with no new corrected line");
+
+    // Rise after a pass, and fall after a clear alone
+    progress("timing of the rise and of the clear");
+    sweep_rearm("corrected line with IRQ_ENABLE[2] set");
+    @(posedge clk_ctrl);
+    fork
+      cfg_write(REG_IRQ_STATUS, 32'h4, 4'h1, response);
+      for (int i = 0; i < TRACE_CYCLES; i++) begin
+        @(negedge clk_ctrl);
+        irq_trace[i] = cfg_irq;
+      end
+    join
+    trace_shape("write one to clear IRQ_STATUS.CORRECTED", highs, lows, after);
+    checks++;
+    if (highs == 0 || lows == 0 || after != 0) fail("cfg_irq did not fall once after IRQ_STATUS.CORRECTED was cleared");
+    fall = highs;
+    centre = sweep_rise - fall;
+    progress($sformatf("cfg_irq rises %0d control cycles after a pass is offered and falls %0d after a clear is offered",
+                       sweep_rise, fall));
+
+    // The specification gives no delay from a corrected line to ECC_CORRECTED, so the clear is swept
+    // across the increase one control edge at a time instead. A clear before the increase drops cfg_irq
+    // for as many cycles as it is early, and a clear after it drops cfg_irq for good. The clear at the
+    // edge of the increase must leave the bit set, which shows as exactly one trial between the two in
+    // which cfg_irq never falls.
+    kept = 0;
+    previous_lows = -1;
+    first_cleared = 0;
+    for (int offset = centre - 3; offset <= centre + 3; offset++) begin
+      read_register(REG_IRQ_STATUS, status);
+      if (!status[2]) sweep_rearm("corrected line before a sweep trial");
+      sweep_pass(1, offset);
+      trace_shape($sformatf("clear offered %0d control cycles after the pass", offset), highs, lows, after);
+      read_register(REG_IRQ_STATUS, status);
+      expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "corrected line of a sweep trial");
+      checks++;
+      if (highs == 0) fail($sformatf("clear offset %0d: cfg_irq low before the trial", offset));
+      if (lows == 0) begin
+        progress($sformatf("clear offset %0d: cfg_irq stays high, IRQ_STATUS %h", offset, status));
+        if (status != 32'h4) fail($sformatf("clear offset %0d: cfg_irq stayed high but IRQ_STATUS reads %h", offset, status));
+        if (kept > 0 || first_cleared) fail($sformatf("clear offset %0d: cfg_irq stayed high out of order", offset));
+        if (previous_lows != 1) fail($sformatf("clear offset %0d: cfg_irq stayed high, but the trial before dropped it for %0d cycles",
+                                               offset, previous_lows));
+        kept++;
+      end else if (after > 0) begin
+        progress($sformatf("clear offset %0d: cfg_irq low for %0d control cycles, IRQ_STATUS %h", offset, lows, status));
+        if (status != 32'h4) fail($sformatf("clear offset %0d: corrected line after the clear left IRQ_STATUS %h", offset, status));
+        if (kept > 0 || first_cleared) fail($sformatf("clear offset %0d: clear before the increase after a later one", offset));
+        if (previous_lows > 0 && lows != previous_lows - 1)
+          fail($sformatf("clear offset %0d: cfg_irq low for %0d cycles after %0d in the trial before", offset, lows, previous_lows));
+      end else begin
+        progress($sformatf("clear offset %0d: cfg_irq falls and stays low, IRQ_STATUS %h", offset, status));
+        if (status != 32'h0) fail($sformatf("clear offset %0d: cfg_irq fell for good but IRQ_STATUS reads %h", offset, status));
+        if (kept == 0)
+          fail($sformatf("clear offset %0d: a clear after a trial with cfg_irq low for %0d cycle(s) cleared the bit, so a clear at the edge of the increase did not leave IRQ_STATUS.CORRECTED set",
+                         offset, previous_lows));
+        first_cleared = 1;
+      end
+      previous_lows = lows;
+    end
+    checks++;
+    if (kept != 1 || !first_cleared || previous_lows <= 0)
+      fail($sformatf("the sweep did not span the increase: %0d trials kept cfg_irq high", kept));
+
+    // COMMAND clear alone sets nothing, and the next corrected line raises the bit again
+    progress("COMMAND clear of the counters");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS cleared before COMMAND clear");
+    write_register(REG_COMMAND, 32'h1);
+    core_cycles(8);
+    corrected_expected = 0;
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "ECC_CORRECTED after COMMAND clear");
+    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear does not set IRQ_STATUS.CORRECTED");
+    expect_irq(0, "COMMAND clear with IRQ_ENABLE[2] set");
+    sweep_rearm("first corrected line after COMMAND clear");
+
+    // Close the batch
+    enqueue_pass(tiles_columns * tiles_rows - 1, 1);
+    wait_passes(4000);
+    if (primitive_holds(record, tiles_columns - 1, tiles_rows - 1)) corrected_expected++;
+    progress($sformatf("%0d passes over record %0d", sweep_next + 1, record));
+  endtask
+
+  // Corrected lines that the passes of one tile read from the saturation records
+  function automatic int pass_weight(input int low, input int high, input int tile);
+    int weight;
+    weight = 0;
+    for (int r = low; r < high; r++)
+      if (primitive_holds(r, tile % tiles_columns, tile / tiles_columns)) weight += primitive_count(r);
+    return weight;
+  endfunction
+
+  // Pass over each tile of a list, ECC_CORRECTED following the weights
+  task automatic send_weighted(input int from, input int to, input bit close);
+    for (int i = from; i < to; i++) begin
+      enqueue_pass(plan_tile[i], close && i == to - 1);
+      corrected_expected += tile_weight[plan_tile[i]];
+    end
+    wait_passes(120000);
+  endtask
+
+  task automatic irq_saturation(input int low, input int count);
+    int high;
+    int total;
+    int threshold;
+    int sum;
+    int crossing;
+    int start_edge;
+    bit done;
+    bit rose;
+    high = low + count;
+
+    // Each vertex of these records is written after its own single-bit injection, so that the first
+    // line it completes carries one flip. Each pass over a record then corrects one line per vertex.
+    progress($sformatf("records %0d to %0d with a corrected line per vertex", low, high - 1));
+    write_register(REG_COMMAND, 32'h1);
+    core_cycles(8);
+    corrected_expected = 0;
+    write_register(REG_IRQ_STATUS, 32'h7);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS before saturation");
+    checks++;
+    if (emit_next != primitive_first(low)) fail("the saturation records do not follow the sweep record");
+    total = 0;
+    for (int r = low; r < high; r++) begin
+      write_register(REG_INJECT_BIT, (9 + 13 * (r - low)) % 128);
+      for (int v = 0; v < primitive_count(r); v++) begin
+        write_register(REG_COMMAND, 32'h2);
+        core_cycles(4);
+        emit_limit = primitive_first(r) + v + 1;
+        wait_emitted(2000);
+        core_cycles(12);
+      end
+      wait_emit_idle();
+      total += primitive_count(r);
+    end
+
+    // Tiles that the most records hold, enough to pass saturation by two passes
+    for (int t = 0; t < tiles_columns * tiles_rows; t++) tile_weight[t] = pass_weight(low, high, t);
+    threshold = total;
+    do begin
+      threshold--;
+      sum = 0;
+      for (int t = 0; t < tiles_columns * tiles_rows; t++) if (tile_weight[t] >= threshold) sum += tile_weight[t];
+    end while (sum < COUNTER_MAX + 2 * total && threshold > 1);
+    plan_count = 0;
+    for (int t = 0; t < tiles_columns * tiles_rows; t++)
+      if (tile_weight[t] >= threshold) begin
+        plan_tile[plan_count] = t;
+        plan_count++;
+      end
+    sum = 0;
+    crossing = 0;
+    while (crossing < plan_count && sum + tile_weight[plan_tile[crossing]] < COUNTER_MAX) begin
+      sum += tile_weight[plan_tile[crossing]];
+      crossing++;
+    end
+    checks++;
+    if (crossing < 1 || crossing + 3 > plan_count) fail("the saturation records hold too few tiles");
+    plan_count = crossing + 3;
+    progress($sformatf("%0d passes of tiles holding at least %0d of %0d corrected lines, pass %0d reaches 0xFFFF", plan_count,
+                       threshold, total, crossing));
+    write_register(REG_IRQ_ENABLE, 32'h4);
+
+    // First pass alone: one corrected line per vertex of each record that holds the tile
+    start_edge = core_now;
+    send_weighted(0, 1, 0);
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "one corrected line per vertex after the first pass");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED after the first pass");
+
+    // Up to just below saturation
+    send_weighted(1, crossing, 0);
+    progress($sformatf("%0d corrected lines in %0d cycles", corrected_expected, core_now - start_edge));
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, corrected_expected, "ECC_CORRECTED below saturation");
+    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 0, "no uncorrectable line among the single flips");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED below saturation");
+    expect_irq(1, "IRQ_STATUS.CORRECTED with IRQ_ENABLE[2]");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    expect_irq(0, "IRQ_STATUS.CORRECTED cleared below saturation");
+
+    // The pass that reaches 0xFFFF raises the bit
+    send_weighted(crossing, crossing + 1, 0);
+    progress($sformatf("%0d corrected lines counted to a saturated ECC_CORRECTED", corrected_expected));
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, COUNTER_MAX, "ECC_CORRECTED saturated");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS.CORRECTED when ECC_CORRECTED saturates");
+    expect_irq(1, "saturation with IRQ_ENABLE[2]");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    expect_irq(0, "IRQ_STATUS.CORRECTED cleared at saturation");
+
+    // Later corrected lines raise nothing
+    sum = corrected_expected;
+    done = 0;
+    rose = 0;
+    fork
+      begin
+        send_weighted(crossing + 1, plan_count, 1);
+        done = 1;
+      end
+      while (!done) begin
+        @(negedge clk_ctrl);
+        if (cfg_irq) rose = 1;
+      end
+    join
+    checks++;
+    if (rose) fail("cfg_irq rose for corrected lines after ECC_CORRECTED saturated");
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, COUNTER_MAX, "ECC_CORRECTED stays saturated");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "no IRQ_STATUS.CORRECTED from a saturated counter");
+    progress($sformatf("%0d corrected lines after saturation raised nothing; %0d passes in %0d cycles",
+                       corrected_expected - sum, plan_count, core_now - start_edge));
+
+    // COMMAND clear of the saturated counter sets nothing either
+    write_register(REG_COMMAND, 32'h1);
+    core_cycles(8);
+    corrected_expected = 0;
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 0, "COMMAND clear of a saturated ECC_CORRECTED");
+    repeat (TRACE_CYCLES) @(posedge clk_ctrl);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "COMMAND clear of a saturated ECC_CORRECTED");
+  endtask
+
+  task automatic irq_all_causes(input int first);
+    int lines;
+    int spilled;
+    int last;
+    int tile;
+    bit clear;
+
+    // Double error in the first line of one record, single error in the first line of the next
+    progress($sformatf("uncorrectable line in record %0d, corrected line in record %0d", first, first + 1));
+    wait_block_idle();
+    write_register(REG_INJECT_BIT, 70);
+    write_register(REG_COMMAND, 32'h4);
+    core_cycles(8);
+    primitive_error_all[first % STREAM_PRIMITIVES] = 1;
+    emit_to(first + 1);
+    wait_emitted(4000);
+    wait_emit_idle();
+    write_register(REG_COMMAND, 32'h2);
+    core_cycles(8);
+
+    // Records from the one that passes 1,024 lines in use spill, and L2 answers every write with an error
+    lines = 0;
+    spilled = first;
+    while (lines + primitive_lines(spilled) <= 1024) begin
+      lines += primitive_lines(spilled);
+      spilled++;
+    end
+    last = spilled + 3;
+    tile = -1;
+    for (int t = 0; t < tiles_columns * tiles_rows && tile < 0; t++) begin
+      clear = primitive_holds(first, t % tiles_columns, t / tiles_columns) &&
+              primitive_holds(first + 1, t % tiles_columns, t / tiles_columns);
+      for (int r = spilled; r < last; r++) if (primitive_holds(r, t % tiles_columns, t / tiles_columns)) clear = 0;
+      if (clear) tile = t;
+    end
+    checks++;
+    if (tile < 0) fail("no tile holds both error records and none of the spilled ones");
+    progress($sformatf("records %0d to %0d spill with write errors, pass of tile %0d", spilled, last - 1, tile));
+    l2_write_error_percent = 100;
+    emit_to(last);
+    wait_emitted(20000);
+    wait_emit_idle();
+    l2_write_error_percent = 0;
+    checks++;
+    if (l2_error_responses == 0) fail("no spill write was answered with an error");
+    enqueue_pass(tile, 1);
+    wait_passes(20000);
+    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFF_FFFF, 1, "one uncorrectable line");
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "one corrected line");
+    expect_register(REG_L2_ERRORS, 32'hFFFF_FFFF, l2_error_responses, "L2_ERRORS counts the failed spill writes");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS with all three causes");
+
+    // Write one to clear CORRECTED alone, with each enable
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    expect_irq(1, "IRQ_ENABLE[2] alone with all three causes");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h3, "writing one to IRQ_STATUS.CORRECTED leaves the other causes");
+    expect_irq(0, "IRQ_STATUS.CORRECTED cleared, IRQ_ENABLE[2] alone");
+    write_register(REG_IRQ_ENABLE, 32'h3);
+    expect_irq(1, "IRQ_ENABLE[1:0] with the other causes");
+    write_register(REG_IRQ_STATUS, 32'h3);
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "every cause cleared");
+    expect_irq(0, "every cause cleared");
+    progress($sformatf("%0d L2 error responses", l2_error_responses));
+  endtask
+
   task automatic check_shadow_registers();
     logic [31:0] value;
     read_register(REG_ID, value);
@@ -3467,6 +3966,9 @@
 
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+
+    // Sign-off takes at most twelve runs, so irq_corrected can also follow ring_full on its case in one run
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9434;
 
     // Seed the traffic from the run, so that the simulator's seed changes only the start state
@@ -3474,13 +3976,16 @@
     ctrl_delay_ns = 0.010 + 0.007 * (test_name.len() % 12);
     fabric_phase_ns = 0.137 + 0.061 * (test_name.len() % 7);
     max_cycles = test_name == "workload" ? 60000 : 50000;
+    if (test_name == "irq_corrected" || then_name == "irq_corrected") max_cycles = 100000;
     bench_init();
     $display("[%s] clk_core %0.4f ns, clk_ctrl %0.3f ns behind it, clk_fabric 1.0 ns", test_name, period_ns, ctrl_delay_ns);
     if (!(test_name == "workload" || test_name == "latency" || test_name == "strips" || test_name == "batches" ||
           test_name == "spill" || test_name == "l2_errors" || test_name == "ring_full" || test_name == "ecc" ||
           test_name == "reset_core" || test_name == "reset_ctrl" || test_name == "backpressure" ||
-          test_name == "registers"))
+          test_name == "registers" || test_name == "irq_corrected"))
       fail({"unknown test ", test_name});
+    if (then_name != "" && !(test_name == "ring_full" && then_name == "irq_corrected"))
+      fail({"test ", then_name, " cannot follow ", test_name});
     start_case();
     if (test_name == "workload") run_workload();
     else if (test_name == "latency") run_latency();
@@ -3493,7 +3998,9 @@
     else if (test_name == "reset_core") run_reset_core();
     else if (test_name == "reset_ctrl") run_reset_ctrl();
     else if (test_name == "backpressure") run_backpressure();
+    else if (test_name == "irq_corrected") run_irq_corrected();
     else run_registers();
+    if (then_name == "irq_corrected") run_irq_corrected();
     finish_run();
   end
 
