// Adds the six carry-save rows of a fused product into one 48-bit value.
module rast_fused_sum (
  input  wire [287:0] partial_rows,
  output wire [47:0]  total
);

  function [47:0] carry_row;
    input [46:0] first;
    input [46:0] second;
    input [46:0] third;
    carry_row = {(first & second) | (first & third) | (second & third), 1'b0};
  endfunction

  // REDUCE 6 ROWS TO 2
  wire [47:0] row0 = partial_rows[47:0];
  wire [47:0] row1 = partial_rows[95:48];
  wire [47:0] row2 = partial_rows[143:96];
  wire [47:0] row3 = partial_rows[191:144];
  wire [47:0] row4 = partial_rows[239:192];
  wire [47:0] row5 = partial_rows[287:240];

  wire [47:0] sum_a = row0 ^ row1 ^ row2;
  wire [47:0] carry_a = carry_row(row0[46:0], row1[46:0], row2[46:0]);
  wire [47:0] sum_b = row3 ^ row4 ^ row5;
  wire [47:0] carry_b = carry_row(row3[46:0], row4[46:0], row5[46:0]);

  wire [47:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [47:0] carry_c = carry_row(sum_a[46:0], carry_a[46:0], sum_b[46:0]);

  wire [47:0] sum_d = sum_c ^ carry_c ^ carry_b;
  wire [47:0] carry_d = carry_row(sum_c[46:0], carry_c[46:0], carry_b[46:0]);

  // CARRY-PROPAGATE ADD
  assign total = sum_d + carry_d;

endmodule
