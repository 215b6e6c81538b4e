// Behavioural model of the kit's integrated clock gate cell.
module ICGx1_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // LATCH OPEN WHILE CLOCK LOW
  reg enable_latch;

  /* verilator lint_off LATCH */

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
