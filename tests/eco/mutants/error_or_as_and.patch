--- a/rtl/rast_apb_regs.v
+++ b/rtl/rast_apb_regs.v
@@ -239,7 +239,7 @@
     if (apb_rst) begin
       pslverr <= 1'b0;
     end else if (setup_phase) begin
-      pslverr <= access_error | commit_refused;
+      pslverr <= access_error & commit_refused;
     end
   end
 
