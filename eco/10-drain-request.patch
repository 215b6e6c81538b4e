Revision 1: CONTROL.drain at 0x02C, the drained status through u_config_sync.drained and its synchronizers, prim_ready held low while the request stands, INFO.revision = 1
--- a/rtl/rast.v
+++ b/rtl/rast.v
@@ -70,6 +70,14 @@
   wire         iq_empty;
   wire         fe_busy;
   wire         es_busy;
+  wire         drain_request;
+  wire         drain_seen;
+  wire         core_drained;
+  wire         iq_busy;
+  wire         sq_empty;
+  wire         walk_busy;
+  wire         tile_wr_valid;
+  wire         oq_busy;
 
   rast_apb_regs #(
     .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
@@ -89,7 +97,9 @@
     .config_ack    (config_ack),
     .core_reset    (rst),
     .core_idle     (status_idle),
-    .core_applied  (status_applied)
+    .core_applied  (status_applied),
+    .drain_request (drain_request),
+    .core_drained  (core_drained)
   );
 
   rast_config_sync u_config_sync (
@@ -116,7 +126,16 @@
     .cfg_scissor_ymax (cfg_scissor_ymax),
     .cfg_guard_x      (cfg_guard_x),
     .cfg_guard_y      (cfg_guard_y),
-    .cfg_cull         (cfg_cull)
+    .cfg_cull         (cfg_cull),
+    .drain_request    (drain_request),
+    .drain_seen       (drain_seen),
+    .prim_ready       (prim_ready),
+    .iq_busy          (iq_busy),
+    .sq_empty         (sq_empty),
+    .walk_busy        (walk_busy),
+    .tile_wr_valid    (tile_wr_valid),
+    .oq_busy          (oq_busy),
+    .core_drained     (core_drained)
   );
 
   // STALL
@@ -153,7 +172,9 @@
     .iq_valid   (iq_valid),
     .iq_data    (iq_data),
     .iq_take    (iq_take),
-    .iq_empty   (iq_empty)
+    .iq_empty   (iq_empty),
+    .drain_seen (drain_seen),
+    .iq_busy    (iq_busy)
   );
 
   // FRONT END
@@ -218,7 +239,6 @@
   wire         sq_valid;
   wire [511:0] sq_data;
   wire         sq_take;
-  wire         sq_empty;
 
   rast_setup_queue u_setup_queue (
     .clk            (clk),
@@ -264,11 +284,11 @@
     .broadcast_row     (broadcast_row),
     .broadcast_x       (broadcast_x),
     .broadcast_y       (broadcast_y),
-    .broadcast_tag     (broadcast_tag)
+    .broadcast_tag     (broadcast_tag),
+    .walk_busy         (walk_busy)
   );
 
   // COVERAGE ARRAY
-  wire         tile_wr_valid;
   wire [111:0] tile_wr_data;
 
   rast_coverage #(
@@ -302,6 +322,7 @@
     .tile_wr_data   (tile_wr_data),
     .oq_almost_full (oq_almost_full),
     .oq_empty       (oq_empty),
+    .oq_busy        (oq_busy),
     .tile_valid     (tile_valid),
     .tile_ready     (tile_ready),
     .tile_data      (tile_data)
--- a/rtl/rast_apb_regs.v
+++ b/rtl/rast_apb_regs.v
@@ -17,7 +17,9 @@
   input  wire         config_ack,
   input  wire         core_reset,
   input  wire         core_idle,
-  input  wire         core_applied
+  input  wire         core_applied,
+  output wire         drain_request,
+  input  wire         core_drained
 );
 
   // REGISTER MAP
@@ -32,8 +34,10 @@
   localparam [3:0] COMMIT      = 4'd8;
   localparam [3:0] STATUS      = 4'd9;
   localparam [3:0] INFO        = 4'd10;
+  localparam [3:0] CONTROL     = 4'd11;
 
   localparam [7:0] INFO_SAMPLES = SAMPLES_PER_CYCLE;
+  localparam [7:0] INFO_REVISION = 8'd1;
 
   localparam [193:0] RESET_SET = {2'd0, 32'h0100_0100, 32'h01FF_0000, 32'h01FF_0000,
                                   24'h010000, 24'h010000, 24'h010000, 24'h010000};
@@ -45,6 +49,7 @@
   wire core_reset_seen;
   wire idle_seen;
   wire applied_seen;
+  wire drained_seen;
 
   rast_sync u_ack_sync (
     .clk (apb_clk),
@@ -74,10 +79,17 @@
     .q   (applied_seen)
   );
 
+  rast_sync u_drained_sync (
+    .clk (apb_clk),
+    .rst (1'b0),
+    .d   (core_drained),
+    .q   (drained_seen)
+  );
+
   // DECODE
   wire [9:0] word = apb_paddr[11:2];
   wire       setup_phase = apb_psel & ~apb_penable;
-  wire       outside_map = (word > {6'd0, INFO});
+  wire       outside_map = (word > {6'd0, CONTROL});
   wire       read_only = (word == {6'd0, STATUS}) | (word == {6'd0, INFO});
   wire       access_error = outside_map | (apb_pwrite & read_only);
   wire       commit_write = setup_phase & apb_pwrite & (word == {6'd0, COMMIT}) & apb_pwdata[0];
@@ -165,6 +177,31 @@
     end
   end
 
+  // DRAIN REQUEST
+  // drained_low_seen guards the status against a 1 that the core reported
+  // before it saw this request: it needs a 0 from the synchronizer first.
+  reg  drain;
+  reg  drained_low_seen;
+  wire control_write = write_access & (word == {6'd0, CONTROL});
+  wire handshake_busy = busy | commit_pending | stale | core_reset_seen;
+  wire drained_status = drained_seen & drain & drained_low_seen & ~handshake_busy;
+
+  always @(posedge apb_clk) begin
+    if (apb_rst) begin
+      drain <= 1'b0;
+    end else if (control_write) begin
+      drain <= apb_pwdata[0];
+    end
+  end
+
+  always @(posedge apb_clk) begin
+    if (apb_rst) begin
+      drained_low_seen <= 1'b0;
+    end else begin
+      drained_low_seen <= drain & (drained_low_seen | ~drained_seen);
+    end
+  end
+
   // READ DATA
   reg [31:0] read_value;
 
@@ -178,8 +215,9 @@
       SCISSOR_Y:   read_value = write_set[159:128];
       GUARD:       read_value = write_set[191:160];
       CULL:        read_value = {30'd0, write_set[193:192]};
-      STATUS:      read_value = {29'd0, core_reset_seen, sent & applied_seen, idle_seen};
-      INFO:        read_value = {24'd0, INFO_SAMPLES};
+      STATUS:      read_value = {28'd0, drained_status, core_reset_seen, sent & applied_seen, idle_seen};
+      INFO:        read_value = {16'd0, INFO_REVISION, INFO_SAMPLES};
+      CONTROL:     read_value = {31'd0, drain};
       default:     read_value = 32'd0;
     endcase
   end
@@ -207,5 +245,6 @@
   assign apb_pslverr = pslverr;
   assign committed_set = committed;
   assign config_req = request;
+  assign drain_request = drain;
 
 endmodule
--- a/rtl/rast_config_sync.v
+++ b/rtl/rast_config_sync.v
@@ -23,7 +23,16 @@
   output wire [15:0]  cfg_scissor_ymax,
   output wire [15:0]  cfg_guard_x,
   output wire [15:0]  cfg_guard_y,
-  output wire [1:0]   cfg_cull
+  output wire [1:0]   cfg_cull,
+  input  wire         drain_request,
+  output wire         drain_seen,
+  input  wire         prim_ready,
+  input  wire         iq_busy,
+  input  wire         sq_empty,
+  input  wire         walk_busy,
+  input  wire         tile_wr_valid,
+  input  wire         oq_busy,
+  output wire         core_drained
 );
 
   // REQUEST SYNCHRONIZER
@@ -106,6 +115,28 @@
     idle <= iq_empty & ~fe_busy & ~es_busy;
   end
 
+  // DRAIN
+  // Every term is a register output, so that the terms from the east edge
+  // have a whole cycle to arrive.
+  rast_sync u_drain_sync (
+    .clk (clk),
+    .rst (rst),
+    .d   (drain_request),
+    .q   (drain_seen)
+  );
+
+  reg  drained;
+  wire handshake_idle = ~req_seen & ~ack & ~pending;
+  wire pipeline_empty = ~iq_busy & ~fe_busy & ~es_busy & sq_empty & ~walk_busy & ~tile_wr_valid & ~oq_busy;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      drained <= 1'b0;
+    end else begin
+      drained <= drain_seen & ~prim_ready & valid & handshake_idle & pipeline_empty;
+    end
+  end
+
   // OUTPUTS
   assign config_ack = ack;
   assign cfg_hold = pending;
@@ -123,5 +154,6 @@
   assign cfg_guard_x = working_set[175:160];
   assign cfg_guard_y = working_set[191:176];
   assign cfg_cull = working_set[193:192];
+  assign core_drained = drained;
 
 endmodule
--- a/rtl/rast_input_queue.v
+++ b/rtl/rast_input_queue.v
@@ -10,7 +10,9 @@
   output wire         iq_valid,
   output wire [319:0] iq_data,
   input  wire         iq_take,
-  output wire         iq_empty
+  output wire         iq_empty,
+  input  wire         drain_seen,
+  output wire         iq_busy
 );
 
   // Bits 319:312 of a primitive are not read, so only 312 bits are stored.
@@ -75,7 +77,7 @@
       next_valid <= 1'b0;
       head_valid <= 1'b0;
     end else begin
-      ready <= cfg_valid & (count_next < READY_LIMIT);
+      ready <= cfg_valid & (count_next < READY_LIMIT) & ~drain_seen;
       port_valid <= handshake;
       if (write) begin
         write_pointer <= write_pointer + 7'd1;
@@ -126,5 +128,6 @@
   assign iq_valid = head_valid;
   assign iq_data = {{(320-WIDTH){1'b0}}, head_data};
   assign iq_empty = ~port_valid & (count == 8'd0);
+  assign iq_busy = port_valid | ~memory_empty | reading | next_valid | head_valid;
 
 endmodule
--- a/rtl/rast_output_queue.v
+++ b/rtl/rast_output_queue.v
@@ -8,6 +8,7 @@
   input [111:0] tile_wr_data,
   output reg oq_almost_full,
   output oq_empty,
+  output oq_busy,
 
   output reg tile_valid,
   input tile_ready,
@@ -45,6 +46,7 @@
   wire [7:0] next_count = count + {7'd0, write} - {7'd0, read};
 
   assign oq_empty = queue_empty & ~in_flight & ~tile_valid;
+  assign oq_busy = ~queue_empty | in_flight | tile_valid | skid_valid;
 
   always @(posedge clk) begin
     if (rst) begin
--- a/rtl/rast_tile_walker.v
+++ b/rtl/rast_tile_walker.v
@@ -20,7 +20,8 @@
   output [SAMPLES_PER_CYCLE/4-1:0] broadcast_row,
   output reg [11:0] broadcast_x,
   output reg [11:0] broadcast_y,
-  output reg [23:0] broadcast_tag
+  output reg [23:0] broadcast_tag,
+  output walk_busy
 );
 
   localparam COPIES = SAMPLES_PER_CYCLE / 4;    // one per group of four lanes
@@ -58,6 +59,7 @@
   wire step_row = advance & last_column;
 
   assign sq_take = take;
+  assign walk_busy = candidate_valid | broadcast_valid;
   assign broadcast_last = &phase;
 
   // CLOCK GATES
