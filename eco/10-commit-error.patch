--- a/rtl/rast_apb_regs.v
+++ b/rtl/rast_apb_regs.v
@@ -37,7 +37,7 @@
   localparam [3:0] CONTROL     = 4'd11;
 
   localparam [7:0] INFO_SAMPLES = SAMPLES_PER_CYCLE;
-  localparam [7:0] INFO_REVISION = 8'd1;
+  localparam [7:0] INFO_REVISION = 8'd2;
 
   localparam [193:0] RESET_SET = {2'd0, 32'h0100_0100, 32'h01FF_0000, 32'h01FF_0000,
                                   24'h010000, 24'h010000, 24'h010000, 24'h010000};
@@ -92,7 +92,11 @@
   wire       outside_map = (word > {6'd0, CONTROL});
   wire       read_only = (word == {6'd0, STATUS}) | (word == {6'd0, INFO});
   wire       access_error = outside_map | (apb_pwrite & read_only);
-  wire       commit_write = setup_phase & apb_pwrite & (word == {6'd0, COMMIT}) & apb_pwdata[0];
+  // Revision 2: while the synchronized drained bit reads 1, a write to COMMIT,
+  // whatever its data, is refused. It ends in its access phase with the error
+  // and starts no handshake, since the core may have no clock to answer it.
+  wire       commit_refused = apb_pwrite & (word == {6'd0, COMMIT}) & drained_seen;
+  wire       commit_write = setup_phase & apb_pwrite & (word == {6'd0, COMMIT}) & apb_pwdata[0] & ~drained_seen;
 
   // HANDSHAKE
   reg         ready;
@@ -235,7 +239,7 @@
     if (apb_rst) begin
       pslverr <= 1'b0;
     end else if (setup_phase) begin
-      pslverr <= access_error;
+      pslverr <= access_error | commit_refused;
     end
   end
 
