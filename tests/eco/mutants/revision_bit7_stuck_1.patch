--- a/rtl/rast_apb_regs.v
+++ b/rtl/rast_apb_regs.v
@@ -37,7 +37,7 @@
   localparam [3:0] CONTROL     = 4'd11;
 
   localparam [7:0] INFO_SAMPLES = SAMPLES_PER_CYCLE;
-  localparam [7:0] INFO_REVISION = 8'd2;
+  localparam [7:0] INFO_REVISION = 8'd130;
 
   localparam [193:0] RESET_SET = {2'd0, 32'h0100_0100, 32'h01FF_0000, 32'h01FF_0000,
                                   24'h010000, 24'h010000, 24'h010000, 24'h010000};
