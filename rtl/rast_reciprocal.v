// Reciprocal by table and linear interpolation, shared by the splitter and projection.
module rast_reciprocal (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        stall,
  input  wire        split_owner,
  input  wire [49:0] split_operand,
  input  wire [31:0] vertex_w,
  output wire [4:0]  early_exponent,      // k of a vertex, three cycles ahead of the result
  output reg  [25:0] reciprocal,
  output reg  [5:0]  reciprocal_exponent
);

  wire pipe_clk;

  rast_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (~stall),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // NORMALIZE

  // A w at or below zero reads as one unit, and a zero operand gives the same result as one
  wire [49:0] operand = split_owner ? split_operand : {18'd0, vertex_w[31] ? 32'd0 : vertex_w};

  reg [5:0] leading;
  integer   bit_index;

  always @(*) begin
    leading = 6'd0;
    for (bit_index = 0; bit_index < 50; bit_index = bit_index + 1)
      if (operand[bit_index])
        leading = bit_index[5:0];
  end

  wire [5:0]  normalize_shift = 6'd49 - leading;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [49:0] normalized = operand << normalize_shift;
  /* verilator lint_on UNUSEDSIGNAL */

  reg [5:0]  exponent;
  reg [6:0]  index;
  reg [15:0] fraction;

  assign early_exponent = exponent[4:0];

  always @(posedge pipe_clk) begin
    exponent <= leading;
    index <= normalized[48:42];
    fraction <= normalized[41:26];
  end

  // TABLE

  reg [43:0] table_entry;

  always @(*) begin
    case (index)
`include "rast_recip_table.vh"
    endcase
  end

  reg [25:0] base;
  reg [17:0] slope;
  reg [15:0] table_fraction;
  reg [5:0]  table_exponent;

  always @(posedge pipe_clk) begin
    base <= table_entry[43:18];
    slope <= table_entry[17:0];
    table_fraction <= fraction;
    table_exponent <= exponent;
  end

  // INTERPOLATE

  reg [25:0] product_base;
  reg [25:0] product_high;
  reg [25:0] product_low;
  reg [5:0]  product_exponent;

  always @(posedge pipe_clk) begin
    product_base <= base;
    product_high <= slope * table_fraction[15:8];
    product_low <= slope * table_fraction[7:0];
    product_exponent <= table_exponent;
  end

  // T - floor(P / 2^16) is formed as floor((T * 2^16 + 2^16 - 1 - P) / 2^16)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [41:0] difference = {product_base, 16'hFFFF} - {8'd0, product_high, 8'd0} - {16'd0, product_low};
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge pipe_clk) begin
    reciprocal <= difference[41:16];
    reciprocal_exponent <= product_exponent;
  end

endmodule
