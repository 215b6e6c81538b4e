// Core side of the configuration handshake, holding register and working set.
module rast_config_sync (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         config_req,
  input  wire [193:0] committed_set,
  output wire         config_ack,
  input  wire         iq_empty,
  input  wire         fe_busy,
  input  wire         es_busy,
  output wire         cfg_hold,
  output wire         cfg_valid,
  output wire         status_idle,
  output wire         status_applied,
  output wire [23:0]  cfg_vp_scale_x,
  output wire [23:0]  cfg_vp_scale_y,
  output wire [23:0]  cfg_vp_offset_x,
  output wire [23:0]  cfg_vp_offset_y,
  output wire [15:0]  cfg_scissor_xmin,
  output wire [15:0]  cfg_scissor_xmax,
  output wire [15:0]  cfg_scissor_ymin,
  output wire [15:0]  cfg_scissor_ymax,
  output wire [15:0]  cfg_guard_x,
  output wire [15:0]  cfg_guard_y,
  output wire [1:0]   cfg_cull,
  input  wire         drain_request,
  output wire         drain_seen,
  input  wire         prim_ready,
  input  wire         iq_busy,
  input  wire         sq_empty,
  input  wire         walk_busy,
  input  wire         tile_wr_valid,
  input  wire         oq_busy,
  output wire         core_drained
);

  // REQUEST SYNCHRONIZER
  wire req_seen;

  rast_sync u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (config_req),
    .q   (req_seen)
  );

  // CAPTURE
  // The committed set is stable while req is high, so it is sampled here
  // without a synchronizer of its own.
  reg  ack;
  wire capture = req_seen & ~ack;
  wire holding_clock;
  reg  [193:0] holding_set;

  always @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  rast_clock_gate u_holding_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (holding_clock)
  );

  always @(posedge holding_clock) begin
    holding_set <= committed_set;
  end

  // APPLY AT PRIMITIVE BOUNDARY
  // cfg_hold is the pending flag itself. A primitive taken in the cycle of
  // the capture already shows in fe_busy when the hold starts.
  reg  pending;
  reg  valid;
  reg  applied;
  wire apply = pending & ~fe_busy & ~es_busy;
  wire pending_next = capture | (pending & ~apply);

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      valid <= 1'b0;
      applied <= 1'b0;
    end else begin
      pending <= pending_next;
      valid <= valid | apply;
      applied <= (valid | apply) & ~pending_next;
    end
  end

  // WORKING SET
  wire working_clock;
  reg  [193:0] working_set;

  rast_clock_gate u_working_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (working_clock)
  );

  always @(posedge working_clock) begin
    working_set <= holding_set;
  end

  // STATUS
  reg idle;

  always @(posedge clk) begin
    idle <= iq_empty & ~fe_busy & ~es_busy;
  end

  // DRAIN
  // Every term is a register output, so that the terms from the east edge
  // have a whole cycle to arrive.
  rast_sync u_drain_sync (
    .clk (clk),
    .rst (rst),
    .d   (drain_request),
    .q   (drain_seen)
  );

  reg  drained;
  wire handshake_idle = ~req_seen & ~ack & ~pending;
  wire pipeline_empty = ~iq_busy & ~fe_busy & ~es_busy & sq_empty & ~walk_busy & ~tile_wr_valid & ~oq_busy;

  always @(posedge clk) begin
    if (rst) begin
      drained <= 1'b0;
    end else begin
      drained <= drain_seen & ~prim_ready & valid & handshake_idle & pipeline_empty;
    end
  end

  // OUTPUTS
  assign config_ack = ack;
  assign cfg_hold = pending;
  assign cfg_valid = valid;
  assign status_idle = idle;
  assign status_applied = applied;
  assign cfg_vp_scale_x = working_set[23:0];
  assign cfg_vp_scale_y = working_set[47:24];
  assign cfg_vp_offset_x = working_set[71:48];
  assign cfg_vp_offset_y = working_set[95:72];
  assign cfg_scissor_xmin = working_set[111:96];
  assign cfg_scissor_xmax = working_set[127:112];
  assign cfg_scissor_ymin = working_set[143:128];
  assign cfg_scissor_ymax = working_set[159:144];
  assign cfg_guard_x = working_set[175:160];
  assign cfg_guard_y = working_set[191:176];
  assign cfg_cull = working_set[193:192];
  assign core_drained = drained;

endmodule
