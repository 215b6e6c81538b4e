module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         prim_valid = 1'b0;
  wire          prim_ready;
  logic [319:0] prim_data = '0;
  wire          tile_valid;
  logic         tile_ready = 1'b0;
  wire  [111:0] tile_data;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  localparam int PROBE_KINDS = 14;

  bit checking = 1'b0;
  int unknowns = 0;
  int tiles = 0;
  bit probed[string];

  rast dut (.*);

  always #0.5 clk = ~clk;
  always #5.3 apb_clk = ~apb_clk;

  // PORT CONTROLS
  // Each output is reported at its first unknown sample and counted after.
  int unknown_samples[string];

  function automatic void sample_port(string name, logic value);
    if (checking && $isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        $error("%s unknown at %0t", name, $realtime);
        unknown_samples[name] = 0;
      end
      unknown_samples[name]++;
      unknowns++;
    end
  endfunction

  always @(negedge clk) begin
    sample_port("prim_ready", prim_ready);
    sample_port("tile_valid", tile_valid);
  end

  always @(posedge clk) begin
    if (tile_valid === 1'b1 && tile_ready === 1'b1) tiles++;
  end

  always @(negedge apb_clk) begin
    sample_port("apb_pready", apb_pready);
    sample_port("apb_pslverr", apb_pslverr);
  end

`ifndef NETLIST
  // UNIT HANDSHAKES AND ENABLES
  bind rast_input_queue xcheck_probe #(.NAME("input queue"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({iq_valid, iq_empty}));
  bind rast_front_end xcheck_probe #(.NAME("front end"), .WIDTH(3)) u_xcheck (
    .clk(clk), .value({iq_take, fe_busy, vtx_valid}));
  bind rast_edge_setup xcheck_probe #(.NAME("edge setup"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({es_busy, rec_valid}));
  bind rast_setup_queue xcheck_probe #(.NAME("setup queue"), .WIDTH(3)) u_xcheck (
    .clk(clk), .value({sq_valid, sq_almost_full, sq_empty}));
  bind rast_tile_walker xcheck_probe #(.NAME("tile walker"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({sq_take, broadcast_valid}));
  bind rast_coverage xcheck_probe #(.NAME("coverage array"), .WIDTH(1)) u_xcheck (
    .clk(clk), .value(tile_wr_valid));
  bind rast_output_queue xcheck_probe #(.NAME("output queue"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({oq_almost_full, oq_empty}));
  bind rast_stall xcheck_probe #(.NAME("stall copies"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value(^{stall_fe, stall_be}));
  bind rast_config_sync xcheck_probe #(.NAME("configuration transfer"), .WIDTH(5)) u_xcheck (
    .clk(clk), .value({config_ack, cfg_hold, cfg_valid, status_idle, status_applied}));
  bind rast_apb_regs xcheck_probe #(.NAME("APB registers"), .WIDTH(1)) u_xcheck (
    .clk(apb_clk), .value(config_req));
  bind rast_clock_gate xcheck_probe #(.NAME("clock gate enable"), .WIDTH(1)) u_xcheck (
    .clk(clk), .value(enable));
  bind rast_regfile_128x64 xcheck_probe #(.NAME("register file enables"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({wen, ren}));
  bind rast_sram_64x256 xcheck_probe #(.NAME("SRAM enables"), .WIDTH(2)) u_xcheck (
    .clk(clk), .value({ce, we}));
  bind rast_sync xcheck_probe #(.NAME("synchronizer output"), .WIDTH(1)) u_xcheck (
    .clk(clk), .value(q));
`endif

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
      if (cycle == 63) $error("apb_pready never rose");
    end
    @(posedge apb_clk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // STIMULUS
  // Both resets are held for their minimum length, four apb_clk cycles, from
  // an unknown start, and every sample after that is checked.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge apb_clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (200) @(posedge clk);

    apb_write(12'h01C, 32'h0);
    apb_write(12'h020, 32'h1);
    repeat (100) @(posedge clk);

    // One triangle, v0 (0, 0, 1), v1 (0.5, 0, 1), v2 (0, 0.5, 1)
    prim_data[31:0] = 32'h0000_0000;
    prim_data[63:32] = 32'h0000_0000;
    prim_data[95:64] = 32'h3F80_0000;
    prim_data[127:96] = 32'h3F00_0000;
    prim_data[159:128] = 32'h0000_0000;
    prim_data[191:160] = 32'h3F80_0000;
    prim_data[223:192] = 32'h0000_0000;
    prim_data[255:224] = 32'h3F00_0000;
    prim_data[287:256] = 32'h3F80_0000;
    prim_data[319:288] = 32'h0000_0001;
    @(negedge clk);
    prim_valid = 1'b1;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      if (prim_ready === 1'b1) break;
      if (cycle == 1999) $error("prim_ready never rose");
    end
    @(posedge clk);
    @(negedge clk);
    prim_valid = 1'b0;

    // Random back-pressure while the tiles drain
    repeat (400) begin
      @(negedge clk);
      tile_ready = $urandom_range(1);
    end
    tile_ready = 1'b1;
    repeat (200) @(posedge clk);

`ifndef NETLIST
    // A bind whose module or signal is renamed away would leave its probe out
    if (probed.num() != PROBE_KINDS) begin
      $error("%0d of %0d probe kinds bound", probed.num(), PROBE_KINDS);
      unknowns++;
    end
`endif
    foreach (unknown_samples[name]) begin
      $display("unknown after reset: %s in %0d samples", name, unknown_samples[name]);
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS (%0d tiles taken)", tiles);
    end else begin
      $display("XCHECK FAIL %0d errors", unknowns);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end
endmodule

module xcheck_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);
  initial xcheck_tb.probed[NAME] = 1'b1;

  always @(negedge clk) begin
    if (xcheck_tb.checking && $isunknown(value)) begin
      $error("%s unknown in %m: %b", NAME, value);
      xcheck_tb.unknowns++;
    end
  end
endmodule
