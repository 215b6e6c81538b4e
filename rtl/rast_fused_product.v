// Sum of two coefficient-times-difference products, reduced to six carry-save rows.
module rast_fused_product (
  input  wire [24:0]  coefficient_x,
  input  wire [23:0]  minuend_x,
  input  wire [23:0]  subtrahend_x,
  input  wire [24:0]  coefficient_y,
  input  wire [23:0]  minuend_y,
  input  wire [23:0]  subtrahend_y,
  input  wire         negate,           // gives minus the sum
  output wire [287:0] partial_rows       // six rows of 48 bits, sum modulo 2^48
);

  // The differences are recoded into radix-4 digits -2..2 straight from their
  // two operands ("Design and Implementation of Modified Booth Recoder Using
  // Fused Add Multiply Operator", section II). A half adder on the even bit and
  // a full adder on the odd bit of each digit pass one carry and one transfer
  // upward, so no carry runs further than two digits. Thirteen digits over the
  // operands sign-extended to 26 bits hold any difference of two 24-bit values.

  function [47:0] carry_row;
    input [46:0] first;
    input [46:0] second;
    input [46:0] third;
    carry_row = {(first & second) | (first & third) | (second & third), 1'b0};
  endfunction

  // RECODE
  wire [25:0] augend_x = {{2{minuend_x[23]}}, minuend_x};
  wire [25:0] addend_x = ~{{2{subtrahend_x[23]}}, subtrahend_x};
  wire [25:0] augend_y = {{2{minuend_y[23]}}, minuend_y};
  wire [25:0] addend_y = ~{{2{subtrahend_y[23]}}, subtrahend_y};

  wire [12:0] carry_x;                  // into the even bit of each digit
  wire [12:0] transfer_x;               // into each digit from the one below
  wire [12:0] carry_y;
  wire [12:0] transfer_y;
  wire [12:0] negative_x;
  wire [12:0] single_x;
  wire [12:0] double_x;
  wire [12:0] negative_y;
  wire [12:0] single_y;
  wire [12:0] double_y;

  // The subtraction's +1 enters as the carry into digit 0.
  assign carry_x[0] = 1'b1;
  assign carry_y[0] = 1'b1;
  assign transfer_x[0] = 1'b0;
  assign transfer_y[0] = 1'b0;

  genvar j;
  generate
    for (j = 0; j < 13; j = j + 1) begin : digit
      wire even_sum_x = augend_x[2*j] ^ addend_x[2*j];
      wire even_carry_x = augend_x[2*j] & addend_x[2*j];
      wire odd_half_x = augend_x[2*j+1] ^ addend_x[2*j+1];
      wire odd_sum_x = odd_half_x ^ even_carry_x;
      wire low_x = even_sum_x ^ carry_x[j];
      wire both_x = even_sum_x & carry_x[j];
      wire high_x = odd_sum_x ^ both_x;

      wire even_sum_y = augend_y[2*j] ^ addend_y[2*j];
      wire even_carry_y = augend_y[2*j] & addend_y[2*j];
      wire odd_half_y = augend_y[2*j+1] ^ addend_y[2*j+1];
      wire odd_sum_y = odd_half_y ^ even_carry_y;
      wire low_y = even_sum_y ^ carry_y[j];
      wire both_y = even_sum_y & carry_y[j];
      wire high_y = odd_sum_y ^ both_y;

      // The digit is -2 * high + low + transfer. Negating flips its sign
      // bit, which for a zero digit still gives a zero partial product.
      assign negative_x[j] = (high_x & ~(low_x & transfer_x[j])) ^ negate;
      assign single_x[j] = low_x ^ transfer_x[j];
      assign double_x[j] = high_x ? ~(low_x | transfer_x[j]) : (low_x & transfer_x[j]);
      assign negative_y[j] = (high_y & ~(low_y & transfer_y[j])) ^ negate;
      assign single_y[j] = low_y ^ transfer_y[j];
      assign double_y[j] = high_y ? ~(low_y | transfer_y[j]) : (low_y & transfer_y[j]);

      if (j < 12) begin : next
        assign carry_x[j+1] = (augend_x[2*j+1] & addend_x[2*j+1]) | (odd_half_x & even_carry_x);
        assign transfer_x[j+1] = odd_sum_x | both_x;
        assign carry_y[j+1] = (augend_y[2*j+1] & addend_y[2*j+1]) | (odd_half_y & even_carry_y);
        assign transfer_y[j+1] = odd_sum_y | both_y;
      end
    end
  endgenerate

  // PARTIAL PRODUCTS
  // Each row inverts its sign bit, and the constant row adds the -2^25 of
  // every inverted sign. The +1 of a negative multiple sits two bits below the
  // next row.
  wire [25:0] wide_x = {coefficient_x[24], coefficient_x};
  wire [25:0] wide_y = {coefficient_y[24], coefficient_y};
  wire [47:0] rows [0:26];

  generate
    for (j = 0; j < 13; j = j + 1) begin : multiple
      wire [25:0] magnitude_x = ({26{single_x[j]}} & wide_x) | ({26{double_x[j]}} & {wide_x[24:0], 1'b0});
      wire [25:0] magnitude_y = ({26{single_y[j]}} & wide_y) | ({26{double_y[j]}} & {wide_y[24:0], 1'b0});
      wire [25:0] signed_x = magnitude_x ^ {26{negative_x[j]}};
      wire [25:0] signed_y = magnitude_y ^ {26{negative_y[j]}};
      wire [47:0] shape_x = {22'd0, ~signed_x[25], signed_x[24:0]};
      wire [47:0] shape_y = {22'd0, ~signed_y[25], signed_y[24:0]};

      if (j == 0) begin : first
        assign rows[0] = shape_x;
        assign rows[13] = shape_y;
      end else begin : later
        assign rows[j] = (shape_x << (2*j)) | ({47'd0, negative_x[j-1]} << (2*j-2));
        assign rows[13+j] = (shape_y << (2*j)) | ({47'd0, negative_y[j-1]} << (2*j-2));
      end
    end
  endgenerate

  // The two last digits' +1 share bit 24 of the constant row as a half adder.
  wire [1:0] last_negatives = {negative_x[12] & negative_y[12], negative_x[12] ^ negative_y[12]};

  assign rows[26] = 48'haaaa_ac00_0000 | {22'd0, last_negatives, 24'd0};

  // REDUCE 27 ROWS TO 6
  wire [47:0] level1 [0:17];
  wire [47:0] level2 [0:11];
  wire [47:0] level3 [0:7];

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : reduce1
      assign level1[2*i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      assign level1[2*i+1] = carry_row(rows[3*i][46:0], rows[3*i+1][46:0], rows[3*i+2][46:0]);
    end
    for (i = 0; i < 6; i = i + 1) begin : reduce2
      assign level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      assign level2[2*i+1] = carry_row(level1[3*i][46:0], level1[3*i+1][46:0], level1[3*i+2][46:0]);
    end
    for (i = 0; i < 4; i = i + 1) begin : reduce3
      assign level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      assign level3[2*i+1] = carry_row(level2[3*i][46:0], level2[3*i+1][46:0], level2[3*i+2][46:0]);
    end
  endgenerate

  assign partial_rows[47:0] = level3[0] ^ level3[1] ^ level3[2];
  assign partial_rows[95:48] = carry_row(level3[0][46:0], level3[1][46:0], level3[2][46:0]);
  assign partial_rows[143:96] = level3[3] ^ level3[4] ^ level3[5];
  assign partial_rows[191:144] = carry_row(level3[3][46:0], level3[4][46:0], level3[5][46:0]);
  assign partial_rows[239:192] = level3[6];
  assign partial_rows[287:240] = level3[7];

endmodule
