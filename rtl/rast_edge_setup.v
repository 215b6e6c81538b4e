// Cull, edge setup and scissored pixel box of one triangle, one edge a cycle.
module rast_edge_setup #(
  parameter STALL_COPIES = 2
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    scan_en,
  input  wire [STALL_COPIES-1:0] stall,
  input  wire                    vtx_valid,
  input  wire [1:0]              vtx_index,
  input  wire [23:0]             vtx_x,
  input  wire [23:0]             vtx_y,
  input  wire [23:0]             vtx_tag,
  input  wire [1:0]              cfg_cull,
  input  wire [15:0]             cfg_scissor_xmin,
  input  wire [15:0]             cfg_scissor_xmax,
  input  wire [15:0]             cfg_scissor_ymin,
  input  wire [15:0]             cfg_scissor_ymax,
  output wire                    es_busy,
  output wire                    rec_valid,
  output wire [511:0]            rec_data
);

  // The first copy of the stall holds vertex capture, area and box, the last
  // copy the edge pipeline and the record.
  wire stall_front = stall[0];
  wire stall_back = stall[STALL_COPIES-1];

  // VERTEX CAPTURE
  wire take_vertex0 = vtx_valid & ~stall_front & (vtx_index == 2'd0);
  wire take_vertex1 = vtx_valid & ~stall_front & (vtx_index == 2'd1);
  wire take_vertex2 = vtx_valid & ~stall_front & (vtx_index == 2'd2);

  wire vertex0_clock;
  wire vertex1_clock;

  rast_clock_gate u_vertex0_gate (
    .clk     (clk),
    .enable  (take_vertex0),
    .scan_en (scan_en),
    .gclk    (vertex0_clock)
  );

  rast_clock_gate u_vertex1_gate (
    .clk     (clk),
    .enable  (take_vertex1),
    .scan_en (scan_en),
    .gclk    (vertex1_clock)
  );

  reg [23:0] vertex0_x;
  reg [23:0] vertex0_y;
  reg [23:0] vertex1_x;
  reg [23:0] vertex1_y;
  reg [24:0] area_coefficient_x;        // y0 - y1
  reg [24:0] area_coefficient_y;        // x1 - x0
  reg        x0_below_x1;
  reg        y0_below_y1;

  always @(posedge vertex0_clock) begin
    vertex0_x <= vtx_x;
    vertex0_y <= vtx_y;
  end

  always @(posedge vertex1_clock) begin
    vertex1_x <= vtx_x;
    vertex1_y <= vtx_y;
    area_coefficient_x <= {vertex0_y[23], vertex0_y} - {vtx_y[23], vtx_y};
    area_coefficient_y <= {vtx_x[23], vtx_x} - {vertex0_x[23], vertex0_x};
    x0_below_x1 <= {~vertex0_x[23], vertex0_x[22:0]} < {~vtx_x[23], vtx_x[22:0]};
    y0_below_y1 <= {~vertex0_y[23], vertex0_y[22:0]} < {~vtx_y[23], vtx_y[22:0]};
  end

  // BOUNDING BOX OF THE THREE VERTICES
  // Signed compares flip the sign bits and compare unsigned.
  wire x0_below_x2 = {~vertex0_x[23], vertex0_x[22:0]} < {~vtx_x[23], vtx_x[22:0]};
  wire x1_below_x2 = {~vertex1_x[23], vertex1_x[22:0]} < {~vtx_x[23], vtx_x[22:0]};
  wire y0_below_y2 = {~vertex0_y[23], vertex0_y[22:0]} < {~vtx_y[23], vtx_y[22:0]};
  wire y1_below_y2 = {~vertex1_y[23], vertex1_y[22:0]} < {~vtx_y[23], vtx_y[22:0]};

  wire [23:0] lowest_x = x0_below_x1 ? (x0_below_x2 ? vertex0_x : vtx_x) : (x1_below_x2 ? vertex1_x : vtx_x);
  wire [23:7] highest_x = x0_below_x1 ? (x1_below_x2 ? vtx_x[23:7] : vertex1_x[23:7]) : (x0_below_x2 ? vtx_x[23:7] : vertex0_x[23:7]);
  wire [23:0] lowest_y = y0_below_y1 ? (y0_below_y2 ? vertex0_y : vtx_y) : (y1_below_y2 ? vertex1_y : vtx_y);
  wire [23:7] highest_y = y0_below_y1 ? (y1_below_y2 ? vtx_y[23:7] : vertex1_y[23:7]) : (y0_below_y2 ? vtx_y[23:7] : vertex0_y[23:7]);

  // ceil((low - 128) / 256) and floor((high - 128) / 256)
  wire [15:0] column_low_next = lowest_x[23:8] + {15'd0, lowest_x[7:0] > 8'd128};
  wire [15:0] column_high_next = highest_x[23:8] - {15'd0, ~highest_x[7]};
  wire [15:0] row_low_next = lowest_y[23:8] + {15'd0, lowest_y[7:0] > 8'd128};
  wire [15:0] row_high_next = highest_y[23:8] - {15'd0, ~highest_y[7]};

  // AREA, FIRST STAGE
  // area = (y0 - y1) * (x2 - x0) + (x1 - x0) * (y2 - y0)
  wire [287:0] area_rows_next;

  rast_fused_product u_area_product (
    .coefficient_x (area_coefficient_x),
    .minuend_x     (vtx_x),
    .subtrahend_x  (vertex0_x),
    .coefficient_y (area_coefficient_y),
    .minuend_y     (vtx_y),
    .subtrahend_y  (vertex0_y),
    .negate        (1'b0),
    .partial_rows  (area_rows_next)
  );

  // TRIANGLE REGISTER
  wire triangle_clock;

  rast_clock_gate u_triangle_gate (
    .clk     (clk),
    .enable  (take_vertex2),
    .scan_en (scan_en),
    .gclk    (triangle_clock)
  );

  reg [23:0]  triangle_x0;
  reg [23:0]  triangle_y0;
  reg [23:0]  triangle_x1;
  reg [23:0]  triangle_y1;
  reg [23:0]  triangle_x2;
  reg [23:0]  triangle_y2;
  reg [23:0]  triangle_tag;
  reg [15:0]  column_low;
  reg [15:0]  column_high;
  reg [15:0]  row_low;
  reg [15:0]  row_high;
  reg [287:0] area_rows;

  always @(posedge triangle_clock) begin
    triangle_x0 <= vertex0_x;
    triangle_y0 <= vertex0_y;
    triangle_x1 <= vertex1_x;
    triangle_y1 <= vertex1_y;
    triangle_x2 <= vtx_x;
    triangle_y2 <= vtx_y;
    triangle_tag <= vtx_tag;
    column_low <= column_low_next;
    column_high <= column_high_next;
    row_low <= row_low_next;
    row_high <= row_high_next;
    area_rows <= area_rows_next;
  end

  // SEQUENCE
  // step[n] is high n cycles after vertex 2 was taken. A new triangle can
  // start every third cycle, so step[n] and step[n+3] may be high together.
  wire control_clock;

  rast_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall_front | rst),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  reg [5:1] step;
  reg       record_pending;
  reg       product_keep;

  always @(posedge control_clock) begin
    if (rst) begin
      step <= 5'd0;
      record_pending <= 1'b0;
    end else begin
      step <= {step[4:1], take_vertex2};
      record_pending <= step[5] & product_keep;
    end
  end

  // AREA SIGN AND SCISSORED BOX
  wire [47:0] area;

  rast_fused_sum u_area_sum (
    .partial_rows (area_rows),
    .total        (area)
  );

  wire column_low_below_scissor = {~column_low[15], column_low[14:0]} < {~cfg_scissor_xmin[15], cfg_scissor_xmin[14:0]};
  wire column_high_below_scissor = {~column_high[15], column_high[14:0]} < {~cfg_scissor_xmax[15], cfg_scissor_xmax[14:0]};
  wire row_low_below_scissor = {~row_low[15], row_low[14:0]} < {~cfg_scissor_ymin[15], cfg_scissor_ymin[14:0]};
  wire row_high_below_scissor = {~row_high[15], row_high[14:0]} < {~cfg_scissor_ymax[15], cfg_scissor_ymax[14:0]};

  wire box_clock;

  rast_clock_gate u_box_gate (
    .clk     (clk),
    .enable  (step[1] & ~stall_front),
    .scan_en (scan_en),
    .gclk    (box_clock)
  );

  reg        area_negative;
  reg        area_zero;
  reg [15:0] px_min;
  reg [15:0] px_max;
  reg [15:0] py_min;
  reg [15:0] py_max;

  always @(posedge box_clock) begin
    area_negative <= area[47];
    area_zero <= ~|area;
    px_min <= column_low_below_scissor ? cfg_scissor_xmin : column_low;
    px_max <= column_high_below_scissor ? column_high : cfg_scissor_xmax;
    py_min <= row_low_below_scissor ? cfg_scissor_ymin : row_low;
    py_max <= row_high_below_scissor ? row_high : cfg_scissor_ymax;
  end

  // EDGE OPERANDS
  // Edges are taken in vertex order, edge m from vertex m to vertex m+1. A
  // triangle with negative area gets the same edges reversed and negated.
  wire [23:0] start_x = step[1] ? triangle_x0 : (step[2] ? triangle_x1 : triangle_x2);
  wire [23:0] start_y = step[1] ? triangle_y0 : (step[2] ? triangle_y1 : triangle_y2);
  wire [23:0] end_x = step[1] ? triangle_x1 : (step[2] ? triangle_x2 : triangle_x0);
  wire [23:0] end_y = step[1] ? triangle_y1 : (step[2] ? triangle_y2 : triangle_y0);

  wire operand_clock;

  rast_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  ((step[1] | step[2] | step[3]) & ~stall_back),
    .scan_en (scan_en),
    .gclk    (operand_clock)
  );

  reg [24:0] edge_a;
  reg [24:0] edge_b;
  reg [23:0] edge_x;
  reg [23:0] edge_y;

  always @(posedge operand_clock) begin
    edge_a <= {start_y[23], start_y} - {end_y[23], end_y};
    edge_b <= {end_x[23], end_x} - {start_x[23], start_x};
    edge_x <= start_x;
    edge_y <= start_y;
  end

  // EDGE PRODUCT, FIRST STAGE
  wire [23:0] first_sample_x = {px_min[15:3], 11'h080};
  wire [23:0] first_sample_y = {py_min[15:3], 11'h080};

  wire [287:0] product_rows_next;

  rast_fused_product u_edge_product (
    .coefficient_x (edge_a),
    .minuend_x     (first_sample_x),
    .subtrahend_x  (edge_x),
    .coefficient_y (edge_b),
    .minuend_y     (first_sample_y),
    .subtrahend_y  (edge_y),
    .negate        (area_negative),
    .partial_rows  (product_rows_next)
  );

  wire px_empty = {~px_max[15], px_max[14:0]} < {~px_min[15], px_min[14:0]};
  wire py_empty = {~py_max[15], py_max[14:0]} < {~py_min[15], py_min[14:0]};
  wire area_culled = area_zero | (cfg_cull[0] & area_negative) | (cfg_cull[1] & ~area_negative);

  wire product_clock;

  rast_clock_gate u_product_gate (
    .clk     (clk),
    .enable  ((step[2] | step[3] | step[4]) & ~stall_back),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  reg [287:0] product_rows;
  reg [24:0]  product_a;
  reg [24:0]  product_b;
  reg         product_reversed;

  always @(posedge product_clock) begin
    product_rows <= product_rows_next;
    product_a <= area_negative ? 25'd0 - edge_a : edge_a;
    product_b <= area_negative ? 25'd0 - edge_b : edge_b;
    product_reversed <= area_negative;
    product_keep <= ~(area_culled | px_empty | py_empty);
  end

  // EDGE PRODUCT, SECOND STAGE
  wire [47:0] edge_value;

  rast_fused_sum u_edge_sum (
    .partial_rows (product_rows),
    .total        (edge_value)
  );

  // RECORD
  // Record edge k comes from edge m = k, or from m = 2 - k when reversed.
  wire [2:0] field_write;

  assign field_write[0] = product_reversed ? step[5] : step[3];
  assign field_write[1] = step[4];
  assign field_write[2] = product_reversed ? step[3] : step[5];

  wire [97:0] field_data [0:2];

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : field
      wire field_clock;
      reg [97:0] stored;

      rast_clock_gate u_field_gate (
        .clk     (clk),
        .enable  (field_write[k] & ~stall_back),
        .scan_en (scan_en),
        .gclk    (field_clock)
      );

      always @(posedge field_clock) begin
        stored <= {edge_value, product_b, product_a};
      end

      assign field_data[k] = stored;
    end
  endgenerate

  wire summary_clock;

  rast_clock_gate u_summary_gate (
    .clk     (clk),
    .enable  (step[3] & ~stall_back),
    .scan_en (scan_en),
    .gclk    (summary_clock)
  );

  reg [15:0] record_px_min;
  reg [15:0] record_px_max;
  reg [15:0] record_py_min;
  reg [15:0] record_py_max;
  reg [23:0] record_tag;

  always @(posedge summary_clock) begin
    record_px_min <= px_min;
    record_px_max <= px_max;
    record_py_min <= py_min;
    record_py_max <= py_max;
    record_tag <= triangle_tag;
  end

  // OUTPUTS
  assign rec_valid = record_pending & ~stall_back;
  assign es_busy = (|step) | record_pending;

  assign rec_data[101:0] = {{4{field_data[0][97]}}, field_data[0]};
  assign rec_data[203:102] = {{4{field_data[1][97]}}, field_data[1]};
  assign rec_data[305:204] = {{4{field_data[2][97]}}, field_data[2]};
  assign rec_data[369:306] = {record_py_max, record_py_min, record_px_max, record_px_min};
  assign rec_data[393:370] = record_tag;
  assign rec_data[511:394] = 118'd0;

endmodule
