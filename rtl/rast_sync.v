// Two-flop synchronizer for a single-bit level signal.
module rast_sync (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
