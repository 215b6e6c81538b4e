// Wrapper of one 64x256 single-port SRAM macro with a registered read port.
module rast_sram_64x256 (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  // CLOCK GATES
  wire macro_clock;
  wire capture_clock;
  reg  read_done;                       // macro output holds the last read

  rast_clock_gate u_macro_gate (
    .clk     (clk),
    .enable  (ce),
    .scan_en (scan_en),
    .gclk    (macro_clock)
  );

  rast_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  // MACRO
  wire [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ CAPTURE
  reg [255:0] capture;

  always @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always @(posedge capture_clock) begin
    capture <= macro_rdata;
  end

  assign rdata = capture;

endmodule
