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
@@ -1933,7 +1933,7 @@
       REG_RING_BASE: return 32'hFFFF_F000;
       REG_RING_SIZE: return 32'h0000_0007;
       REG_TILES: return 32'h0003_1F3F;
-      REG_IRQ_ENABLE: return 32'h0000_0003;
+      REG_IRQ_ENABLE: return 32'h0000_0007;
       REG_INJECT_BIT: return 32'h0000_007F;
       default: return 32'h0;
     endcase
@@ -2807,7 +2807,7 @@
                     "L2_ERRORS counts every response other than OKAY");
     checks++;
     if (l2_error_responses == 0) fail("the L2 model gave no error response");
-    expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.L2 after L2 errors");
+    expect_register(REG_IRQ_STATUS, 32'h6, 32'h2, "IRQ_STATUS.L2 after L2 errors, and no corrected line");
     expect_irq(1, "IRQ_STATUS.L2 enabled");
     if (l2_poison_reads > 0) begin
       read_register(REG_ECC_UNCORRECTABLE, value);
@@ -2815,7 +2815,7 @@
       if (value == 0) fail("a stale line from L2 (wrong lap) was not counted as uncorrectable");
     end
     write_register(REG_IRQ_STATUS, 32'h2);
-    expect_register(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS.L2 cleared by writing one");
+    expect_register(REG_IRQ_STATUS, 32'h6, 32'h0, "IRQ_STATUS.L2 cleared by writing one");
     expect_irq(0, "IRQ_STATUS cleared");
     progress($sformatf("%0d L2 error responses, %0d stale line reads", l2_error_responses, l2_poison_reads));
   endtask
@@ -2891,13 +2891,20 @@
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
@@ -2906,11 +2913,12 @@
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
 
@@ -3048,11 +3056,14 @@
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
@@ -3110,7 +3121,7 @@
     l2_latency_max = 20;
     write_register(REG_IRQ_ENABLE, 32'h1);
 
-    // An uncorrectable line raises cfg_irq before the reset
+    // An uncorrectable line raises cfg_irq before the reset, and a corrected line sets IRQ_STATUS.CORRECTED
     emit_to(1);
     wait_emitted(2000);
     wait_emit_idle();
@@ -3118,6 +3129,12 @@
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
@@ -3127,6 +3144,8 @@
     for (int i = 0; i < plan_count; i++) enqueue_pass(plan_tile[i], 0);
     wait_passes(20000);
     expect_irq(1, "uncorrectable line");
+    expect_register(REG_ECC_CORRECTED, 32'hFFFF_FFFF, 1, "corrected line before rst_ctrl_n");
+    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS before rst_ctrl_n");
 
     // The first record stays in use, so the core keeps its configuration through the reset
     emit_gap_percent = 40;
@@ -3425,20 +3444,23 @@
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
