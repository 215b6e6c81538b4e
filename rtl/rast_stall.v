// Registered back-pressure, one flop per group of loads.
module rast_stall #(
  parameter N_FE = 4,
  parameter N_BE = 4
) (
  input  wire            clk,
  input  wire            rst,
  input  wire            oq_almost_full,
  input  wire            sq_almost_full,
  output reg  [N_FE-1:0] stall_fe,
  output reg  [N_BE-1:0] stall_be
);

  // Each bit is its own register so that placement can put it beside its loads.
  always @(posedge clk) begin
    if (rst) begin
      stall_fe <= {N_FE{1'b0}};
      stall_be <= {N_BE{1'b0}};
    end else begin
      stall_fe <= {N_FE{oq_almost_full | sq_almost_full}};
      stall_be <= {N_BE{oq_almost_full}};
    end
  end

endmodule
