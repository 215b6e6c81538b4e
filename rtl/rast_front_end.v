// Front end from the input queue's read port to snapped vertices for edge setup.
module rast_front_end #(
  parameter STALL_COPIES = 4
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire [STALL_COPIES-1:0] stall,
  input  wire                    iq_valid,
  input  wire [319:0]            iq_data,
  output wire                    iq_take,
  input  wire                    cfg_hold,
  input  wire [15:0]             cfg_guard_x,
  input  wire [15:0]             cfg_guard_y,
  input  wire [23:0]             cfg_vp_scale_x,
  input  wire [23:0]             cfg_vp_scale_y,
  input  wire [23:0]             cfg_vp_offset_x,
  input  wire [23:0]             cfg_vp_offset_y,
  output wire                    fe_busy,
  output wire                    vtx_valid,
  output wire [1:0]              vtx_index,
  output wire [23:0]             vtx_x,
  output wire [23:0]             vtx_y,
  output wire [23:0]             vtx_tag
);

  // One stall copy for each group of loads
  localparam GROUP_CONVERT = 0;
  localparam GROUP_CLASSIFY = 1 % STALL_COPIES;
  localparam GROUP_RECIPROCAL = 2 % STALL_COPIES;
  localparam GROUP_PROJECT = 3 % STALL_COPIES;
  localparam RECIPROCAL_LATENCY = 4;

  wire         conv_take;
  wire         conv_valid;
  wire [287:0] conv_values;
  wire [2:0]   conv_near_inside;
  wire [4:0]   conv_near_shift;
  wire         conv_near_zero;
  wire [23:0]  conv_tag;
  wire         conv_busy;
  wire         stack_valid;
  wire [287:0] stack_values;
  wire [3:0]   stack_mask;
  wire         stack_take;
  wire         split_busy;
  wire         split_start;
  wire [287:0] split_values;
  wire [4:0]   split_plane;
  wire [2:0]   split_outside;
  wire [3:0]   split_mask;
  wire [4:0]   split_near_shift;
  wire         split_near_zero;
  wire [49:0]  split_operand;
  wire         pass_valid;
  wire [1:0]   pass_index;
  wire [31:0]  pass_x;
  wire [31:0]  pass_y;
  wire [31:0]  pass_w;
  wire [23:0]  pass_tag;
  wire         pass_keep;
  wire         classify_busy;
  wire [4:0]   early_exponent;
  wire [25:0]  reciprocal;
  wire [5:0]   reciprocal_exponent;
  wire         project_busy;

  assign fe_busy = conv_busy | classify_busy | split_busy | stack_valid | project_busy;

  rast_convert u_convert (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall[GROUP_CONVERT]),
    .cfg_hold         (cfg_hold),
    .iq_valid         (iq_valid),
    .iq_data          (iq_data),
    .iq_take          (iq_take),
    .conv_take        (conv_take),
    .conv_valid       (conv_valid),
    .conv_values      (conv_values),
    .conv_near_inside (conv_near_inside),
    .conv_near_shift  (conv_near_shift),
    .conv_near_zero   (conv_near_zero),
    .conv_tag         (conv_tag),
    .conv_busy        (conv_busy)
  );

  rast_classify u_classify (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .stall            (stall[GROUP_CLASSIFY]),
    .cfg_guard_x      (cfg_guard_x),
    .cfg_guard_y      (cfg_guard_y),
    .conv_valid       (conv_valid),
    .conv_values      (conv_values),
    .conv_near_inside (conv_near_inside),
    .conv_near_shift  (conv_near_shift),
    .conv_near_zero   (conv_near_zero),
    .conv_tag         (conv_tag),
    .conv_take        (conv_take),
    .stack_valid      (stack_valid),
    .stack_values     (stack_values),
    .stack_mask       (stack_mask),
    .stack_take       (stack_take),
    .split_busy       (split_busy),
    .split_start      (split_start),
    .split_values     (split_values),
    .split_plane      (split_plane),
    .split_outside    (split_outside),
    .split_mask       (split_mask),
    .split_near_shift (split_near_shift),
    .split_near_zero  (split_near_zero),
    .pass_valid       (pass_valid),
    .pass_index       (pass_index),
    .pass_x           (pass_x),
    .pass_y           (pass_y),
    .pass_w           (pass_w),
    .pass_tag         (pass_tag),
    .pass_keep        (pass_keep),
    .classify_busy    (classify_busy)
  );

  rast_splitter #(
    .RECIPROCAL_LATENCY (RECIPROCAL_LATENCY)
  ) u_splitter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .stall               (stall[GROUP_CLASSIFY]),
    .cfg_guard_x         (cfg_guard_x),
    .cfg_guard_y         (cfg_guard_y),
    .split_start         (split_start),
    .split_values        (split_values),
    .split_plane         (split_plane),
    .split_outside       (split_outside),
    .split_mask          (split_mask),
    .split_near_shift    (split_near_shift),
    .split_near_zero     (split_near_zero),
    .split_busy          (split_busy),
    .split_operand       (split_operand),
    .reciprocal          (reciprocal),
    .reciprocal_exponent (reciprocal_exponent),
    .stack_take          (stack_take),
    .stack_valid         (stack_valid),
    .stack_values        (stack_values),
    .stack_mask          (stack_mask)
  );

  rast_reciprocal u_reciprocal (
    .clk                 (clk),
    .scan_en             (scan_en),
    .stall               (stall[GROUP_RECIPROCAL]),
    .split_owner         (split_busy),
    .split_operand       (split_operand),
    .vertex_w            (pass_w),
    .early_exponent      (early_exponent),
    .reciprocal          (reciprocal),
    .reciprocal_exponent (reciprocal_exponent)
  );

  rast_project #(
    .RECIPROCAL_LATENCY (RECIPROCAL_LATENCY)
  ) u_project (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall[GROUP_PROJECT]),
    .cfg_vp_scale_x  (cfg_vp_scale_x),
    .cfg_vp_scale_y  (cfg_vp_scale_y),
    .cfg_vp_offset_x (cfg_vp_offset_x),
    .cfg_vp_offset_y (cfg_vp_offset_y),
    .pass_valid      (pass_valid),
    .pass_index      (pass_index),
    .pass_x          (pass_x),
    .pass_y          (pass_y),
    .pass_tag        (pass_tag),
    .pass_keep       (pass_keep),
    .early_exponent  (early_exponent),
    .reciprocal      (reciprocal),
    .vtx_valid       (vtx_valid),
    .vtx_index       (vtx_index),
    .vtx_x           (vtx_x),
    .vtx_y           (vtx_y),
    .vtx_tag         (vtx_tag),
    .project_busy    (project_busy)
  );

endmodule
