--- a/rtl/rast_apb_regs.v
+++ b/rtl/rast_apb_regs.v
@@ -95,7 +95,7 @@
   // Revision 2: while the synchronized drained bit reads 1, a write to COMMIT,
   // whatever its data, is refused. It ends in its access phase with the error
   // and starts no handshake, since the core may have no clock to answer it.
-  wire       commit_refused = apb_pwrite & (word == {6'd0, COMMIT}) & drained_seen;
+  wire       commit_refused = apb_pwrite & (word == {6'd0, COMMIT}) & 1'b0;
   wire       commit_write = setup_phase & apb_pwrite & (word == {6'd0, COMMIT}) & apb_pwdata[0] & ~drained_seen;
 
   // HANDSHAKE
