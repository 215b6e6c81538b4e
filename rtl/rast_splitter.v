// Splits a triangle against one plane and keeps the subtriangles on the reinsertion stack.
module rast_splitter #(
  parameter RECIPROCAL_LATENCY = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,
  input  wire [15:0]  cfg_guard_x,
  input  wire [15:0]  cfg_guard_y,
  input  wire         split_start,
  input  wire [287:0] split_values,
  input  wire [4:0]   split_plane,       // one-hot: near, left, right, bottom, top
  input  wire [2:0]   split_outside,
  input  wire [3:0]   split_mask,
  input  wire [4:0]   split_near_shift,
  input  wire         split_near_zero,
  output wire         split_busy,
  output reg  [49:0]  split_operand,     // D_a - D_b for the reciprocal
  input  wire [25:0]  reciprocal,
  input  wire [5:0]   reciprocal_exponent,
  input  wire         stack_take,
  output wire         stack_valid,
  output wire [287:0] stack_values,
  output wire [3:0]   stack_mask
);

  // SCHEDULE

  // Every split runs the same fixed sequence of steps. The multiplier takes an operation each
  // step and writes its result three steps later; the reciprocal answers RECIPROCAL_LATENCY
  // steps after the denominator is offered.
  localparam STEP_DENOMINATOR = 6;
  localparam STEP_RATIO = STEP_DENOMINATOR + 1 + RECIPROCAL_LATENCY;
  localparam STEP_COMPONENT = STEP_RATIO + 4;
  localparam STEP_PLACE = STEP_COMPONENT + 4;
  localparam STEP_PUSH = STEP_PLACE + 5;
  localparam STEP_LAST = STEP_PUSH + 1;
  localparam RESULT_DELAY = 3;

  reg  [4:0] step;
  wire       active = split_start | split_busy;

  assign split_busy = |step;

  wire issue_distance = active & (step <= 5'd2);
  wire issue_ratio = (step == STEP_RATIO) | (step == STEP_RATIO + 1);
  wire issue_component = (step >= STEP_COMPONENT) & (step <= STEP_COMPONENT + 3);
  wire issue_second = (step == STEP_DENOMINATOR + 1) | (step == STEP_RATIO + 1) | (step == STEP_COMPONENT + 1)
                    | (step == STEP_COMPONENT + 3) | (step == STEP_PLACE + 1);
  wire issue_later_component = (step == STEP_COMPONENT + 2) | (step == STEP_COMPONENT + 3);

  wire write_distance = (step >= RESULT_DELAY) & (step <= RESULT_DELAY + 2);
  wire write_ratio_a = step == STEP_RATIO + RESULT_DELAY;
  wire write_ratio_b = step == STEP_RATIO + RESULT_DELAY + 1;
  wire write_first_a = step == STEP_COMPONENT + RESULT_DELAY;
  wire write_first_b = step == STEP_COMPONENT + RESULT_DELAY + 1;
  wire write_second_a = step == STEP_COMPONENT + RESULT_DELAY + 2;
  wire write_second_b = step == STEP_COMPONENT + RESULT_DELAY + 3;
  wire write_place_a = step == STEP_PLACE + RESULT_DELAY;
  wire write_place_b = step == STEP_PLACE + RESULT_DELAY + 1;
  wire push_first = step == STEP_PUSH;
  wire push_second = step == STEP_LAST;

  // ROLES OF THE VERTICES

  wire plane_near = split_plane[0];
  wire plane_x = split_plane[1] | split_plane[2];
  wire plane_y = split_plane[3] | split_plane[4];
  wire plane_low = split_plane[1] | split_plane[3];

  // With one vertex outside it is the corner and both new vertices lie on its edges; with two
  // outside the inside vertex is the corner.
  wire       one_outside = ~((split_outside[0] & split_outside[1]) | (split_outside[0] & split_outside[2])
                           | (split_outside[1] & split_outside[2]));
  wire [2:0] corner = one_outside ? split_outside : ~split_outside;
  wire [2:0] next1 = {corner[1], corner[0], corner[2]};
  wire [2:0] next2 = {corner[0], corner[2], corner[1]};
  wire [2:0] inside_a = one_outside ? next1 : corner;
  wire [2:0] outside_a = one_outside ? corner : next1;
  wire [2:0] inside_b = one_outside ? next2 : corner;
  wire [2:0] outside_b = one_outside ? corner : next2;

  function [95:0] pick_vertex;
    input [2:0]   select;
    input [287:0] values;
    begin
      pick_vertex = ({96{select[0]}} & values[95:0]) | ({96{select[1]}} & values[191:96])
                  | ({96{select[2]}} & values[287:192]);
    end
  endfunction

  function [31:0] pick_component;
    input [2:0]  select;              // x, y, w
    input [95:0] vertex;
    begin
      pick_component = ({32{select[0]}} & vertex[31:0]) | ({32{select[1]}} & vertex[63:32])
                     | ({32{select[2]}} & vertex[95:64]);
    end
  endfunction

  wire [95:0] vertex_corner = pick_vertex(corner, split_values);
  wire [95:0] vertex_next1 = pick_vertex(next1, split_values);
  wire [95:0] vertex_next2 = pick_vertex(next2, split_values);

  // RESULT REGISTERS

  reg  [48:0] distance [0:2];
  reg  [24:0] ratio_a;
  reg  [24:0] ratio_b;
  reg  [31:0] new_a_x;
  reg  [31:0] new_a_y;
  reg  [31:0] new_a_w;
  reg  [31:0] new_b_x;
  reg  [31:0] new_b_y;
  reg  [31:0] new_b_w;

  wire [95:0] new_a = {new_a_w, new_a_y, new_a_x};
  wire [95:0] new_b = {new_b_w, new_b_y, new_b_x};

  // N is a power of two, or zero below one unit
  wire [31:0] near_units = split_near_zero ? 32'd0 : (32'd1 << split_near_shift);
  wire [31:0] near_w = split_near_zero ? 32'd1 : near_units;

  // OPERANDS

  wire [2:0]  distance_vertex = {step == 5'd2, step == 5'd1, step == 5'd0};
  wire [95:0] vertex_distance = pick_vertex(distance_vertex, split_values);
  wire [31:0] side_value = plane_x ? vertex_distance[31:0] : vertex_distance[63:32];
  wire [57:0] side_256 = {{18{side_value[31]}}, side_value, 8'b0};
  wire [15:0] guard_gain = plane_x ? cfg_guard_x : cfg_guard_y;

  wire [2:0]  inside_select = issue_second ? inside_b : inside_a;
  wire [2:0]  outside_select = issue_second ? outside_b : outside_a;
  wire [95:0] vertex_inside = pick_vertex(inside_select, split_values);
  wire [95:0] vertex_outside = pick_vertex(outside_select, split_values);
  wire [48:0] distance_inside = ({49{inside_select[0]}} & distance[0]) | ({49{inside_select[1]}} & distance[1])
                              | ({49{inside_select[2]}} & distance[2]);
  wire [48:0] distance_outside = ({49{outside_select[0]}} & distance[0]) | ({49{outside_select[1]}} & distance[1])
                               | ({49{outside_select[2]}} & distance[2]);

  // t = D_a * r >> (k + 1), with D_a cut to 25 bits once k passes 24
  wire        wide = reciprocal_exponent > 6'd24;
  wire [4:0]  numerator_shift = wide ? reciprocal_exponent[4:0] - 5'd24 : 5'd0;
  wire [4:0]  ratio_shift = wide ? 5'd25 : reciprocal_exponent[4:0] + 5'd1;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [47:0] numerator = distance_inside[47:0] >> numerator_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  // First component: x for the near plane, else w. Second: the one the plane leaves free.
  wire [2:0]  component_select = issue_later_component ? {1'b0, ~plane_y, plane_y} : {~plane_near, 1'b0, plane_near};
  wire [31:0] component_inside = pick_component(component_select, vertex_inside);
  wire [31:0] component_outside = pick_component(component_select, vertex_outside);
  wire [31:0] place_w = issue_second ? new_b_w : new_a_w;

  reg  [24:0] operand_a;
  reg  [32:0] minuend;
  reg  [32:0] subtrahend;
  reg  [57:0] addend;
  reg  [4:0]  result_shift;

  always @(*) begin
    operand_a = {9'd0, guard_gain};
    minuend = {place_w[31], place_w};
    subtrahend = 33'd0;
    addend = 58'd0;
    result_shift = 5'd8;
    if (issue_distance) begin
      minuend = {vertex_distance[95], vertex_distance[95:64]};
      result_shift = 5'd0;
      if (plane_near) begin
        operand_a = 25'd256;
        subtrahend = {1'b0, near_units};
      end else if (plane_low) begin
        addend = side_256;
      end else begin
        addend = -side_256;
      end
    end else if (issue_ratio) begin
      operand_a = numerator[24:0];
      minuend = {7'd0, reciprocal};
      result_shift = ratio_shift;
    end else if (issue_component) begin
      operand_a = issue_second ? ratio_b : ratio_a;
      minuend = {component_outside[31], component_outside};
      subtrahend = {component_inside[31], component_inside};
      addend = {{2{component_inside[31]}}, component_inside, 24'd0};
      result_shift = 5'd24;
    end else if (plane_low) begin
      // -((G * w) >>> 8) is formed as (G * -w + 255) >>> 8
      minuend = 33'd0;
      subtrahend = {place_w[31], place_w};
      addend = 58'd255;
    end
  end

  // MULTIPLIER

  wire pipe_clk;

  rast_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  reg  [24:0] multiply_a;
  reg  [32:0] multiply_b;
  reg  [57:0] multiply_addend;
  reg  [4:0]  multiply_shift;
  reg  [44:0] product_high;
  reg  [57:0] product_low;
  reg  [4:0]  product_shift;
  reg  [57:0] product;
  reg  [4:0]  post_shift;

  wire signed [44:0] partial_high = $signed({1'b0, multiply_a[24:13]}) * $signed(multiply_b);
  wire signed [57:0] partial_low = $signed({1'b0, multiply_a[12:0]}) * $signed(multiply_b) + $signed(multiply_addend);

  always @(posedge pipe_clk) begin
    multiply_a <= operand_a;
    multiply_b <= minuend - subtrahend;
    multiply_addend <= addend;
    multiply_shift <= result_shift;
    product_high <= partial_high;
    product_low <= partial_low;
    product_shift <= multiply_shift;
    product <= {product_high, 13'd0} + product_low;
    post_shift <= product_shift;
  end

  // RESULTS

  wire signed [57:0] shifted = $signed(product) >>> post_shift;
  wire        ratio_over = (|shifted[57:25]) | (shifted[24] & |shifted[23:0]);
  wire [24:0] ratio_value = ratio_over ? 25'h1000000 : shifted[24:0];
  wire        fits = (&shifted[57:31]) | ~|shifted[57:31];
  wire [31:0] saturated = fits ? shifted[31:0] : {shifted[57], {31{~shifted[57]}}};

  wire write_x_a = (write_first_a & plane_near) | (write_second_a & plane_y) | (write_place_a & plane_x);
  wire write_x_b = (write_first_b & plane_near) | (write_second_b & plane_y) | (write_place_b & plane_x);
  wire write_y_a = (write_second_a & ~plane_y) | (write_place_a & plane_y);
  wire write_y_b = (write_second_b & ~plane_y) | (write_place_b & plane_y);
  wire write_w_a = (write_first_a & ~plane_near) | (split_start & plane_near);
  wire write_w_b = (write_first_b & ~plane_near) | (split_start & plane_near);
  wire [31:0] w_value = split_start ? near_w : saturated;

  wire distance_clk;
  wire ratio_a_clk;
  wire ratio_b_clk;
  wire denominator_clk;
  wire a_x_clk;
  wire a_y_clk;
  wire a_w_clk;
  wire b_x_clk;
  wire b_y_clk;
  wire b_w_clk;

  rast_clock_gate u_distance_gate (
    .clk     (clk),
    .enable  (write_distance & ~stall),
    .scan_en (scan_en),
    .gclk    (distance_clk)
  );

  rast_clock_gate u_ratio_a_gate (
    .clk     (clk),
    .enable  (write_ratio_a & ~stall),
    .scan_en (scan_en),
    .gclk    (ratio_a_clk)
  );

  rast_clock_gate u_ratio_b_gate (
    .clk     (clk),
    .enable  (write_ratio_b & ~stall),
    .scan_en (scan_en),
    .gclk    (ratio_b_clk)
  );

  rast_clock_gate u_denominator_gate (
    .clk     (clk),
    .enable  (((step == STEP_DENOMINATOR) | (step == STEP_DENOMINATOR + 1)) & ~stall),
    .scan_en (scan_en),
    .gclk    (denominator_clk)
  );

  rast_clock_gate u_a_x_gate (
    .clk     (clk),
    .enable  (write_x_a & ~stall),
    .scan_en (scan_en),
    .gclk    (a_x_clk)
  );

  rast_clock_gate u_a_y_gate (
    .clk     (clk),
    .enable  (write_y_a & ~stall),
    .scan_en (scan_en),
    .gclk    (a_y_clk)
  );

  rast_clock_gate u_a_w_gate (
    .clk     (clk),
    .enable  (write_w_a & ~stall),
    .scan_en (scan_en),
    .gclk    (a_w_clk)
  );

  rast_clock_gate u_b_x_gate (
    .clk     (clk),
    .enable  (write_x_b & ~stall),
    .scan_en (scan_en),
    .gclk    (b_x_clk)
  );

  rast_clock_gate u_b_y_gate (
    .clk     (clk),
    .enable  (write_y_b & ~stall),
    .scan_en (scan_en),
    .gclk    (b_y_clk)
  );

  rast_clock_gate u_b_w_gate (
    .clk     (clk),
    .enable  (write_w_b & ~stall),
    .scan_en (scan_en),
    .gclk    (b_w_clk)
  );

  // Distances arrive in vertex order and shift in from the top
  always @(posedge distance_clk) begin
    distance[2] <= shifted[48:0];
    distance[1] <= distance[2];
    distance[0] <= distance[1];
  end

  always @(posedge ratio_a_clk) begin
    ratio_a <= ratio_value;
  end

  always @(posedge ratio_b_clk) begin
    ratio_b <= ratio_value;
  end

  wire [49:0] denominator = {distance_inside[48], distance_inside} - {distance_outside[48], distance_outside};

  always @(posedge denominator_clk) begin
    split_operand <= denominator;
  end

  always @(posedge a_x_clk) begin
    new_a_x <= saturated;
  end

  always @(posedge a_y_clk) begin
    new_a_y <= saturated;
  end

  always @(posedge a_w_clk) begin
    new_a_w <= w_value;
  end

  always @(posedge b_x_clk) begin
    new_b_x <= saturated;
  end

  always @(posedge b_y_clk) begin
    new_b_y <= saturated;
  end

  always @(posedge b_w_clk) begin
    new_b_w <= w_value;
  end

  // REINSERTION STACK

  // Entry 0 is the top. A split pops its parent before it pushes, so the depth never passes six.
  reg  [291:0] entry [0:4];
  reg  [291:0] entry_last;
  reg  [2:0]   depth;
  wire         push = push_first | (push_second & one_outside);

  // One outside: (Qa, v_k+2, Qb) first, then (Qa, v_k+1, v_k+2). Two outside: (v_k, Qa, Qb).
  wire [95:0] child_0 = one_outside ? new_a : vertex_corner;
  wire [95:0] child_1 = one_outside ? (push_second ? vertex_next1 : vertex_next2) : new_a;
  wire [95:0] child_2 = push_second ? vertex_next2 : new_b;
  wire [291:0] child = {split_mask, child_2, child_1, child_0};

  assign stack_valid = |depth;
  assign stack_values = entry[0][287:0];
  assign stack_mask = entry[0][291:288];

  wire stack_clk;
  wire bottom_clk;

  rast_clock_gate u_stack_gate (
    .clk     (clk),
    .enable  ((push | stack_take) & ~stall),
    .scan_en (scan_en),
    .gclk    (stack_clk)
  );

  rast_clock_gate u_bottom_gate (
    .clk     (clk),
    .enable  (push & ~stall),
    .scan_en (scan_en),
    .gclk    (bottom_clk)
  );

  always @(posedge stack_clk) begin
    entry[0] <= push ? child : entry[1];
    entry[1] <= push ? entry[0] : entry[2];
    entry[2] <= push ? entry[1] : entry[3];
    entry[3] <= push ? entry[2] : entry[4];
    entry[4] <= push ? entry[3] : entry_last;
  end

  always @(posedge bottom_clk) begin
    entry_last <= entry[4];
  end

  // CONTROL

  wire control_clk;

  rast_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always @(posedge control_clk) begin
    if (rst) begin
      step <= 5'd0;
      depth <= 3'd0;
    end else begin
      if (active)
        step <= (step == STEP_LAST) ? 5'd0 : step + 5'd1;
      if (push)
        depth <= depth + 3'd1;
      else if (stack_take)
        depth <= depth - 3'd1;
    end
  end

endmodule
