// MACRO CLOCK PINS

// The enable is sampled at the falling edge, where the clock gate's latch
// takes it for the next rising edge.
module rast_macro_clock_check (
  input wire macro_clock,
  input wire enable
);

  int pulses = 0;
  bit enabled = 0;

  initial
    rast_tb.u_gate_census.macro_pins++;

  always @(posedge macro_clock)
    pulses++;

  always @(negedge rast_tb.clk) begin
    if (rast_tb.core_judge && pulses != int'(enabled))
      rast_tb.bench_fail($sformatf("%m: %0d clock pulses in a cycle with the access enable at %0b", pulses, enabled));
    pulses = 0;
    enabled = enable;
  end

endmodule

// CONFIGURATION GATES IN CORE RESET

// Bound to every clock gate cell but active only on the holding and working
// gates of the configuration transfer. These are picked out by instance name,
// which the flattened netlists keep, so that the check also runs there.
module rast_reset_gate_check (
  input wire gated_clock
);

  bit watched = 0;
  int reset_edges = 0;

  function automatic bit path_has(string path, string part);
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    watched = path_has(path, "u_config_sync.u_holding_gate") || path_has(path, "u_config_sync.u_working_gate");
    if (watched)
      rast_tb.u_gate_census.config_gates++;
  end

  // The reset acts at the third rising edge after rst_n falls, and that edge
  // may still pass a gate on an enable from before the reset.
  always @(posedge rast_tb.clk)
    reset_edges <= rast_tb.rst_n ? 0 : reset_edges + 1;

  always @(posedge gated_clock)
    if (watched && rast_tb.core_judge && reset_edges >= 3)
      rast_tb.bench_fail($sformatf("%m: configuration register loaded %0d edges into a core reset", reset_edges));

endmodule

// DRAINED AGAINST THE MODEL

// The core's drained register may be 1 only while nothing is left to come
// out. In the RTL the check is bound to the configuration transfer. The flat
// netlists keep the register's name on its flop cell, whose D and CLK are
// the only pins that every flop type has, so the state is taken from D at
// the clock edge.
module rast_drained_check #(
  parameter bit FLOP = 0
) (
  input wire clock,
  input wire data,
  input wire value
);

  bit   watched = 0;
  logic state = 1'b0;

  initial begin
    watched = !FLOP || rast_tb.u_gate_census.names_drained($sformatf("%m"));
    if (watched)
      rast_tb.u_gate_census.drained_checks++;
    if (FLOP)
      rast_tb.u_gate_census.flops++;
    else
      rast_tb.u_gate_census.hierarchy = 1;
  end

  always @(posedge clock)
    if (watched)
      state <= data;

  always @(negedge rast_tb.clk)
    if (watched && rast_tb.core_judge && (FLOP ? state : value) === 1'b1)
      if (rast_tb.tile_valid || rast_tb.prim_ready || !rast_tb.steps.sb_complete())
        rast_tb.bench_fail($sformatf("%m: drained with prim_ready %0b, tile_valid %0b or tiles still expected",
                                     rast_tb.prim_ready, rast_tb.tile_valid));

endmodule

// CENSUS

// A bind that finds fewer instances than the design has fails the run.
module rast_gate_census;

  localparam int MACRO_PINS = 7 * 2 + 2;   // read and write pins of seven register files, two SRAMs
  localparam int CONFIG_GATES = 2;

  int macro_pins = 0;
  int config_gates = 0;
  int drained_checks = 0;
  int flops = 0;
  bit hierarchy = 0;

  // The instance path ends in the register's own name, or in that name with
  // the flop suffix that synthesis appends.
  function automatic bit names_drained(string path);
    string name;
    string after;
    name = "u_config_sync.drained";
    for (int start = 0; start + name.len() < path.len(); start++)
      if (path.substr(start, start + name.len() - 1) == name) begin
        after = path.substr(start + name.len(), path.len() - 1);
        if (after[0] == "$" || after[0] == "." || after[0] == " " || (after.len() > 4 && after.substr(0, 3) == "_reg"))
          return 1;
      end
    return 0;
  endfunction

  initial begin
    #1;
    if (macro_pins != MACRO_PINS || config_gates != CONFIG_GATES)
      rast_tb.bench_fail($sformatf("gate checks bound to %0d macro clock pins and %0d configuration gates, expected %0d and %0d",
                                   macro_pins, config_gates, MACRO_PINS, CONFIG_GATES));

    // The mutation check's flattened copy keeps neither the module nor flop
    // cells, and its registers lose their names. Drained is judged there
    // through STATUS alone.
    if ((hierarchy || flops > 0) && drained_checks != 1)
      rast_tb.bench_fail($sformatf("drained check bound to %0d registers among %0d flops, expected 1", drained_checks, flops));
    if (!hierarchy && flops == 0)
      $display("gate checks: no named drained register in this copy of the design");
  end

endmodule

// BINDINGS

// A name that the target lacks would otherwise become a new, undriven net
// there, and its check would pass unseen.
`default_nettype none

bind rast_tb rast_gate_census u_gate_census ();
bind fakeregfile_128x64 rast_macro_clock_check u_read_clock_check (.macro_clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 rast_macro_clock_check u_write_clock_check (.macro_clock(wclk), .enable(wen_in));
bind fakeram7_64x256 rast_macro_clock_check u_clock_check (.macro_clock(clk), .enable(ce_in));
bind ICGx1_ASAP7_75t_L rast_reset_gate_check u_reset_check (.gated_clock(GCLK));
bind rast_config_sync rast_drained_check #(.FLOP(0)) u_drained_check (.clock(1'b0), .data(1'b0), .value(drained));
bind DFFHQNx1_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQNx2_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQNx3_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQx4_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx1_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx2_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx3_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx4_ASAP7_75t_L rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQNx1_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQNx2_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQNx3_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind DFFHQx4_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx1_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx2_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx3_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));
bind SDFHx4_ASAP7_75t_SL rast_drained_check #(.FLOP(1)) u_drained_check (.clock(CLK), .data(D), .value(1'b0));

`default_nettype wire
