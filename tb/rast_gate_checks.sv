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

// CENSUS

// A bind that finds fewer instances than the design has fails the run.
module rast_gate_census;

  localparam int MACRO_PINS = 7 * 2 + 2;   // read and write pins of seven register files, two SRAMs
  localparam int CONFIG_GATES = 2;

  int macro_pins = 0;
  int config_gates = 0;

  initial begin
    #1;
    if (macro_pins != MACRO_PINS || config_gates != CONFIG_GATES)
      rast_tb.bench_fail($sformatf("gate checks bound to %0d macro clock pins and %0d configuration gates, expected %0d and %0d",
                                   macro_pins, config_gates, MACRO_PINS, CONFIG_GATES));
  end

endmodule

// BINDINGS

bind rast_tb rast_gate_census u_gate_census ();
bind fakeregfile_128x64 rast_macro_clock_check u_read_clock_check (.macro_clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 rast_macro_clock_check u_write_clock_check (.macro_clock(wclk), .enable(wen_in));
bind fakeram7_64x256 rast_macro_clock_check u_clock_check (.macro_clock(clk), .enable(ce_in));
bind ICGx1_ASAP7_75t_L rast_reset_gate_check u_reset_check (.gated_clock(GCLK));
