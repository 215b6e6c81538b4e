// Tile walker that steps over the tiles of each setup record and broadcasts their edge values.
module rast_tile_walker #(
  parameter SAMPLES_PER_CYCLE = 8,
  parameter STALL_COPIES = 2
) (
  input clk,
  input rst,
  input scan_en,
  input [STALL_COPIES-1:0] stall,

  input sq_valid,
  input [511:0] sq_data,
  output sq_take,

  output reg broadcast_valid,
  output broadcast_last,
  output [SAMPLES_PER_CYCLE/4*75-1:0] broadcast_a,
  output [SAMPLES_PER_CYCLE/4*90-1:0] broadcast_edge,
  output [SAMPLES_PER_CYCLE-1:0] broadcast_columns,
  output [SAMPLES_PER_CYCLE/4-1:0] broadcast_row,
  output reg [11:0] broadcast_x,
  output reg [11:0] broadcast_y,
  output reg [23:0] broadcast_tag,
  output walk_busy
);

  localparam COPIES = SAMPLES_PER_CYCLE / 4;    // one per group of four lanes
  localparam ROWS = SAMPLES_PER_CYCLE / 8;      // sample rows a cycle, 1, 2 or 4
  localparam ROW_SHIFT = ROWS / 2;
  localparam PHASES = 64 / SAMPLES_PER_CYCLE;   // cycles a tile
  localparam PHASE_BITS = PHASES > 4 ? 3 : PHASES > 2 ? 2 : 1;

  genvar k;
  genvar g;
  genvar c;

  // CONTROL STATE
  // The candidate is the next tile of the walk. It is tested one cycle ahead of the array,
  // and a tile that fails an edge everywhere is skipped in that cycle.
  reg candidate_valid;
  reg [PHASE_BITS-1:0] phase;
  reg first_column;
  reg last_column;
  reg first_row;
  reg last_row;
  wire [2:0] outside;

  wire running = ~stall[0];
  wire reject = |outside;
  wire array_free = ~broadcast_valid | broadcast_last;
  wire candidate_end = last_column & last_row;
  wire advance_ready = candidate_valid & (reject | array_free);
  wire launch_ready = candidate_valid & ~reject & array_free;
  wire take_ready = sq_valid & (~candidate_valid | (advance_ready & candidate_end));

  wire take = take_ready & running;
  wire advance = advance_ready & running;
  wire launch = launch_ready & running;
  wire step_row = advance & last_column;

  assign sq_take = take;
  assign walk_busy = candidate_valid | broadcast_valid;
  assign broadcast_last = &phase;

  // CLOCK GATES
  wire control_clock;
  wire record_clock;
  wire candidate_clock;
  wire row_clock;
  wire tile_clock;

  rast_clock_gate control_gate (
    .clk(clk),
    .enable(running | rst),
    .scan_en(scan_en),
    .gclk(control_clock)
  );

  rast_clock_gate record_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gclk(record_clock)
  );

  rast_clock_gate candidate_gate (
    .clk(clk),
    .enable(take | advance),
    .scan_en(scan_en),
    .gclk(candidate_clock)
  );

  rast_clock_gate row_gate (
    .clk(clk),
    .enable(take | step_row),
    .scan_en(scan_en),
    .gclk(row_clock)
  );

  rast_clock_gate tile_gate (
    .clk(clk),
    .enable(launch),
    .scan_en(scan_en),
    .gclk(tile_clock)
  );

  always @(posedge control_clock) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      broadcast_valid <= 1'b0;
      phase <= {PHASE_BITS{1'b0}};
    end else begin
      candidate_valid <= take_ready | (candidate_valid & ~(advance_ready & candidate_end));
      broadcast_valid <= launch_ready | (broadcast_valid & ~broadcast_last);
      phase <= launch_ready ? {PHASE_BITS{1'b0}} : phase + 1'b1;
    end
  end

  // RECORD FIELDS
  wire [11:0] new_first_x = sq_data[320:309];
  wire [11:0] new_last_x = sq_data[336:325];
  wire [11:0] new_first_y = sq_data[352:341];
  wire [11:0] new_last_y = sq_data[368:357];

  reg [11:0] first_x;
  reg [11:0] last_x;
  reg [11:0] last_y;
  reg [2:0] column_low;
  reg [2:0] column_high;
  reg [2:0] row_low;
  reg [2:0] row_high;
  reg single_column;
  reg [23:0] tag;

  always @(posedge record_clock) begin
    first_x <= new_first_x;
    last_x <= new_last_x;
    last_y <= new_last_y;
    column_low <= sq_data[308:306];
    column_high <= sq_data[324:322];
    row_low <= sq_data[340:338];
    row_high <= sq_data[356:354];
    single_column <= new_first_x == new_last_x;
    tag <= sq_data[393:370];
  end

  // TILE POSITION
  reg [11:0] tile_x;
  reg [11:0] tile_y;
  wire [11:0] next_x = tile_x + 1'b1;
  wire [11:0] next_y = tile_y + 1'b1;

  always @(posedge candidate_clock) begin
    if (take) begin
      tile_x <= new_first_x;
      tile_y <= new_first_y;
      first_column <= 1'b1;
      last_column <= new_first_x == new_last_x;
      first_row <= 1'b1;
      last_row <= new_first_y == new_last_y;
    end else if (last_column) begin
      tile_x <= first_x;
      tile_y <= next_y;
      first_column <= 1'b1;
      last_column <= single_column;
      first_row <= 1'b0;
      last_row <= next_y == last_y;
    end else begin
      tile_x <= next_x;
      first_column <= 1'b0;
      last_column <= next_x == last_x;
    end
  end

  // PIXEL BOX MASKS
  wire [7:0] column_mask = (first_column ? 8'hff << column_low : 8'hff) & (last_column ? 8'hff >> ~column_high : 8'hff);
  wire [7:0] row_mask = (first_row ? 8'hff << row_low : 8'hff) & (last_row ? 8'hff >> ~row_high : 8'hff);

  always @(posedge tile_clock) begin
    broadcast_x <= tile_x;
    broadcast_y <= tile_y;
    broadcast_tag <= tag;
  end

  // EXACT EDGE VALUES
  // Values are kept in units of 256 with the top-left bias (0 or -1) added before the
  // shift, so a sample is covered by an edge exactly when its scaled value is not negative.
  // Every sample value is twice the area of a triangle within the guard band, so it stays
  // below 2^46 in magnitude and 39 bits hold it.
  wire [74:0] record_a;
  wire [74:0] record_b;
  wire [86:0] saturated;

  generate
    for (k = 0; k < 3; k = k + 1) begin : edges
      wire [24:0] new_a = sq_data[102*k +: 25];
      wire [24:0] new_b = sq_data[102*k + 25 +: 25];
      wire [51:0] new_value = sq_data[102*k + 50 +: 52];

      wire new_a_positive = ~new_a[24] & (|new_a);
      wire new_b_positive = ~new_b[24] & (|new_b);
      wire new_top_left = new_a_positive | (~(|new_a) & new_b_positive);
      wire borrow = ~new_top_left & ~(|new_value[7:0]);

      // The corner is the largest sample value of the tile, E + 256 * 7 * (max(A, 0) + max(B, 0)),
      // without the top-left bias, so a tile is skipped when all its samples lie strictly outside.
      wire [38:0] a_part = new_a[24] ? 39'd0 : {14'd0, new_a};
      wire [38:0] b_part = new_b[24] ? 39'd0 : {14'd0, new_b};
      wire [38:0] first_value = new_value[46:8] - {38'd0, borrow};
      wire [38:0] first_corner = new_value[46:8] + {a_part[35:0], 3'b000} + {b_part[35:0], 3'b000} + ~a_part + ~b_part + 39'd2;

      reg [24:0] a;
      reg [24:0] b;
      reg [38:0] value;
      reg [38:0] corner;
      reg [38:0] row_value;
      reg [38:0] row_corner;

      always @(posedge record_clock) begin
        a <= new_a;
        b <= new_b;
      end

      // Column and row steps have adders of their own, so last_column only selects a result.
      wire [38:0] column_step = {{11{a[24]}}, a, 3'b000};
      wire [38:0] row_step = {{11{b[24]}}, b, 3'b000};
      wire [38:0] column_value = value + column_step;
      wire [38:0] column_corner = corner + column_step;
      wire [38:0] row_next_value = row_value + row_step;
      wire [38:0] row_next_corner = row_corner + row_step;
      wire [38:0] next_value = take ? first_value : last_column ? row_next_value : column_value;
      wire [38:0] next_corner = take ? first_corner : last_column ? row_next_corner : column_corner;

      always @(posedge candidate_clock) begin
        value <= next_value;
        corner <= next_corner;
      end

      always @(posedge row_clock) begin
        row_value <= next_value;
        row_corner <= next_corner;
      end

      // Saturate to the 29-bit range, which one tile's offsets can never cross.
      wire fits = &value[38:28] | ~(|value[38:28]);

      assign outside[k] = corner[38];
      assign record_a[25*k +: 25] = a;
      assign record_b[25*k +: 25] = b;
      assign saturated[29*k +: 29] = fits ? value[28:0] : {value[38], {28{~value[38]}}};
    end
  endgenerate

  // BROADCAST COPIES
  // Each group of four lanes gets its own registers, loaded with the edge value of its first
  // sample and stepped down one row group a cycle, so no register drives more than four lanes.
  // The a and b registers are equal in every copy and must not be merged by synthesis.
  generate
    for (g = 0; g < COPIES; g = g + 1) begin : copies
      localparam ROW = g / 2;
      localparam HALF = g % 2;
      localparam [29:0] ROW_FACTOR = ROW;

      wire step_clock;
      wire load_clock;
      wire copy_running = ~stall[STALL_COPIES-1];
      wire [PHASES-1:0] new_rows;

      rast_clock_gate step_gate (
        .clk(clk),
        .enable(copy_running & (launch_ready | (broadcast_valid & ~broadcast_last))),
        .scan_en(scan_en),
        .gclk(step_clock)
      );

      rast_clock_gate load_gate (
        .clk(clk),
        .enable(copy_running & launch_ready),
        .scan_en(scan_en),
        .gclk(load_clock)
      );

      for (c = 0; c < PHASES; c = c + 1) begin : phases
        assign new_rows[c] = row_mask[ROWS*c + ROW];
      end

      reg [3:0] columns;
      reg [PHASES-1:0] rows;

      always @(posedge load_clock) begin
        columns <= column_mask[4*HALF +: 4];
      end

      always @(posedge step_clock) begin
        rows <= launch_ready ? new_rows : rows >> 1;
      end

      assign broadcast_columns[4*g +: 4] = columns;
      assign broadcast_row[g] = rows[0];

      for (k = 0; k < 3; k = k + 1) begin : edges
        wire [24:0] new_a = record_a[25*k +: 25];
        wire [24:0] new_b = record_b[25*k +: 25];
        wire [29:0] a_offset = HALF == 1 ? {{3{new_a[24]}}, new_a, 2'b00} : 30'd0;
        wire [29:0] b_offset = ROW_FACTOR * {{5{new_b[24]}}, new_b};
        wire [29:0] start = {saturated[29*k + 28], saturated[29*k +: 29]};

        reg [24:0] a;
        reg [24:0] b;
        reg [29:0] value;

        always @(posedge load_clock) begin
          a <= new_a;
          b <= new_b;
        end

        wire [29:0] launched = start + a_offset + b_offset;
        wire [29:0] stepped = value + ({{5{b[24]}}, b} << ROW_SHIFT);

        always @(posedge step_clock) begin
          value <= launch_ready ? launched : stepped;
        end

        assign broadcast_a[75*g + 25*k +: 25] = a;
        assign broadcast_edge[90*g + 30*k +: 30] = value;
      end
    end
  endgenerate

endmodule
