--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -66,8 +66,8 @@
   reg [5:0]  tiles_x_m1;
   reg [4:0]  tiles_y_m1;
   reg [1:0]  tile_size;
-  reg [1:0]  irq_status;
-  reg [1:0]  irq_enable;
+  reg [2:0]  irq_status;
+  reg [2:0]  irq_enable;
   reg [6:0]  inject_bit;
 
   // Core counters
@@ -152,7 +152,7 @@
   wire [31:0] ring_base_merged = ({ring_base, 12'd0} & ~strobe_mask) | written_bits;
   wire [31:0] ring_size_merged = ({29'd0, ring_size} & ~strobe_mask) | written_bits;
   wire [31:0] tiles_merged = ({14'd0, tile_size, 3'd0, tiles_y_m1, 2'd0, tiles_x_m1} & ~strobe_mask) | written_bits;
-  wire [31:0] irq_enable_merged = ({30'd0, irq_enable} & ~strobe_mask) | written_bits;
+  wire [31:0] irq_enable_merged = ({29'd0, irq_enable} & ~strobe_mask) | written_bits;
   wire [31:0] inject_bit_merged = ({25'd0, inject_bit} & ~strobe_mask) | written_bits;
 
   // Configuration registers
@@ -163,7 +163,7 @@
       tiles_x_m1 <= 6'd63;
       tiles_y_m1 <= 5'd31;
       tile_size <= 2'd1;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       inject_bit <= 7'd0;
     end else begin
       if (write_ring_base)
@@ -176,7 +176,7 @@
         tile_size <= tiles_merged[17:16];
       end
       if (write_irq_enable)
-        irq_enable <= irq_enable_merged[1:0];
+        irq_enable <= irq_enable_merged[2:0];
       if (write_inject_bit)
         inject_bit <= inject_bit_merged[6:0];
     end
@@ -187,26 +187,29 @@
   // Sample the counters at every control edge
   // These follow the counters through a control reset on purpose, so that a
   // control reset alone does not see old counts as growth afterwards.
+  reg [15:0] corrected_sampled;
   reg [15:0] uncorrectable_sampled;
   reg [15:0] l2_error_sampled;
 
   always @(posedge clk_ctrl) begin
+    corrected_sampled <= corrected_count;
     uncorrectable_sampled <= uncorrectable_count;
     l2_error_sampled <= l2_error_count;
   end
 
   // A clear followed by new events before the next edge still counts as growth
+  wire corrected_grown = (corrected_count != corrected_sampled) & (corrected_count != 16'd0);
   wire uncorrectable_grown = (uncorrectable_count != uncorrectable_sampled) & (uncorrectable_count != 16'd0);
   wire l2_error_grown = (l2_error_count != l2_error_sampled) & (l2_error_count != 16'd0);
-  wire [1:0] irq_raised = {l2_error_grown, uncorrectable_grown};
-  wire [1:0] irq_cleared = write_irq_status ? written_bits[1:0] : 2'd0;
+  wire [2:0] irq_raised = {corrected_grown, l2_error_grown, uncorrectable_grown};
+  wire [2:0] irq_cleared = write_irq_status ? written_bits[2:0] : 3'd0;
 
   // Interrupt status and line
   reg irq_flop;
 
   always @(posedge clk_ctrl) begin
     if (rst_ctrl) begin
-      irq_status <= 2'd0;
+      irq_status <= 3'd0;
       irq_flop <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_cleared) | irq_raised;
@@ -283,7 +286,7 @@
 
   always @(*) begin
     case (read_word)
-      WORD_ID:                read_value = 32'h4753_0001;
+      WORD_ID:                read_value = 32'h4753_0002;
       WORD_RING_BASE:         read_value = {ring_base, 12'd0};
       WORD_RING_SIZE:         read_value = {29'd0, ring_size};
       WORD_TILES:             read_value = {14'd0, tile_size, 3'd0, tiles_y_m1, 2'd0, tiles_x_m1};
@@ -291,8 +294,8 @@
       WORD_ECC_CORRECTED:     read_value = {16'd0, corrected_count};
       WORD_ECC_UNCORRECTABLE: read_value = {16'd0, uncorrectable_count};
       WORD_L2_ERRORS:         read_value = {16'd0, l2_error_count};
-      WORD_IRQ_STATUS:        read_value = {30'd0, irq_status};
-      WORD_IRQ_ENABLE:        read_value = {30'd0, irq_enable};
+      WORD_IRQ_STATUS:        read_value = {29'd0, irq_status};
+      WORD_IRQ_ENABLE:        read_value = {29'd0, irq_enable};
       WORD_INJECT_BIT:        read_value = {25'd0, inject_bit};
       default:                read_value = 32'd0;
     endcase
