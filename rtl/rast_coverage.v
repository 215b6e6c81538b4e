// Coverage array that tests the samples of one 8x8 tile against three edges and the pixel box.
module rast_coverage #(
  parameter SAMPLES_PER_CYCLE = 8
) (
  input clk,
  input rst,
  input scan_en,
  input stall,

  input broadcast_valid,
  input broadcast_last,
  input [SAMPLES_PER_CYCLE/4*75-1:0] broadcast_a,
  input [SAMPLES_PER_CYCLE/4*90-1:0] broadcast_edge,
  input [SAMPLES_PER_CYCLE-1:0] broadcast_columns,
  input [SAMPLES_PER_CYCLE/4-1:0] broadcast_row,
  input [11:0] broadcast_x,
  input [11:0] broadcast_y,
  input [23:0] broadcast_tag,

  output reg tile_wr_valid,
  output reg [111:0] tile_wr_data
);

  localparam PARTIAL_BITS = 64 - SAMPLES_PER_CYCLE;

  genvar lane;
  genvar k;

  // SAMPLE LANES
  // Lane 4g + i tests column i of its group's first sample, so it adds i * A to the group's
  // edge value. A sample passes an edge when that sum is not negative.
  wire [SAMPLES_PER_CYCLE-1:0] covered;

  generate
    for (lane = 0; lane < SAMPLES_PER_CYCLE; lane = lane + 1) begin : lanes
      localparam GROUP = lane / 4;
      localparam [29:0] COLUMN = lane % 4;

      wire [2:0] passed;

      for (k = 0; k < 3; k = k + 1) begin : edges
        wire [24:0] a = broadcast_a[75*GROUP + 25*k +: 25];
        wire [29:0] value = broadcast_edge[90*GROUP + 30*k +: 30];
        wire [29:0] sample = value + COLUMN * {{5{a[24]}}, a};

        assign passed[k] = ~sample[29];
      end

      assign covered[lane] = &passed & broadcast_columns[lane] & broadcast_row[GROUP];
    end
  endgenerate

  // TILE MASK
  wire running = ~stall & broadcast_valid;
  wire finish = running & broadcast_last;
  wire partial_clock;
  wire output_clock;
  reg [PARTIAL_BITS-1:0] partial;
  wire [63:0] mask = {covered, partial};

  rast_clock_gate partial_gate (
    .clk(clk),
    .enable(running & ~broadcast_last),
    .scan_en(scan_en),
    .gclk(partial_clock)
  );

  rast_clock_gate output_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gclk(output_clock)
  );

  always @(posedge partial_clock) begin
    partial <= mask[63:SAMPLES_PER_CYCLE];
  end

  // TILE RECORD
  always @(posedge output_clock) begin
    tile_wr_data <= {broadcast_tag, broadcast_y, broadcast_x, mask};
  end

  always @(posedge clk) begin
    if (rst) begin
      tile_wr_valid <= 1'b0;
    end else begin
      tile_wr_valid <= finish & (|mask);
    end
  end

endmodule
