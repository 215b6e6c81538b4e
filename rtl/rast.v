// Triangle rasterizer top level.
module rast #(
`ifdef SAMPLES_PER_CYCLE
  parameter SAMPLES_PER_CYCLE = `SAMPLES_PER_CYCLE,
`else
  parameter SAMPLES_PER_CYCLE = 8,
`endif
`ifdef RAST_REVISION
  parameter REVISION = `RAST_REVISION
`else
  parameter REVISION = 1
`endif
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         prim_valid,
  output wire         prim_ready,
  input  wire [319:0] prim_data,
  output wire         tile_valid,
  input  wire         tile_ready,
  output wire [111:0] tile_data,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // Stall copies for each unit that holds on the stall
  localparam FE_COPIES = 4;
  localparam ES_COPIES = 2;
  localparam WALK_COPIES = 2;
  localparam N_FE = FE_COPIES + ES_COPIES;
  localparam N_BE = 1 + WALK_COPIES + 1;

  // RESETS
  wire rst;
  wire apb_rst;

  rast_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  rast_reset_sync u_apb_reset (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  // CONFIGURATION
  wire         iq_ready;
  wire [193:0] committed_set;
  wire         config_req;
  wire         config_ack;
  wire         status_idle;
  wire         status_applied;
  wire         cfg_hold;
  wire         cfg_valid;
  wire [23:0]  cfg_vp_scale_x;
  wire [23:0]  cfg_vp_scale_y;
  wire [23:0]  cfg_vp_offset_x;
  wire [23:0]  cfg_vp_offset_y;
  wire [15:0]  cfg_scissor_xmin;
  wire [15:0]  cfg_scissor_xmax;
  wire [15:0]  cfg_scissor_ymin;
  wire [15:0]  cfg_scissor_ymax;
  wire [15:0]  cfg_guard_x;
  wire [15:0]  cfg_guard_y;
  wire [1:0]   cfg_cull;
  wire         iq_empty;
  wire         fe_busy;
  wire         es_busy;
  wire         drain_request;
  wire         drain_seen;
  wire         core_drained;
  wire         iq_busy;
  wire         sq_empty;
  wire         walk_busy;
  wire         tile_wr_valid;
  wire         oq_busy;

  rast_apb_regs #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
    .REVISION          (REVISION)
  ) u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst       (apb_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .committed_set (committed_set),
    .config_req    (config_req),
    .config_ack    (config_ack),
    .core_reset    (rst),
    .core_idle     (status_idle),
    .core_applied  (status_applied),
    .drain_request (drain_request),
    .core_drained  (core_drained)
  );

  rast_config_sync u_config_sync (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .config_req       (config_req),
    .committed_set    (committed_set),
    .config_ack       (config_ack),
    .iq_empty         (iq_empty),
    .fe_busy          (fe_busy),
    .es_busy          (es_busy),
    .cfg_hold         (cfg_hold),
    .cfg_valid        (cfg_valid),
    .status_idle      (status_idle),
    .status_applied   (status_applied),
    .cfg_vp_scale_x   (cfg_vp_scale_x),
    .cfg_vp_scale_y   (cfg_vp_scale_y),
    .cfg_vp_offset_x  (cfg_vp_offset_x),
    .cfg_vp_offset_y  (cfg_vp_offset_y),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .cfg_guard_x      (cfg_guard_x),
    .cfg_guard_y      (cfg_guard_y),
    .cfg_cull         (cfg_cull),
    .drain_request    (drain_request),
    .drain_seen       (drain_seen),
    .prim_ready       (iq_ready),
    .iq_busy          (iq_busy),
    .sq_empty         (sq_empty),
    .walk_busy        (walk_busy),
    .tile_wr_valid    (tile_wr_valid),
    .oq_busy          (oq_busy),
    .core_drained     (core_drained)
  );

  // STALL
  wire            oq_almost_full;
  wire            sq_almost_full;
  wire [N_FE-1:0] stall_fe;
  wire [N_BE-1:0] stall_be;

  rast_stall #(
    .N_FE (N_FE),
    .N_BE (N_BE)
  ) u_stall (
    .clk            (clk),
    .rst            (rst),
    .oq_almost_full (oq_almost_full),
    .sq_almost_full (sq_almost_full),
    .stall_fe       (stall_fe),
    .stall_be       (stall_be)
  );

  // INPUT QUEUE
  wire         iq_valid;
  wire [319:0] iq_data;
  wire         iq_take;

  rast_input_queue u_input_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .prim_valid (prim_valid),
    .prim_ready (iq_ready),
    .prim_data  (prim_data),
    .cfg_valid  (cfg_valid),
    .iq_valid   (iq_valid),
    .iq_data    (iq_data),
    .iq_take    (iq_take),
    .iq_empty   (iq_empty),
    .drain_seen (drain_seen),
    .iq_busy    (iq_busy)
  );

  // FRONT END
  wire        vtx_valid;
  wire [1:0]  vtx_index;
  wire [23:0] vtx_x;
  wire [23:0] vtx_y;
  wire [23:0] vtx_tag;

  rast_front_end #(
    .STALL_COPIES (FE_COPIES)
  ) u_front_end (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall_fe[FE_COPIES-1:0]),
    .iq_valid        (iq_valid),
    .iq_data         (iq_data),
    .iq_take         (iq_take),
    .cfg_hold        (cfg_hold),
    .cfg_guard_x     (cfg_guard_x),
    .cfg_guard_y     (cfg_guard_y),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .fe_busy         (fe_busy),
    .vtx_valid       (vtx_valid),
    .vtx_index       (vtx_index),
    .vtx_x           (vtx_x),
    .vtx_y           (vtx_y),
    .vtx_tag         (vtx_tag)
  );

  // EDGE SETUP
  wire         rec_valid;
  wire [511:0] rec_data;

  rast_edge_setup #(
    .STALL_COPIES (ES_COPIES)
  ) u_edge_setup (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall_fe[N_FE-1:FE_COPIES]),
    .vtx_valid        (vtx_valid),
    .vtx_index        (vtx_index),
    .vtx_x            (vtx_x),
    .vtx_y            (vtx_y),
    .vtx_tag          (vtx_tag),
    .cfg_cull         (cfg_cull),
    .cfg_scissor_xmin (cfg_scissor_xmin),
    .cfg_scissor_xmax (cfg_scissor_xmax),
    .cfg_scissor_ymin (cfg_scissor_ymin),
    .cfg_scissor_ymax (cfg_scissor_ymax),
    .es_busy          (es_busy),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data)
  );

  // SETUP QUEUE
  wire         sq_valid;
  wire [511:0] sq_data;
  wire         sq_take;

  rast_setup_queue u_setup_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stall_read     (stall_be[0]),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .sq_valid       (sq_valid),
    .sq_data        (sq_data),
    .sq_take        (sq_take),
    .sq_almost_full (sq_almost_full),
    .sq_empty       (sq_empty)
  );

  // TILE WALKER
  wire                              broadcast_valid;
  wire                              broadcast_last;
  wire [SAMPLES_PER_CYCLE/4*75-1:0] broadcast_a;
  wire [SAMPLES_PER_CYCLE/4*90-1:0] broadcast_edge;
  wire [SAMPLES_PER_CYCLE-1:0]      broadcast_columns;
  wire [SAMPLES_PER_CYCLE/4-1:0]    broadcast_row;
  wire [11:0]                       broadcast_x;
  wire [11:0]                       broadcast_y;
  wire [23:0]                       broadcast_tag;

  rast_tile_walker #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE),
    .STALL_COPIES      (WALK_COPIES)
  ) u_tile_walker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stall             (stall_be[WALK_COPIES:1]),
    .sq_valid          (sq_valid),
    .sq_data           (sq_data),
    .sq_take           (sq_take),
    .broadcast_valid   (broadcast_valid),
    .broadcast_last    (broadcast_last),
    .broadcast_a       (broadcast_a),
    .broadcast_edge    (broadcast_edge),
    .broadcast_columns (broadcast_columns),
    .broadcast_row     (broadcast_row),
    .broadcast_x       (broadcast_x),
    .broadcast_y       (broadcast_y),
    .broadcast_tag     (broadcast_tag),
    .walk_busy         (walk_busy)
  );

  // COVERAGE ARRAY
  wire [111:0] tile_wr_data;

  rast_coverage #(
    .SAMPLES_PER_CYCLE (SAMPLES_PER_CYCLE)
  ) u_coverage (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .stall             (stall_be[N_BE-1]),
    .broadcast_valid   (broadcast_valid),
    .broadcast_last    (broadcast_last),
    .broadcast_a       (broadcast_a),
    .broadcast_edge    (broadcast_edge),
    .broadcast_columns (broadcast_columns),
    .broadcast_row     (broadcast_row),
    .broadcast_x       (broadcast_x),
    .broadcast_y       (broadcast_y),
    .broadcast_tag     (broadcast_tag),
    .tile_wr_valid     (tile_wr_valid),
    .tile_wr_data      (tile_wr_data)
  );

  // OUTPUT QUEUE
  wire oq_empty;
  wire oq_tile_valid;

  rast_output_queue u_output_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .tile_wr_valid  (tile_wr_valid),
    .tile_wr_data   (tile_wr_data),
    .oq_almost_full (oq_almost_full),
    .oq_empty       (oq_empty),
    .oq_busy        (oq_busy),
    .tile_valid     (oq_tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data)
  );

  // PORTS IN RESET
  // prim_ready and tile_valid are low from the edge at which the core logic
  // takes its reset, the second clk edge after rst_n falls, so that no
  // primitive or tile changes hands at an edge that resets the queues.
  // apb_pready is gated likewise in the APB registers.
  assign prim_ready = iq_ready & ~rst;
  assign tile_valid = oq_tile_valid & ~rst;

  // SIZE AND REVISION
  // Only 8, 16 and 32 samples per cycle and revisions 1 and 2 are built, so
  // any other value stops elaboration.
  generate
    if (SAMPLES_PER_CYCLE != 8 && SAMPLES_PER_CYCLE != 16 && SAMPLES_PER_CYCLE != 32) begin : unsupported_size
      $fatal(1, "SAMPLES_PER_CYCLE is %0d; it must be 8, 16 or 32", SAMPLES_PER_CYCLE);
    end
    if (REVISION != 1 && REVISION != 2) begin : unsupported_revision
      $fatal(1, "REVISION is %0d; it must be 1 or 2", REVISION);
    end
  endgenerate

  // SCAN
  // The chains are stitched after placement; until then the outputs are low.
  assign scan_out = 16'd0;

endmodule
