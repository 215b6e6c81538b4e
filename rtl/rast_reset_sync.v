// Reset synchronizer that delays both edges of the pin reset by two clocks.
module rast_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst
);

  // The flops have no reset of their own, so assertion is synchronized too
  // and rst is an ordinary synchronous signal to every load.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage;
  end

  assign rst = second_stage;

endmodule
