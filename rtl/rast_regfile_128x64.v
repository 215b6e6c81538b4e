// Wrapper of one 128x64 register file macro with a registered read port.
module rast_regfile_128x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  // CLOCK GATES
  wire write_clock;
  wire read_clock;
  wire capture_clock;
  reg  read_done;                       // macro output holds the last read

  rast_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  rast_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  rast_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (read_done),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  // MACRO
  wire [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // READ CAPTURE
  reg [63:0] capture;

  always @(posedge clk) begin
    read_done <= ren;
  end

  always @(posedge capture_clock) begin
    capture <= macro_rdata;
  end

  assign rdata = capture;

endmodule
