// Projects each vertex by the reciprocal of w and snaps it to 16.8 screen coordinates.
module rast_project #(
  parameter RECIPROCAL_LATENCY = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        stall,
  input  wire [23:0] cfg_vp_scale_x,
  input  wire [23:0] cfg_vp_scale_y,
  input  wire [23:0] cfg_vp_offset_x,
  input  wire [23:0] cfg_vp_offset_y,
  input  wire        pass_valid,
  input  wire [1:0]  pass_index,
  input  wire [31:0] pass_x,
  input  wire [31:0] pass_y,
  input  wire [23:0] pass_tag,
  input  wire        pass_keep,
  input  wire [4:0]  early_exponent,
  input  wire [25:0] reciprocal,
  output reg         vtx_valid,
  output reg  [1:0]  vtx_index,
  output reg  [23:0] vtx_x,
  output reg  [23:0] vtx_y,
  output reg  [23:0] vtx_tag,
  output wire        project_busy
);

  // Vertex state travels beside the reciprocal and then through five stages of its own. Vertices
  // arrive before classify has decided on their triangle, and the decision joins them at KEEP_STAGE.
  localparam DEPTH = RECIPROCAL_LATENCY + 4;
  localparam KEEP_STAGE = 3;

  genvar stage;

  wire pipe_clk;
  wire control_clk;

  rast_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  rast_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // VERTEX STATE

  reg [DEPTH-1:0] valid;
  reg [1:0]       index [0:DEPTH-1];
  reg [23:0]      tag [0:DEPTH-1];

  assign project_busy = |valid | vtx_valid;

  always @(posedge control_clk) begin
    if (rst) begin
      valid <= {DEPTH{1'b0}};
      vtx_valid <= 1'b0;
    end else begin
      valid <= {valid[DEPTH-2:KEEP_STAGE], valid[KEEP_STAGE-1] & pass_keep, valid[KEEP_STAGE-2:0], pass_valid};
      vtx_valid <= valid[DEPTH-1];
    end
  end

  always @(posedge pipe_clk) begin
    index[0] <= pass_index;
    tag[0] <= pass_tag;
    vtx_index <= index[DEPTH-1];
    vtx_tag <= tag[DEPTH-1];
  end

  generate
    for (stage = 1; stage < DEPTH; stage = stage + 1) begin : delay
      always @(posedge pipe_clk) begin
        index[stage] <= index[stage-1];
        tag[stage] <= tag[stage-1];
      end
    end
  endgenerate

  // PRESHIFT

  // (q * r) >>> (k + 1) equals ((q << (31 - k)) * r) >>> 32, so the shift is done while the
  // reciprocal is still being formed. A shifted q beyond 2^41 always ends in the clamp of n.
  reg [31:0] first_x;
  reg [31:0] first_y;

  always @(posedge pipe_clk) begin
    first_x <= pass_x;
    first_y <= pass_y;
  end

  wire [4:0]  preshift = 5'd31 - early_exponent;
  wire [62:0] wide_x = {{31{first_x[31]}}, first_x} << preshift;
  wire [62:0] wide_y = {{31{first_y[31]}}, first_y} << preshift;
  wire        fits_x = (&wide_x[62:41]) | ~|wide_x[62:41];
  wire        fits_y = (&wide_y[62:41]) | ~|wide_y[62:41];

  reg [41:0] preshifted_x [1:RECIPROCAL_LATENCY-1];
  reg [41:0] preshifted_y [1:RECIPROCAL_LATENCY-1];

  always @(posedge pipe_clk) begin
    preshifted_x[1] <= fits_x ? wide_x[41:0] : {wide_x[62], {41{~wide_x[62]}}};
    preshifted_y[1] <= fits_y ? wide_y[41:0] : {wide_y[62], {41{~wide_y[62]}}};
  end

  generate
    for (stage = 2; stage < RECIPROCAL_LATENCY; stage = stage + 1) begin : hold
      always @(posedge pipe_clk) begin
        preshifted_x[stage] <= preshifted_x[stage-1];
        preshifted_y[stage] <= preshifted_y[stage-1];
      end
    end
  endgenerate

  // DIVIDE BY W

  wire signed [41:0] divide_x = preshifted_x[RECIPROCAL_LATENCY-1];
  wire signed [41:0] divide_y = preshifted_y[RECIPROCAL_LATENCY-1];
  wire signed [13:0] reciprocal_high = {1'b0, reciprocal[25:13]};
  wire signed [13:0] reciprocal_low = {1'b0, reciprocal[12:0]};
  wire signed [54:0] partial_x_high = divide_x * reciprocal_high;
  wire signed [54:0] partial_x_low = divide_x * reciprocal_low;
  wire signed [54:0] partial_y_high = divide_y * reciprocal_high;
  wire signed [54:0] partial_y_low = divide_y * reciprocal_low;

  reg [54:0] quotient_x_high;
  reg [54:0] quotient_x_low;
  reg [54:0] quotient_y_high;
  reg [54:0] quotient_y_low;

  always @(posedge pipe_clk) begin
    quotient_x_high <= partial_x_high;
    quotient_x_low <= partial_x_low;
    quotient_y_high <= partial_y_high;
    quotient_y_low <= partial_y_low;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [67:0] quotient_x = {quotient_x_high, 13'd0} + {{13{quotient_x_low[54]}}, quotient_x_low};
  wire [67:0] quotient_y = {quotient_y_high, 13'd0} + {{13{quotient_y_low[54]}}, quotient_y_low};
  /* verilator lint_on UNUSEDSIGNAL */
  wire        inside_x = (&quotient_x[67:65]) | ~|quotient_x[67:65];
  wire        inside_y = (&quotient_y[67:65]) | ~|quotient_y[67:65];

  reg [33:0] ratio_x;
  reg [33:0] ratio_y;

  always @(posedge pipe_clk) begin
    ratio_x <= inside_x ? quotient_x[65:32] : {quotient_x[67], {33{~quotient_x[67]}}};
    ratio_y <= inside_y ? quotient_y[65:32] : {quotient_y[67], {33{~quotient_y[67]}}};
  end

  // VIEWPORT

  wire signed [12:0] scale_x_high = {1'b0, cfg_vp_scale_x[23:12]};
  wire signed [12:0] scale_x_low = {1'b0, cfg_vp_scale_x[11:0]};
  wire signed [12:0] scale_y_high = {1'b0, cfg_vp_scale_y[23:12]};
  wire signed [12:0] scale_y_low = {1'b0, cfg_vp_scale_y[11:0]};
  wire signed [45:0] partial_scale_x_high = $signed(ratio_x) * scale_x_high;
  wire signed [45:0] partial_scale_x_low = $signed(ratio_x) * scale_x_low;
  wire signed [45:0] partial_scale_y_high = $signed(ratio_y) * scale_y_high;
  wire signed [45:0] partial_scale_y_low = $signed(ratio_y) * scale_y_low;

  reg [45:0] scaled_x_high;
  reg [45:0] scaled_x_low;
  reg [45:0] scaled_y_high;
  reg [45:0] scaled_y_low;

  always @(posedge pipe_clk) begin
    scaled_x_high <= partial_scale_x_high;
    scaled_x_low <= partial_scale_x_low;
    scaled_y_high <= partial_scale_y_high;
    scaled_y_low <= partial_scale_y_low;
  end

  // The offset is added before rounding. It moves the integer part only, so the rounding
  // takes the parity of the sum with bit 0 of the offset flipped back.
  reg [58:0] screen_x;
  reg [58:0] screen_y;

  always @(posedge pipe_clk) begin
    screen_x <= {scaled_x_high[45], scaled_x_high, 12'd0} + {{13{scaled_x_low[45]}}, scaled_x_low}
              + {{11{cfg_vp_offset_x[23]}}, cfg_vp_offset_x, 24'd0};
    screen_y <= {scaled_y_high[45], scaled_y_high, 12'd0} + {{13{scaled_y_low[45]}}, scaled_y_low}
              + {{11{cfg_vp_offset_y[23]}}, cfg_vp_offset_y, 24'd0};
  end

  // SNAP

  wire        round_x = screen_x[23] & ((|screen_x[22:0]) | (screen_x[24] ^ cfg_vp_offset_x[0]));
  wire        round_y = screen_y[23] & ((|screen_y[22:0]) | (screen_y[24] ^ cfg_vp_offset_y[0]));
  wire [35:0] snapped_x = {screen_x[58], screen_x[58:24]} + {35'd0, round_x};
  wire [35:0] snapped_y = {screen_y[58], screen_y[58:24]} + {35'd0, round_y};
  wire        high_x = ~snapped_x[35] & ((|snapped_x[34:23]) | (snapped_x[22] & |snapped_x[21:0]));
  wire        high_y = ~snapped_y[35] & ((|snapped_y[34:23]) | (snapped_y[22] & |snapped_y[21:0]));
  wire        low_x = snapped_x[35] & ~&snapped_x[34:22];
  wire        low_y = snapped_y[35] & ~&snapped_y[34:22];

  always @(posedge pipe_clk) begin
    vtx_x <= high_x ? 24'h400000 : (low_x ? 24'hC00000 : snapped_x[23:0]);
    vtx_y <= high_y ? 24'h400000 : (low_y ? 24'hC00000 : snapped_y[23:0]);
  end

endmodule
