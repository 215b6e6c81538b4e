// Aligns the nine FP32 values of a primitive to fixed point with one shared exponent.
module rast_convert (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         stall,
  input  wire         cfg_hold,
  input  wire         iq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [319:0] iq_data,           // bits 319:312 are not read
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         iq_take,
  input  wire         conv_take,
  output reg          conv_valid,
  output reg  [287:0] conv_values,       // x, y, w of vertices 0 to 2, 32 bits each from bit 0 up
  output reg  [2:0]   conv_near_inside,
  output reg  [4:0]   conv_near_shift,   // N = 2^conv_near_shift
  output reg          conv_near_zero,    // N = 0
  output reg  [23:0]  conv_tag,
  output wire         conv_busy
);

  genvar value;

  // CONTROL

  reg  stage1_valid;
  wire stage1_advance = ~conv_valid | conv_take;
  wire stage2_load = stage1_valid & stage1_advance & ~stall;
  wire nonfinite;

  assign iq_take = iq_valid & ~cfg_hold & ~stall & (~stage1_valid | stage1_advance);
  assign conv_busy = stage1_valid | conv_valid;

  wire control_clk;
  wire stage1_clk;
  wire stage2_clk;

  rast_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (~stall | rst),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  rast_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (iq_take),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  rast_clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage2_load),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always @(posedge control_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      conv_valid <= 1'b0;
    end else begin
      if (iq_take)
        stage1_valid <= ~nonfinite;
      else if (stage1_advance)
        stage1_valid <= 1'b0;
      if (stage2_load)
        conv_valid <= 1'b1;
      else if (conv_take)
        conv_valid <= 1'b0;
    end
  end

  // SHARED EXPONENT

  wire [7:0] exponent [0:8];
  wire [8:0] special;

  generate
    for (value = 0; value < 9; value = value + 1) begin : decode
      assign exponent[value] = iq_data[32*value+30 -: 8];
      assign special[value] = &exponent[value];
    end
  endgenerate

  assign nonfinite = |special;

  wire [7:0] max_01 = (exponent[0] > exponent[1]) ? exponent[0] : exponent[1];
  wire [7:0] max_23 = (exponent[2] > exponent[3]) ? exponent[2] : exponent[3];
  wire [7:0] max_45 = (exponent[4] > exponent[5]) ? exponent[4] : exponent[5];
  wire [7:0] max_67 = (exponent[6] > exponent[7]) ? exponent[6] : exponent[7];
  wire [7:0] max_0123 = (max_01 > max_23) ? max_01 : max_23;
  wire [7:0] max_4567 = (max_45 > max_67) ? max_45 : max_67;
  wire [7:0] max_07 = (max_0123 > max_4567) ? max_0123 : max_4567;
  wire [7:0] shared_exponent = (max_07 > exponent[8]) ? max_07 : exponent[8];

  // STAGE 1 REGISTER

  reg [287:0] stage1_values;
  reg [23:0]  stage1_tag;
  reg [7:0]   stage1_exponent;

  always @(posedge stage1_clk) begin
    stage1_values <= iq_data[287:0];
    stage1_tag <= iq_data[311:288];
    stage1_exponent <= shared_exponent;
  end

  // ALIGNMENT

  wire [287:0] aligned;

  generate
    for (value = 0; value < 9; value = value + 1) begin : align
      wire [31:0] bits = stage1_values[32*value +: 32];
      wire [7:0]  distance = stage1_exponent - bits[30:23];
      wire        underflow = (bits[30:23] == 8'd0) | (distance > 8'd30);
      wire [29:0] magnitude = {1'b1, bits[22:0], 6'b0} >> distance[4:0];
      wire [31:0] signed_value = bits[31] ? -{2'b00, magnitude} : {2'b00, magnitude};
      assign aligned[32*value +: 32] = underflow ? 32'd0 : signed_value;
    end
  endgenerate

  // Near plane at 2^-10, tested on the FP32 w
  wire [2:0] near_inside;

  generate
    for (value = 0; value < 3; value = value + 1) begin : near
      wire [8:0] sign_exponent = stage1_values[96*value+87 +: 9];
      assign near_inside[value] = ~sign_exponent[8] & (sign_exponent[7:0] >= 8'd117);
    end
  endgenerate

  // 146 - E, kept to five bits
  wire [4:0] near_distance = 5'd18 - stage1_exponent[4:0];

  // STAGE 2 REGISTER

  always @(posedge stage2_clk) begin
    conv_values <= aligned;
    conv_near_inside <= near_inside;
    conv_near_shift <= near_distance;
    conv_near_zero <= stage1_exponent > 8'd146;
    conv_tag <= stage1_tag;
  end

endmodule
