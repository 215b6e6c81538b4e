// Tests a whole triangle against the near and guard-band planes while its vertices go on to projection.
module rast_classify (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,
  input  wire [15:0]  cfg_guard_x,
  input  wire [15:0]  cfg_guard_y,
  input  wire         conv_valid,
  input  wire [287:0] conv_values,
  input  wire [2:0]   conv_near_inside,
  input  wire [4:0]   conv_near_shift,
  input  wire         conv_near_zero,
  input  wire [23:0]  conv_tag,
  output wire         conv_take,
  input  wire         stack_valid,
  input  wire [287:0] stack_values,
  input  wire [3:0]   stack_mask,        // planes 1 to 4; the near plane is resolved for every subtriangle
  output wire         stack_take,
  input  wire         split_busy,
  output reg          split_start,
  output reg  [287:0] split_values,
  output reg  [4:0]   split_plane,       // one-hot
  output reg  [2:0]   split_outside,
  output reg  [3:0]   split_mask,        // planes 1 to 4 of the subtriangles
  output reg  [4:0]   split_near_shift,
  output reg          split_near_zero,
  output wire         pass_valid,
  output wire [1:0]   pass_index,
  output wire [31:0]  pass_x,
  output wire [31:0]  pass_y,
  output wire [31:0]  pass_w,
  output wire [23:0]  pass_tag,
  output reg          pass_keep,         // decision for the vertices three cycles after their issue
  output wire         classify_busy
);

  // ISSUE

  // One triangle every third cycle, and none while a split is pending, so that a decision is
  // always known before the next issue. Vertex 0 leaves in the issue cycle, vertices 1 and 2
  // follow from the triangle register, and projection drops them unless the triangle passes.
  reg  [1:0] issue_history;
  wire       issue_ready = ~stall & ~split_busy & ~split_start & ~|issue_history;

  assign stack_take = issue_ready & stack_valid;
  assign conv_take = issue_ready & ~stack_valid & conv_valid;
  assign classify_busy = |issue_history | split_start;

  wire         issue = stack_take | conv_take;
  wire [287:0] issue_values = stack_valid ? stack_values : conv_values;

  wire control_clk;
  wire triangle_clk;
  wire primitive_clk;
  wire product_clk;
  wire first_clk;
  wire decision_clk;

  rast_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  rast_clock_gate u_triangle_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (triangle_clk)
  );

  rast_clock_gate u_primitive_gate (
    .clk     (clk),
    .enable  (conv_take),
    .scan_en (scan_en),
    .gclk    (primitive_clk)
  );

  rast_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  rast_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (issue_history[0] & ~stall),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  rast_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (issue_history[1] & ~stall),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  // TRIANGLE REGISTER

  // Held unchanged while the splitter works on the triangle
  reg [4:0]  triangle_mask;
  reg [2:0]  near_inside;
  reg [23:0] primitive_tag;

  always @(posedge triangle_clk) begin
    split_values <= issue_values;
    triangle_mask <= stack_valid ? {stack_mask, 1'b1} : 5'b0;
  end

  // The near test and N belong to the primitive, and so does the tag of its subtriangles
  always @(posedge primitive_clk) begin
    near_inside <= conv_near_inside;
    split_near_shift <= conv_near_shift;
    split_near_zero <= conv_near_zero;
    primitive_tag <= conv_tag;
  end

  // VERTEX SEQUENCE

  assign pass_valid = issue | |issue_history;
  assign pass_index = issue_history;
  assign pass_x = issue ? issue_values[31:0] : (issue_history[0] ? split_values[127:96] : split_values[223:192]);
  assign pass_y = issue ? issue_values[63:32] : (issue_history[0] ? split_values[159:128] : split_values[255:224]);
  assign pass_w = issue ? issue_values[95:64] : (issue_history[0] ? split_values[191:160] : split_values[287:256]);
  assign pass_tag = conv_take ? conv_tag : primitive_tag;

  // GUARD-BAND PRODUCTS

  // Lane 0 takes vertex 0 in the issue cycle. Lane 1 takes vertex 1 then, and vertex 2 from the
  // triangle register a cycle later. Each G*w is formed as two halves.
  wire [31:0] lane0_w = issue_values[95:64];
  wire [31:0] lane1_w = issue_history[0] ? split_values[287:256] : issue_values[191:160];

  wire signed [31:0] lane0_x_high = $signed({1'b0, cfg_guard_x}) * $signed(lane0_w[31:16]);
  wire signed [31:0] lane0_y_high = $signed({1'b0, cfg_guard_y}) * $signed(lane0_w[31:16]);
  wire signed [31:0] lane1_x_high = $signed({1'b0, cfg_guard_x}) * $signed(lane1_w[31:16]);
  wire signed [31:0] lane1_y_high = $signed({1'b0, cfg_guard_y}) * $signed(lane1_w[31:16]);

  reg [31:0] guard_x_high [0:1];
  reg [31:0] guard_x_low [0:1];
  reg [31:0] guard_y_high [0:1];
  reg [31:0] guard_y_low [0:1];

  always @(posedge product_clk) begin
    guard_x_high[0] <= lane0_x_high;
    guard_x_low[0] <= cfg_guard_x * lane0_w[15:0];
    guard_y_high[0] <= lane0_y_high;
    guard_y_low[0] <= cfg_guard_y * lane0_w[15:0];
    guard_x_high[1] <= lane1_x_high;
    guard_x_low[1] <= cfg_guard_x * lane1_w[15:0];
    guard_y_high[1] <= lane1_y_high;
    guard_y_low[1] <= cfg_guard_y * lane1_w[15:0];
  end

  // PLANE TESTS

  // Bits: left, right, bottom, top
  wire [3:0] lane_inside [0:1];
  wire [63:0] lane_xy [0:1];

  assign lane_xy[0] = split_values[63:0];
  assign lane_xy[1] = issue_history[1] ? split_values[255:192] : split_values[159:96];

  genvar lane;

  generate
    for (lane = 0; lane < 2; lane = lane + 1) begin : test
      wire [31:0] x = lane_xy[lane][31:0];
      wire [31:0] y = lane_xy[lane][63:32];
      wire [48:0] guard_x_w = {guard_x_high[lane][31], guard_x_high[lane], 16'b0} + {17'b0, guard_x_low[lane]};
      wire [48:0] guard_y_w = {guard_y_high[lane][31], guard_y_high[lane], 16'b0} + {17'b0, guard_y_low[lane]};
      wire [48:0] x_256 = {{9{x[31]}}, x, 8'b0};
      wire [48:0] y_256 = {{9{y[31]}}, y, 8'b0};
      wire signed [48:0] distance_left = guard_x_w + x_256;
      wire signed [48:0] distance_right = guard_x_w - x_256;
      wire signed [48:0] distance_bottom = guard_y_w + y_256;
      wire signed [48:0] distance_top = guard_y_w - y_256;
      assign lane_inside[lane][0] = distance_left >= 0;
      assign lane_inside[lane][1] = distance_right >= 0;
      assign lane_inside[lane][2] = distance_bottom >= 0;
      assign lane_inside[lane][3] = distance_top >= 0;
    end
  endgenerate

  reg [3:0] inside_vertex0;
  reg [3:0] inside_vertex1;

  always @(posedge first_clk) begin
    inside_vertex0 <= lane_inside[0];
    inside_vertex1 <= lane_inside[1];
  end

  // DECISION

  wire [3:0] inside_vertex2 = lane_inside[1];
  wire [4:0] all_outside;
  wire [4:0] all_inside;

  assign all_outside[0] = ~|near_inside;
  assign all_inside[0] = &near_inside;

  genvar plane;

  generate
    for (plane = 1; plane < 5; plane = plane + 1) begin : planes
      wire [2:0] vertices_inside = {inside_vertex2[plane-1], inside_vertex1[plane-1], inside_vertex0[plane-1]};
      assign all_outside[plane] = ~|vertices_inside;
      assign all_inside[plane] = &vertices_inside;
    end
  endgenerate

  wire       discard = |(all_outside & ~triangle_mask);
  wire [4:0] resolved = triangle_mask | all_inside;
  wire [4:0] crossing = ~resolved;
  wire [4:0] first_crossing = crossing & ~(crossing - 5'd1);
  wire       split = ~discard & |crossing;
  wire       pass = ~discard & ~|crossing;

  wire [2:0] outside = ({3{first_crossing[0]}} & ~near_inside)
                     | ({3{first_crossing[1]}} & ~{inside_vertex2[0], inside_vertex1[0], inside_vertex0[0]})
                     | ({3{first_crossing[2]}} & ~{inside_vertex2[1], inside_vertex1[1], inside_vertex0[1]})
                     | ({3{first_crossing[3]}} & ~{inside_vertex2[2], inside_vertex1[2], inside_vertex0[2]})
                     | ({3{first_crossing[4]}} & ~{inside_vertex2[3], inside_vertex1[3], inside_vertex0[3]});

  always @(posedge decision_clk) begin
    split_plane <= first_crossing;
    split_outside <= outside;
    split_mask <= resolved[4:1] | first_crossing[4:1];
  end

  always @(posedge control_clk) begin
    if (rst) begin
      issue_history <= 2'b00;
      split_start <= 1'b0;
      pass_keep <= 1'b0;
    end else begin
      issue_history <= {issue_history[0], issue};
      split_start <= issue_history[1] & split;
      if (issue_history[1])
        pass_keep <= pass;
    end
  end

endmodule
