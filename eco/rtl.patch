--- a/rtl/ktx_regs.v
+++ b/rtl/ktx_regs.v
@@ -52,7 +52,7 @@
 localparam ADDR_IRQ_ENABLE    = 12'h070;
 localparam ADDR_IRQ_STATUS    = 12'h074;
 
-localparam ID_VALUE    = 32'h4B545801;
+localparam ID_VALUE    = 32'h4B545802;
 localparam CREDITS     = 4'd8;
 localparam MIRROR_BITS = 51;
 localparam CMD_BITS    = 331;
@@ -107,6 +107,7 @@
 reg [63:0]  limit;
 reg [2:0]   irq_enable;
 reg         event_lost;
+reg         access_error;
 
 // staging, not reset
 wire secret_write;
@@ -373,6 +374,16 @@
         event_lost <= 1'b0;
 end
 
+// access error, set by every transfer that completes with pslverr
+always @(posedge pclk) begin
+    if (!apb_rst_n)
+        access_error <= 1'b0;
+    else if (error_flop)
+        access_error <= 1'b1;
+    else if (write_access && apb_paddr == ADDR_STATUS_CLEAR && apb_pwdata[3])
+        access_error <= 1'b0;
+end
+
 // interrupt
 wire [2:0] irq_status;
 reg        irq_flop;
@@ -409,7 +420,7 @@
         ADDR_CMD:
             read_only = 1'b0;
         ADDR_STATUS:
-            read_data = {20'd0, queue_level, 5'd0, event_lost, !core_rst_n_pclk, cmd_busy};
+            read_data = {20'd0, queue_level, 4'd0, access_error, event_lost, !core_rst_n_pclk, cmd_busy};
         ADDR_STATUS_CLEAR:
             read_only = 1'b0;
         ADDR_SECRET,
