module rast_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rast_model_pkg::*;

  // REGISTER MAP

  localparam bit [11:0] ADDR_VP_SCALE_X  = 12'h000;
  localparam bit [11:0] ADDR_VP_SCALE_Y  = 12'h004;
  localparam bit [11:0] ADDR_VP_OFFSET_X = 12'h008;
  localparam bit [11:0] ADDR_VP_OFFSET_Y = 12'h00C;
  localparam bit [11:0] ADDR_SCISSOR_X   = 12'h010;
  localparam bit [11:0] ADDR_SCISSOR_Y   = 12'h014;
  localparam bit [11:0] ADDR_GUARD       = 12'h018;
  localparam bit [11:0] ADDR_CULL        = 12'h01C;
  localparam bit [11:0] ADDR_COMMIT      = 12'h020;
  localparam bit [11:0] ADDR_STATUS      = 12'h024;
  localparam bit [11:0] ADDR_INFO        = 12'h028;
  localparam bit [11:0] ADDR_CONTROL     = 12'h02C;

  localparam bit [31:0] REGISTER_MASK [8] = '{32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                                              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003};
  localparam bit [31:0] REGISTER_RESET [8] = '{32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000,
                                               32'h01FF_0000, 32'h01FF_0000, 32'h0100_0100, 32'h0000_0000};

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_APPLIED = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_DRAINED = 3;

  // The design description's define sets the revision, as it does for the RTL
`ifdef RAST_REVISION
  localparam int REVISION = `RAST_REVISION;
`else
  localparam int REVISION = 1;
`endif

  // Plain accesses take a setup and one access cycle. A commit waits for its handshake.
  localparam int APB_WAIT_PLAIN = 0;
  localparam int APB_WAIT_AFTER_RESET = 4;
  localparam int APB_WAIT_COMMIT = 16;

  localparam real APB_HALF_PERIOD_NS = 5.019;

  // Inputs change a quarter period after the rising edge and outputs are sampled on the
  // falling edge. Driving at the rising edge itself races the design's flops in Verilator.
  localparam real APB_DRIVE_NS = 2.5;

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

  rast dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PIN WRITES FROM THE TEST CLASS

  // The test class sets these and triggers the event, and this module process copies
  // them to the pins. The simulator misses direct writes from a class method to signals
  // that feed the design's combinational logic.
  logic         pin_rst_n = 1'b0;
  logic         pin_apb_rst_n = 1'b0;
  logic         pin_apb_psel = 1'b0;
  logic         pin_apb_penable = 1'b0;
  logic         pin_apb_pwrite = 1'b0;
  logic [11:0]  pin_apb_paddr = '0;
  logic [31:0]  pin_apb_pwdata = '0;
  event         pins_written;

  initial begin
    forever begin
      @(pins_written);
      rst_n = pin_rst_n;
      apb_rst_n = pin_apb_rst_n;
      apb_psel = pin_apb_psel;
      apb_penable = pin_apb_penable;
      apb_pwrite = pin_apb_pwrite;
      apb_paddr = pin_apb_paddr;
      apb_pwdata = pin_apb_pwdata;
    end
  end

  // RUN CONTROL

  string  test_name = "workload";
  string  current_test = "workload";
  int     seed = 1;
  real    period_ns = 1.0;
  real    drive_ns = 0.25;
  longint cycle = 0;
  localparam longint WATCHDOG_CYCLES = 200000;
  longint watchdog_cycles = WATCHDOG_CYCLES;
  longint watchdog_start = 0;        // cycle at which the current test began
  int     samples_per_cycle = 0;
  bit     clock_stopped = 0;

  typedef class rast_bench_steps;
  rast_bench_steps steps;

  bit failed = 0;

  function automatic void bench_fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, current_test, cycle, $time);
    $finish;
  endfunction


  function automatic string tile_string(bit [111:0] tile);
    return $sformatf("tag %06h tile (%0d,%0d) mask %016h", tile[111:88], $signed(tile[75:64]),
                     $signed(tile[87:76]), tile[63:0]);
  endfunction

  // CLOCKS

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    drive_ns = period_ns / 4.0;
    // A stopped clock stays low and restarts with a full low phase.
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_stopped)
        clk = ~clk;
    end
  end

  // The APB clock runs 0.4% slow against its nominal 10 ns so that its phase drifts
  // across the core clock and the crossings see every alignment.
  initial begin
    #2.337;
    forever #(APB_HALF_PERIOD_NS) apb_clk = ~apb_clk;
  end

  // CONFIGURATION HISTORY

  rast_config_t config_history[$];
  bit           config_capturable[$];
  bit [31:0]    write_registers[8];
  int           committed_index = 0;
  int           core_floor = 0;
  int           core_min = 0;
  bit           exact_configs = 1;

  // SCOREBOARD

  class sb_candidate;
    int         config_index;
    rast_result result;
    int         position;
    bit         alive;
    int         remaining[bit [111:0]];
  endclass

  class sb_entry;
    int          number;
    bit [319:0]  data;
    bit [23:0]   tag;
    int          lowest;
    int          highest;       // -1 while a commit may reach it
    bit          droppable;     // accepted before a core reset
    longint      accept_cycle;
    longint      first_tile_cycle;
    bit [111:0]  seen[$];
    sb_candidate candidates[$];
  endclass

  sb_entry pending[$];
  sb_entry accepted_by_tag[bit [23:0]];
  int      accepted_count = 0;
  int      tiles_received = 0;
  int      closed_count = 0;
  int      split_primitives = 0;
  int      multi_split_primitives = 0;
  int      drawn_primitives = 0;
  int      empty_primitives = 0;
  longint  accept_cycles[$];
  longint  tile_cycles[$];
  bit      log_cycles = 0;
  bit      collect_coverage = 0;
  int      coverage_count[256][256];

  // DRAIN HANDSHAKE

  // prim_ready follows a CONTROL write at the third or fourth clk edge after
  // the apb_clk edge that ends the write.
  localparam int DRAIN_READY_CYCLES = 4;

  bit      drain_set = 0;            // CONTROL.drain as last written
  bit      drained_read = 0;         // STATUS.drained has read 1 since drain was set
  bit      applied_known = 1;        // no APB reset alone since the last commit or core reset
  realtime drain_set_time = 0;

  // CORE MONITOR

  int  core_reset_edges = 0;
  bit  core_judge = 0;
  bit  tile_held = 0;
  bit [111:0] tile_held_data = '0;

  always @(negedge clk) begin
    cycle++;
    if (cycle - watchdog_start > watchdog_cycles)
      bench_fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (core_reset_edges >= 4)
      core_judge = 1;

    if (core_judge) begin
      if ($isunknown(prim_ready) || $isunknown(tile_valid))
        bench_fail("prim_ready or tile_valid unknown after reset");
      if (core_reset_edges >= 4 && (prim_ready || tile_valid))
        bench_fail($sformatf("prim_ready %0b tile_valid %0b during rst_n", prim_ready, tile_valid));

      if (rst_n && tile_held && !(tile_valid && tile_data == tile_held_data))
        bench_fail($sformatf("tile record withdrawn or changed before it was taken: %s", tile_string(tile_held_data)));
      tile_held = rst_n && tile_valid && !tile_ready;
      tile_held_data = tile_data;

      if (rst_n && drain_set && prim_ready && $realtime > drain_set_time + DRAIN_READY_CYCLES * period_ns)
        bench_fail("prim_ready high with CONTROL.drain set");
      if (drained_read && (prim_ready || tile_valid))
        bench_fail($sformatf("prim_ready %0b tile_valid %0b after STATUS.drained read 1", prim_ready, tile_valid));

      if (prim_valid && prim_ready)
        steps.sb_accept(prim_data);
      if (tile_valid && tile_ready) begin
        if ($isunknown(tile_data))
          bench_fail("unknown bits in tile_data");
        steps.sb_tile(tile_data);
      end

    end
  end

  // APB MONITOR

  int  apb_reset_edges = 0;
  bit  apb_judge = 0;
  int  apb_edges_since_reset = 1000;
  int  stopped_edges = 0;

  realtime apb_rise_time = 0;

  longint  apb_cycle = 0;

  always @(posedge apb_clk) begin
    apb_rise_time = $realtime;
    apb_cycle++;
  end

  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      apb_edges_since_reset = 0;
    end else begin
      apb_reset_edges = 0;
      apb_edges_since_reset++;
    end
    if (apb_reset_edges >= 4)
      apb_judge = 1;
    if (apb_judge) begin
      if ($isunknown(apb_pready))
        bench_fail("apb_pready unknown after reset");
      if (apb_reset_edges >= 4 && apb_pready)
        bench_fail("apb_pready high during apb_rst_n");
    end

    // clk stopped: no primitive can be offered and lost
    if (clock_stopped && !clk) begin
      stopped_edges++;
      if (stopped_edges > 2000)
        bench_fail("clk stopped for 2000 apb_clk cycles");
      if (core_judge && prim_ready !== 1'b0)
        bench_fail($sformatf("prim_ready %b with clk stopped", prim_ready));
    end else begin
      stopped_edges = 0;
    end
  end

  // COMMIT REFUSAL

  // Revision 2 refuses a COMMIT write while the APB side's copy of the core's
  // drained register reads 1 at the edge that ends its setup phase. The bench
  // follows both from the pins. Where the pins cannot tell, such as the cycle
  // in which the core empties, the level is LEVEL_EITHER and either answer passes.
  typedef enum int {
    LEVEL_LOW,
    LEVEL_HIGH,
    LEVEL_EITHER
  } level_t;

  typedef enum int {
    ANSWER_FROM_MODEL,
    ANSWER_TAKEN,
    ANSWER_REFUSED
  } commit_answer_t;

  // Each domain's model runs this long after its edge, and edges of the two
  // clocks closer than this may be taken in either order.
  localparam real SAME_EDGE_NS = 0.01;
  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_PERIOD_NS;

  level_t  model_drain = LEVEL_EITHER;            // CONTROL.drain
  level_t  model_drain_before = LEVEL_EITHER;
  level_t  model_apb_reset_first = LEVEL_EITHER;
  level_t  model_apb_reset = LEVEL_EITHER;
  level_t  model_core_reset_first = LEVEL_EITHER;
  level_t  model_core_reset = LEVEL_EITHER;
  level_t  model_request_first = LEVEL_EITHER;
  level_t  model_request = LEVEL_EITHER;          // drain as the core has synchronized it
  level_t  model_drained = LEVEL_EITHER;          // the core's drained register
  level_t  model_drained_before = LEVEL_EITHER;
  level_t  model_key_first = LEVEL_EITHER;
  level_t  model_key = LEVEL_EITHER;              // its copy in the APB domain
  level_t  key_at_edge = LEVEL_EITHER;            // the copy as the last apb_clk edge found it
  level_t  core_busy = LEVEL_EITHER;              // prim_ready or tile_valid before the clk edge
  realtime drain_change_time = -1.0;
  realtime drained_change_time = -1.0;
  realtime rst_n_change_time = -1.0;
  realtime apb_rst_n_change_time = -1.0;
  realtime clk_model_edge = -1.0;
  realtime apb_model_edge = -1.0;
  realtime drained_fall_time = -1.0;              // the last event that can clear drained
  bit      control_write_ends = 0;
  bit      control_write_value = 0;
  bit      commit_setup_ends = 0;

  // last setup phase
  realtime setup_edge_time = 0;
  level_t  setup_key = LEVEL_EITHER;

  function automatic level_t level_of(logic value);
    if ($isunknown(value))
      return LEVEL_EITHER;
    return value ? LEVEL_HIGH : LEVEL_LOW;
  endfunction

  function automatic level_t level_merge(level_t first, level_t second);
    return (first == second) ? first : LEVEL_EITHER;
  endfunction

  // A flop takes either value of an input that changed at its own edge
  function automatic level_t level_at(level_t now, level_t previous, realtime change_time, realtime edge_time);
    if (change_time >= edge_time - SAME_EDGE_NS && change_time <= edge_time + SAME_EDGE_NS)
      return level_merge(now, previous);
    return now;
  endfunction

  function automatic level_t cleared_by(level_t value, level_t reset);
    if (reset == LEVEL_HIGH)
      return LEVEL_LOW;
    if (reset == LEVEL_EITHER)
      return level_merge(LEVEL_LOW, value);
    return value;
  endfunction

  // PIN EVENTS

  always @(rst_n)
    rst_n_change_time = $realtime;

  always @(negedge rst_n)
    drained_fall_time = $realtime;

  always @(apb_rst_n)
    apb_rst_n_change_time = $realtime;

  always @(negedge clk)
    core_busy = level_of(prim_ready | tile_valid);

  always @(negedge apb_clk) begin
    control_write_ends = (apb_psel && apb_penable && apb_pready && apb_pwrite
                          && apb_paddr[11:2] == ADDR_CONTROL[11:2]) === 1'b1;
    control_write_value = apb_pwdata[0];
    commit_setup_ends = (apb_psel && !apb_penable && apb_pwrite && apb_pwdata[0]
                         && apb_paddr[11:2] == ADDR_COMMIT[11:2]) === 1'b1;
  end

  // CORE SIDE MODEL
  // Drained is 0 while the request is not seen or prim_ready or tile_valid is
  // high. Once 1, it holds until the request falls, a core reset or a commit.
  level_t core_drain_sampled;
  level_t core_reset_next;
  level_t core_request_first_next;
  level_t core_request_next;
  level_t core_drained_next;

  always @(posedge clk) begin : core_model
    realtime edge_time;
    edge_time = $realtime;
    #(SAME_EDGE_NS);
    core_drain_sampled = level_at(model_drain, model_drain_before, drain_change_time, edge_time);
    core_reset_next = level_at(level_of(!rst_n), level_of(rst_n), rst_n_change_time, edge_time);
    core_request_first_next = cleared_by(core_drain_sampled, model_core_reset);
    core_request_next = cleared_by(model_request_first, model_core_reset);
    if (model_request == LEVEL_LOW || core_busy == LEVEL_HIGH)
      core_drained_next = LEVEL_LOW;
    else if (model_request == LEVEL_HIGH && core_busy == LEVEL_LOW && model_drained == LEVEL_HIGH)
      core_drained_next = LEVEL_HIGH;
    else
      core_drained_next = LEVEL_EITHER;
    core_drained_next = cleared_by(core_drained_next, model_core_reset);

    model_core_reset = model_core_reset_first;
    model_core_reset_first = core_reset_next;
    model_request_first = core_request_first_next;
    model_request = core_request_next;
    if (core_drained_next != model_drained) begin
      model_drained_before = model_drained;
      model_drained = core_drained_next;
      drained_change_time = edge_time;
      if (apb_model_edge >= edge_time - SAME_EDGE_NS)
        model_key_first = level_merge(model_key_first, core_drained_next);
    end
    clk_model_edge = edge_time;
  end

  // APB SIDE MODEL
  level_t apb_reset_first_next;
  level_t apb_drain_next;
  level_t apb_drained_sampled;

  always @(posedge apb_clk) begin : apb_model
    realtime edge_time;
    edge_time = $realtime;
    #(SAME_EDGE_NS);
    key_at_edge = model_key;
    apb_reset_first_next = level_at(level_of(!apb_rst_n), level_of(apb_rst_n), apb_rst_n_change_time, edge_time);
    apb_drain_next = model_drain;
    if (control_write_ends)
      apb_drain_next = control_write_value ? LEVEL_HIGH : LEVEL_LOW;
    apb_drain_next = cleared_by(apb_drain_next, model_apb_reset);
    apb_drained_sampled = level_at(model_drained, model_drained_before, drained_change_time, edge_time);

    model_apb_reset = model_apb_reset_first;
    model_apb_reset_first = apb_reset_first_next;
    model_key = model_key_first;
    model_key_first = apb_drained_sampled;
    if (apb_drain_next != model_drain) begin
      if (model_drain == LEVEL_HIGH)
        drained_fall_time = edge_time;
      model_drain_before = model_drain;
      model_drain = apb_drain_next;
      drain_change_time = edge_time;
      if (clk_model_edge >= edge_time - SAME_EDGE_NS)
        model_request_first = level_merge(model_request_first, apb_drain_next);
    end

    // A COMMIT write that may have been taken starts a handshake, during
    // which the core's drained reads 0.
    if (commit_setup_ends && key_at_edge != LEVEL_HIGH) begin
      drained_fall_time = edge_time + 4.0 * APB_PERIOD_NS;
      if (model_drained == LEVEL_HIGH)
        model_drained = LEVEL_EITHER;
    end
    apb_model_edge = edge_time;
  end

  // STATUS.drained read 1, so the copy was 1 at the edge that ended the
  // read's setup phase, and the core's drained two edges before that. Both
  // stay 1 until an event that can clear drained.
  function automatic void drained_seen_high(realtime edge_time, level_t key);
    if (key == LEVEL_LOW)
      bench_fail("STATUS.drained reads 1 where the core cannot have drained");
    if (drained_fall_time < edge_time - 2.0 * APB_PERIOD_NS - 4.0 * period_ns) begin
      if (model_drained == LEVEL_EITHER)
        model_drained = LEVEL_HIGH;
      if (model_key_first == LEVEL_EITHER)
        model_key_first = LEVEL_HIGH;
      if (model_key == LEVEL_EITHER)
        model_key = LEVEL_HIGH;
    end
  endfunction

  // PRIMITIVE DRIVER

  bit [319:0] send_queue[$];
  int         gap_percent = 0;
  bit         hold_input = 0;
  int         tag_counter = 0;

  initial begin
    bit taken;
    forever begin
      @(negedge clk);
      taken = prim_valid && prim_ready;
      @(posedge clk);
      #(drive_ns);
      if (taken && core_judge)
        void'(send_queue.pop_front());
      if (!prim_valid || taken) begin
        if (send_queue.size() > 0 && !hold_input && $urandom_range(99) >= gap_percent) begin
          prim_valid = 1'b1;
          prim_data = send_queue[0];
        end else begin
          prim_valid = 1'b0;
          prim_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
      end
    end
  end

  // TILE SINK

  typedef enum int {
    SINK_ALWAYS,
    SINK_NEVER,
    SINK_TOGGLE,
    SINK_RANDOM,
    SINK_BURST
  } sink_mode_t;

  sink_mode_t sink_mode = SINK_ALWAYS;
  int         sink_percent = 50;
  int         sink_run = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_ns);
      case (sink_mode)
        SINK_ALWAYS: tile_ready = 1'b1;
        SINK_NEVER:  tile_ready = 1'b0;
        SINK_TOGGLE: tile_ready = !tile_ready;
        SINK_RANDOM: tile_ready = ($urandom_range(99) < sink_percent);
        default: begin
          // long stalls that let the output queue fill, then short bursts
          if (sink_run > 0) begin
            sink_run--;
          end else if (tile_ready) begin
            tile_ready = 1'b0;
            sink_run = $urandom_range(50, 30);
          end else begin
            tile_ready = 1'b1;
            sink_run = $urandom_range(8, 1);
          end
        end
      endcase
    end
  end

  // APB BOOKKEEPING

  bit apb_busy = 0;
  int apb_reset_count = 0;
  bit background_apb = 0;
  bit commit_done = 0;
  bit offered_at_release = 0;

  // RESET RUNS

  // Bounds on the fetch of the reset values after both resets: clk cycles
  // from the later release to prim_ready, and apb_clk cycles from prim_ready
  // to the STATUS read that must show applied
  localparam int RELEASE_READY_CYCLES = 200;
  localparam int RELEASE_APPLIED_APB_CYCLES = 12;

  // An APB reset that falls within this many apb_clk edges of the core
  // reset's release acts by the fifth edge, before the refresh can have
  // ended. The end of the core's reset and the rise and fall of the
  // acknowledge each cross a two-flop synchronizer into the APB domain, six
  // edges at least.
  localparam int REFRESH_UNFINISHED_EDGES = 3;
  // apb_clk cycles after prim_ready rose, by which the refresh has ended
  localparam int REFRESH_ENDED_APB_CYCLES = 10;

  // PRIMITIVE BUILDERS

  typedef enum int {
    KIND_SMALL,
    KIND_MEDIUM,
    KIND_LARGE,
    KIND_NEAR,
    KIND_GUARD,
    KIND_CLIP,
    KIND_DEGENERATE
  } kind_t;

  // TEST STEPS

  // Timed steps live in a class, which the simulator builds once instead of expanding
  // every call in place.
  class rast_bench_steps;

    // CONFIGURATION HISTORY

    function automatic rast_config_t config_of_registers(bit [31:0] registers[8]);
      return rast_model::config_from_registers(registers[0], registers[1], registers[2], registers[3],
                                               registers[4], registers[5], registers[6], registers[7]);
    endfunction

    function automatic rast_config_t floor_config();
      return config_history[core_floor];
    endfunction

    // SCOREBOARD

    function automatic void sb_advance(sb_candidate candidate, bit [111:0] tile);
      if (!candidate.alive)
        return;
      if (candidate.result.order_free()) begin
        if (candidate.remaining.exists(tile) && candidate.remaining[tile] > 0) begin
          candidate.remaining[tile]--;
          candidate.position++;
        end else begin
          candidate.alive = 0;
        end
      end else begin
        if (candidate.position < candidate.result.tiles.size() && candidate.result.tiles[candidate.position] == tile)
          candidate.position++;
        else
          candidate.alive = 0;
      end
    endfunction

    function automatic bit sb_has_candidate(sb_entry entry, int config_index);
      foreach (entry.candidates[n])
        if (entry.candidates[n].config_index == config_index)
          return 1;
      return 0;
    endfunction

    function automatic void sb_refresh(sb_entry entry);
      int low;
      int high;
      low = (entry.lowest > core_min) ? entry.lowest : core_min;
      high = (entry.highest >= 0) ? entry.highest : config_history.size() - 1;
      foreach (entry.candidates[n])
        if (entry.candidates[n].config_index < core_min)
          entry.candidates[n].alive = 0;
      for (int index = low; index <= high; index++) begin
        sb_candidate candidate;
        if (index != entry.lowest && !config_capturable[index])
          continue;
        if (sb_has_candidate(entry, index))
          continue;
        candidate = new;
        candidate.config_index = index;
        candidate.result = rast_model::rasterize(entry.data, config_history[index]);
        candidate.position = 0;
        candidate.alive = 1;
        if (candidate.result.order_free())
          foreach (candidate.result.tiles[n])
            candidate.remaining[candidate.result.tiles[n]]++;
        foreach (entry.seen[n])
          sb_advance(candidate, entry.seen[n]);
        entry.candidates.push_back(candidate);
      end
    endfunction

    function automatic void sb_describe(sb_entry entry);
      string note;
      note = "";
      if (entry.droppable)
        note = " (dropped by reset)";
      $display("  primitive %0d tag %06h accepted at cycle %0d, configs %0d..%0d%s, %0d tiles seen",
               entry.number, entry.tag, entry.accept_cycle, entry.lowest, entry.highest, note, entry.seen.size());
      $display("  data %080h", entry.data);
      foreach (entry.candidates[n]) begin
        sb_candidate candidate = entry.candidates[n];
        string order;
        $display("  config %0d: %s", candidate.config_index, rast_model::config_string(config_history[candidate.config_index]));
        order = "fixed";
        if (candidate.result.order_free())
          order = "free";
        $display("    %s, order %s, matched %0d, %s", candidate.result.summary(), order, candidate.position,
                 candidate.alive ? "alive" : "dead ");
        if (candidate.position < candidate.result.tiles.size())
          $display("    next expected %s", tile_string(candidate.result.tiles[candidate.position]));
      end
    endfunction

    function automatic void sb_close(sb_entry entry);
      int best;
      sb_refresh(entry);
      best = -1;
      foreach (entry.candidates[n]) begin
        sb_candidate candidate = entry.candidates[n];
        if (candidate.alive && (entry.droppable || candidate.position == candidate.result.tiles.size()))
          if (best < 0 || candidate.config_index < best)
            best = candidate.config_index;
      end
      if (best < 0) begin
        $display("Tiles missing for a primitive:");
        sb_describe(entry);
        bench_fail($sformatf("primitive %0d (tag %06h) is missing tiles", entry.number, entry.tag));
      end
      if (!entry.droppable) begin
        core_min = best;
        foreach (entry.candidates[n])
          if (entry.candidates[n].config_index == best) begin
            rast_result result = entry.candidates[n].result;
            if (result.splits > 0)
              split_primitives++;
            if (result.splits > 1)
              multi_split_primitives++;
            if (result.tiles.size() > 0)
              drawn_primitives++;
            else
              empty_primitives++;
          end
      end
      closed_count++;
    endfunction

    function automatic void sb_accept(bit [319:0] data);
      sb_entry entry = new;
      entry.number = accepted_count;
      entry.data = data;
      entry.tag = data[311:288];
      entry.lowest = core_floor;
      entry.highest = exact_configs ? core_floor : -1;
      entry.accept_cycle = cycle;
      entry.first_tile_cycle = -1;
      pending.push_back(entry);
      accepted_by_tag[entry.tag] = entry;
      accepted_count++;
      if (log_cycles)
        accept_cycles.push_back(cycle);
    endfunction

    function automatic void sb_tile(bit [111:0] tile);
      int at;
      bit any_alive;
      sb_entry entry;

      at = -1;
      for (int n = 0; n < pending.size(); n++)
        if (pending[n].tag == tile[111:88]) begin
          at = n;
          break;
        end
      if (at < 0) begin
        if (accepted_by_tag.exists(tile[111:88])) begin
          $display("Tile of a primitive already closed:");
          sb_describe(accepted_by_tag[tile[111:88]]);
        end
        bench_fail($sformatf("tile of no pending primitive (duplicated, reordered or invented): %s", tile_string(tile)));
        return;
      end

      for (int n = 0; n < at; n++) begin
        sb_close(pending[0]);
        void'(pending.pop_front());
      end

      entry = pending[0];
      if (entry.droppable) begin
        bench_fail($sformatf("tile of a primitive dropped by a core reset: %s", tile_string(tile)));
        return;
      end
      if (entry.seen.size() == 0)
        entry.first_tile_cycle = cycle;
      sb_refresh(entry);
      entry.seen.push_back(tile);
      any_alive = 0;
      foreach (entry.candidates[n]) begin
        sb_advance(entry.candidates[n], tile);
        if (entry.candidates[n].alive)
          any_alive = 1;
      end
      if (!any_alive) begin
        $display("Tile mismatch:");
        $display("  seen %s as tile %0d of the primitive", tile_string(tile), entry.seen.size() - 1);
        sb_describe(entry);
        bench_fail($sformatf("primitive %0d (tag %06h): unexpected %s", entry.number, entry.tag, tile_string(tile)));
      end

      tiles_received++;
      if (log_cycles)
        tile_cycles.push_back(cycle);
      if (collect_coverage)
        for (int bit_index = 0; bit_index < 64; bit_index++)
          if (tile[bit_index]) begin
            int pixel_x = 8 * $signed(tile[75:64]) + bit_index % 8;
            int pixel_y = 8 * $signed(tile[87:76]) + bit_index / 8;
            if (pixel_x >= 0 && pixel_x < 256 && pixel_y >= 0 && pixel_y < 256)
              coverage_count[pixel_y][pixel_x]++;
          end
    endfunction

    function automatic bit sb_complete();
      foreach (pending[n]) begin
        bit complete = 0;
        sb_refresh(pending[n]);
        foreach (pending[n].candidates[m]) begin
          sb_candidate candidate = pending[n].candidates[m];
          if (candidate.alive && (pending[n].droppable || candidate.position == candidate.result.tiles.size()))
            complete = 1;
        end
        if (!complete)
          return 0;
      end
      return 1;
    endfunction

    // A primitive is undecided while one of the sets that it may use has tiles still to come
    function automatic bit sb_undecided();
      foreach (pending[n])
        if (!pending[n].droppable)
          foreach (pending[n].candidates[m])
            if (pending[n].candidates[m].alive
                && pending[n].candidates[m].position < pending[n].candidates[m].result.tiles.size())
              return 1;
      return 0;
    endfunction

    function automatic void sb_finish();
      while (pending.size() > 0) begin
        sb_close(pending[0]);
        void'(pending.pop_front());
      end
    endfunction

    // TAGS

    // Unique tags, spread over all 24 bits, and random bits in the unread top byte
    function automatic bit [319:0] with_tag(bit [319:0] data);
      bit [23:0] tag;
      tag = 24'(tag_counter * 24'h9E3779);
      tag_counter++;
      data[311:288] = tag;
      data[319:312] = 8'($urandom);
      return data;
    endfunction

    function automatic void send(bit [319:0] data);
      send_queue.push_back(with_tag(data));
    endfunction

    // APB WAIT BOUNDS

    function automatic int wait_bound(int bound);
      return (apb_edges_since_reset < 8 && bound < APB_WAIT_AFTER_RESET) ? APB_WAIT_AFTER_RESET : bound;
    endfunction

    // PRIMITIVE BUILDERS

    function automatic bit [31:0] fp32_from_real(real value);
      bit [63:0] bits;
      int exponent;
      bits = $realtobits(value);
      if (bits[62:52] == 0)
        return {bits[63], 31'b0};
      exponent = int'(bits[62:52]) - 1023 + 127;
      if (exponent <= 0)
        return {bits[63], 31'b0};
      if (exponent >= 255)
        return {bits[63], 8'hFF, 23'b0};
      return {bits[63], exponent[7:0], bits[51:29]};
    endfunction

    function automatic bit [319:0] prim_from_clip(real x[3], real y[3], real w[3]);
      bit [319:0] data;
      data = '0;
      for (int v = 0; v < 3; v++) begin
        data[96 * v +: 32] = fp32_from_real(x[v]);
        data[96 * v + 32 +: 32] = fp32_from_real(y[v]);
        data[96 * v + 64 +: 32] = fp32_from_real(w[v]);
      end
      return data;
    endfunction

    // Screen positions in pixels, turned into clip space for one configuration
    function automatic bit [319:0] prim_from_screen(rast_config_t cfg, real sx[3], real sy[3], real w[3]);
      real x[3];
      real y[3];
      for (int v = 0; v < 3; v++) begin
        x[v] = (sx[v] * 256.0 - $itor(cfg.offset_x)) / $itor(cfg.scale_x) * w[v];
        y[v] = (sy[v] * 256.0 - $itor(cfg.offset_y)) / $itor(cfg.scale_y) * w[v];
      end
      return prim_from_clip(x, y, w);
    endfunction

    // Exact positions in 1/256 pixel, 0 to 131072, under the reset viewport with w = 1
    function automatic bit [319:0] prim_exact(longint px[3], longint py[3]);
      real x[3];
      real y[3];
      real w[3];
      for (int v = 0; v < 3; v++) begin
        x[v] = $itor(px[v] - 65536) / 65536.0;
        y[v] = $itor(py[v] - 65536) / 65536.0;
        w[v] = 1.0;
      end
      return prim_from_clip(x, y, w);
    endfunction

    function automatic real random_real(real low, real high);
      return low + (high - low) * $itor($urandom) / 4294967296.0;
    endfunction

    function automatic bit [319:0] degenerate_prim(rast_config_t cfg);
      bit [319:0] data;
      real sx[3];
      real sy[3];
      real w[3];
      real cx;
      real cy;
      cx = random_real(cfg.scissor_xmin, cfg.scissor_xmin + 64);
      cy = random_real(cfg.scissor_ymin, cfg.scissor_ymin + 64);
      for (int v = 0; v < 3; v++) begin
        sx[v] = cx + random_real(-12, 12);
        sy[v] = cy + random_real(-12, 12);
        w[v] = random_real(0.5, 2.0);
      end
      data = prim_from_screen(cfg, sx, sy, w);
      case ($urandom_range(7))
        0: data[32 * $urandom_range(8) +: 32] = {1'($urandom), 8'hFF, 23'($urandom) | 23'h1};
        1: data[32 * $urandom_range(8) +: 32] = {1'($urandom), 8'hFF, 23'h0};
        2: data[32 * $urandom_range(8) +: 32] = {1'($urandom), 8'h00, 23'($urandom)};
        3: begin
          // collinear
          data = prim_from_screen(cfg, '{cx, cx + 4, cx + 8}, '{cy, cy + 3, cy + 6}, '{1.0, 1.0, 1.0});
        end
        4: begin
          // every w behind the near plane
          for (int v = 0; v < 3; v++)
            data[96 * v + 64 +: 32] = fp32_from_real(-random_real(0.001, 4.0));
        end
        5: begin
          // every vertex beyond one guard-band plane
          int plane = $urandom_range(3);
          for (int v = 0; v < 3; v++) begin
            real wv = random_real(0.5, 2.0);
            real g = (plane < 2 ? $itor(cfg.guard_x) : $itor(cfg.guard_y)) / 256.0;
            real beyond = (g + random_real(0.05, 2.0)) * wv * ((plane % 2) ? 1.0 : -1.0);
            data[96 * v + 64 +: 32] = fp32_from_real(wv);
            data[96 * v + (plane < 2 ? 0 : 32) +: 32] = fp32_from_real(beyond);
          end
        end
        6: begin
          // two vertices equal
          data[96 +: 96] = data[0 +: 96];
        end
        default: begin
          // every w below 2^-10 but positive
          for (int v = 0; v < 3; v++)
            data[96 * v + 64 +: 32] = fp32_from_real(random_real(1.0e-6, 9.0e-4));
        end
      endcase
      return data;
    endfunction

    function automatic bit [319:0] random_prim(rast_config_t cfg, kind_t kind);
      real sx[3];
      real sy[3];
      real w[3];
      real x[3];
      real y[3];
      real cx;
      real cy;
      real size;
      real width;
      real height;
      width = $itor(cfg.scissor_xmax - cfg.scissor_xmin + 1);
      height = $itor(cfg.scissor_ymax - cfg.scissor_ymin + 1);
      cx = random_real(cfg.scissor_xmin - 16, cfg.scissor_xmax + 16);
      cy = random_real(cfg.scissor_ymin - 16, cfg.scissor_ymax + 16);
      case (kind)
        KIND_SMALL:  size = random_real(0.5, 16);
        KIND_MEDIUM: size = random_real(8, 48);
        KIND_LARGE:  size = random_real(40, (width > height ? width : height) * 1.2);
        default:     size = 16;
      endcase

      case (kind)
        KIND_NEAR: begin
          // one or two vertices behind the near plane, the rest in front
          int behind = $urandom_range(1, 2);
          for (int v = 0; v < 3; v++) begin
            w[v] = (v < behind) ? random_real(-3.0, 0.0005) : random_real(0.3, 3.0);
            x[v] = random_real(-1.5, 1.5) * (w[v] < 0 ? -w[v] + 0.2 : w[v]);
            y[v] = random_real(-1.5, 1.5) * (w[v] < 0 ? -w[v] + 0.2 : w[v]);
          end
          return rotate_vertices(prim_from_clip(x, y, w), $urandom_range(2));
        end
        KIND_GUARD: begin
          // some vertices beyond the guard band, in any direction
          for (int v = 0; v < 3; v++) begin
            real gx = $itor(cfg.guard_x) / 256.0;
            real gy = $itor(cfg.guard_y) / 256.0;
            w[v] = random_real(0.4, 2.5);
            x[v] = random_real(-2.5, 2.5) * gx * w[v];
            y[v] = random_real(-2.5, 2.5) * gy * w[v];
          end
          return prim_from_clip(x, y, w);
        end
        KIND_CLIP: begin
          for (int v = 0; v < 3; v++) begin
            w[v] = random_real(-1.0, 4.0);
            x[v] = random_real(-4.0, 4.0);
            y[v] = random_real(-4.0, 4.0);
          end
          return prim_from_clip(x, y, w);
        end
        KIND_DEGENERATE:
          return degenerate_prim(cfg);
        default: begin
          for (int v = 0; v < 3; v++) begin
            sx[v] = cx + random_real(-size, size);
            sy[v] = cy + random_real(-size, size);
            w[v] = random_real(0.25, 4.0);
          end
          return prim_from_screen(cfg, sx, sy, w);
        end
      endcase
    endfunction

    function automatic bit [319:0] rotate_vertices(bit [319:0] data, int steps);
      bit [319:0] rotated;
      rotated = data;
      for (int v = 0; v < 3; v++)
        rotated[96 * ((v + steps) % 3) +: 96] = data[96 * v +: 96];
      return rotated;
    endfunction

    // Mix of mostly small triangles, as a scene would give
    function automatic bit [319:0] mixed_prim(rast_config_t cfg);
      int roll = $urandom_range(99);
      if (roll < 55)
        return random_prim(cfg, KIND_SMALL);
      if (roll < 80)
        return random_prim(cfg, KIND_MEDIUM);
      if (roll < 83)
        return random_prim(cfg, KIND_LARGE);
      if (roll < 90)
        return random_prim(cfg, KIND_NEAR);
      if (roll < 95)
        return random_prim(cfg, KIND_GUARD);
      if (roll < 98)
        return random_prim(cfg, KIND_CLIP);
      return random_prim(cfg, KIND_DEGENERATE);
    endfunction

    // A configuration of moderate size, so that no triangle walks more than 256 tiles
    function automatic rast_config_t random_config();
      rast_config_t cfg;
      longint width;
      longint height;
      cfg.scale_x = longint'($urandom_range(512, 48)) * 256 + $urandom_range(255);
      cfg.scale_y = longint'($urandom_range(512, 48)) * 256 + $urandom_range(255);
      width = $urandom_range(128, 24);
      height = $urandom_range(128, 24);
      cfg.scissor_xmin = longint'($urandom_range(600)) - 300;
      cfg.scissor_ymin = longint'($urandom_range(600)) - 300;
      cfg.scissor_xmax = cfg.scissor_xmin + width - 1;
      cfg.scissor_ymax = cfg.scissor_ymin + height - 1;
      cfg.offset_x = (cfg.scissor_xmin + width / 2) * 256 + longint'($urandom_range(4000)) - 2000;
      cfg.offset_y = (cfg.scissor_ymin + height / 2) * 256 + longint'($urandom_range(4000)) - 2000;
      cfg.guard_x = $urandom_range(1024, 160);
      cfg.guard_y = $urandom_range(1024, 160);
      cfg.cull = $urandom_range(3);
      return cfg;
    endfunction

    function automatic rast_config_t screen_config(int xmin, int xmax, int ymin, int ymax);
      rast_config_t cfg;
      cfg = rast_model::reset_config();
      cfg.scissor_xmin = xmin;
      cfg.scissor_xmax = xmax;
      cfg.scissor_ymin = ymin;
      cfg.scissor_ymax = ymax;
      return cfg;
    endfunction

    function automatic bit [319:0] scaled_prim(bit [319:0] data, int shift);
      for (int index = 0; index < 9; index++)
        if (data[32 * index + 23 +: 8] != 0)
          data[32 * index + 23 +: 8] = 8'(int'(data[32 * index + 23 +: 8]) + shift);
      return data;
    endfunction

    // APB MASTER

    task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                output bit [31:0] read_data, output bit error, output int waits, output bit aborted);
      while (apb_busy)
        @(posedge apb_clk);
      apb_busy = 1;
      read_data = '0;
      error = 0;
      waits = 0;
      aborted = 0;

      // setup phase, at once when early in a high phase
      if (!(apb_clk && $realtime > apb_rise_time && $realtime - apb_rise_time < 4.0)) begin
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
      end
      pin_apb_psel = 1'b1;
      pin_apb_penable = 1'b0;
      pin_apb_pwrite = write;
      pin_apb_paddr = address;
      pin_apb_pwdata = write ? write_data : $urandom;
      ->pins_written;
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
      setup_edge_time = apb_rise_time;
      setup_key = key_at_edge;

      // access phase
      if (!apb_rst_n) begin
        aborted = 1;
      end else begin
        pin_apb_penable = 1'b1;
        ->pins_written;
        forever begin
          @(negedge apb_clk);
          if (!apb_rst_n) begin
            aborted = 1;
            break;
          end
          if (apb_pready) begin
            read_data = apb_prdata;
            error = apb_pslverr;
            if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
              bench_fail($sformatf("unknown apb_prdata or apb_pslverr on an access to %03h", address));
            break;
          end
          waits++;
          if (waits > 400)
            bench_fail($sformatf("apb_pready stuck low on an access to %03h", address));
        end
        @(posedge apb_clk);
        #(APB_DRIVE_NS);
      end

      pin_apb_psel = 1'b0;
      pin_apb_penable = 1'b0;
      pin_apb_paddr = 12'($urandom);
      pin_apb_pwdata = $urandom;
      pin_apb_pwrite = 1'($urandom);
      ->pins_written;
      apb_busy = 0;
    endtask

    task automatic apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 0);
      bit [31:0] ignored;
      bit error;
      int waits;
      bit aborted;
      int bound;
      int resets_before;
      bound = wait_bound(APB_WAIT_PLAIN);
      // The checks drop a request when its withdrawal starts and take one up
      // only once its write has ended.
      if (address == ADDR_CONTROL && !data[0]) begin
        drain_set = 0;
        drained_read = 0;
      end
      resets_before = apb_reset_count;
      apb_transfer(1, address, data, ignored, error, waits, aborted);
      if (aborted)
        return;
      if (address == ADDR_CONTROL && data[0] && !error && !drain_set && apb_reset_count == resets_before) begin
        drain_set = 1;
        drain_set_time = apb_rise_time;
      end
      if (waits > bound)
        bench_fail($sformatf("write to %03h took %0d wait cycles", address, waits));
      if (error != expect_error)
        bench_fail($sformatf("write to %03h: apb_pslverr %0b, expected %0b", address, error, expect_error));
      if (!error && address < ADDR_COMMIT)
        write_registers[address[4:2]] = data & REGISTER_MASK[address[4:2]];
    endtask

    task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit expect_error = 0);
      bit error;
      int waits;
      bit aborted;
      int bound;
      bound = wait_bound(APB_WAIT_PLAIN);
      apb_transfer(0, address, 0, data, error, waits, aborted);
      if (aborted)
        return;
      if (waits > bound)
        bench_fail($sformatf("read of %03h took %0d wait cycles", address, waits));
      if (error != expect_error)
        bench_fail($sformatf("read of %03h: apb_pslverr %0b, expected %0b", address, error, expect_error));
      if (address[11:2] == ADDR_STATUS[11:2])
        check_status(data);
    endtask

    // STATUS.drained may read 1 only with drain set, the last commit applied
    // and every accepted primitive's tiles taken.
    function automatic void check_status(bit [31:0] status);
      if (!status[STATUS_DRAINED])
        return;
      if (!drain_set)
        bench_fail($sformatf("STATUS %08h: drained with CONTROL.drain clear", status));
      if (applied_known && !status[STATUS_APPLIED])
        bench_fail($sformatf("STATUS %08h: drained before the last commit was applied", status));
      if (prim_ready || tile_valid)
        bench_fail($sformatf("STATUS %08h with prim_ready %0b tile_valid %0b", status, prim_ready, tile_valid));
      if (!sb_complete()) begin
        foreach (pending[n])
          if (n < 3) begin
            $display("Pending primitive %0d of %0d:", n, pending.size());
            sb_describe(pending[n]);
          end
        bench_fail($sformatf("STATUS %08h: drained with tiles still expected", status));
      end
      drained_read = 1;
      if (REVISION >= 2)
        drained_seen_high(setup_edge_time, setup_key);
    endfunction

    task automatic apb_check_registers();
      bit [31:0] data;
      for (int index = 0; index < 8; index++) begin
        apb_read(12'(4 * index), data);
        if (data != write_registers[index])
          bench_fail($sformatf("register %03h reads %08h, written %08h", 4 * index, data, write_registers[index]));
      end
    endtask

    task automatic read_status(output bit [31:0] status);
      apb_read(ADDR_STATUS, status);
    endtask

    // A refused commit changes no set. Its entry stays in the history, so that
    // the indices hold, but no primitive may use it.
    function automatic void drop_config(int index);
      config_capturable[index] = 0;
      foreach (pending[n])
        foreach (pending[n].candidates[m])
          if (pending[n].candidates[m].config_index == index)
            pending[n].candidates[m].alive = 0;
    endfunction

    // Writes COMMIT and records the new committed set. Returns 1 when the access completed.
    // Unless the caller states the answer, the copy of drained that the bench
    // follows decides whether the write must be refused.
    task automatic commit(output bit completed, input int bound = APB_WAIT_COMMIT,
                          input commit_answer_t answer = ANSWER_FROM_MODEL);
      bit [31:0] ignored;
      bit error;
      int waits;
      bit aborted;
      int resets_before;
      int previous_index;
      level_t expected;
      previous_index = committed_index;
      config_history.push_back(config_of_registers(write_registers));
      config_capturable.push_back(1);
      committed_index = config_history.size() - 1;
      resets_before = apb_reset_count;
      apb_transfer(1, ADDR_COMMIT, 32'h1, ignored, error, waits, aborted);
      completed = !aborted;
      if (aborted)
        return;

      // Revision 1 takes every COMMIT write
      expected = (REVISION >= 2) ? setup_key : LEVEL_LOW;
      if (answer != ANSWER_FROM_MODEL) begin
        level_t stated = (answer == ANSWER_REFUSED) ? LEVEL_HIGH : LEVEL_LOW;
        if (expected != LEVEL_EITHER && expected != stated)
          bench_fail($sformatf("bench: a COMMIT stated as %s where the copy of drained reads %0b",
                               answer.name(), expected == LEVEL_HIGH));
        expected = stated;
      end

      // refused: ends in its access phase with the error
      if (error) begin
        if (expected == LEVEL_LOW)
          bench_fail("COMMIT write answered with apb_pslverr");
        if (waits > APB_WAIT_PLAIN)
          bench_fail($sformatf("refused COMMIT held apb_pready low for %0d cycles", waits));
        drop_config(committed_index);
        committed_index = previous_index;
        return;
      end

      if (expected == LEVEL_HIGH)
        bench_fail("COMMIT write into a drained block ended without apb_pslverr");
      if (apb_reset_count == resets_before)
        applied_known = 1;
      if (waits > bound)
        bench_fail($sformatf("COMMIT held apb_pready low for %0d cycles", waits));
    endtask

    task automatic wait_status(int bit_index, int limit_cycles);
      bit [31:0] status;
      int tries;
      // STATUS lags the core by up to three APB cycles
      repeat (4) @(posedge apb_clk);
      tries = 0;
      forever begin
        read_status(status);
        if (status[bit_index])
          break;
        tries++;
        if (tries * 3 > limit_cycles)
          bench_fail($sformatf("STATUS bit %0d not set after %0d APB cycles", bit_index, limit_cycles));
      end
    endtask

    // Commits the write registers and makes them the known working set. Primitives still
    // in the input queue would take the new set, so the front end must be idle first.
    task automatic commit_and_apply();
      bit completed;
      wait_status(STATUS_IDLE, 20000);
      commit(completed);
      if (!completed)
        bench_fail("COMMIT aborted");
      wait_status(STATUS_APPLIED, 20000);
      core_floor = committed_index;
    endtask

    task automatic write_config(rast_config_t cfg);
      apb_write(ADDR_VP_SCALE_X, 32'(cfg.scale_x));
      apb_write(ADDR_VP_SCALE_Y, 32'(cfg.scale_y));
      apb_write(ADDR_VP_OFFSET_X, 32'(cfg.offset_x) & 32'h00FF_FFFF);
      apb_write(ADDR_VP_OFFSET_Y, 32'(cfg.offset_y) & 32'h00FF_FFFF);
      apb_write(ADDR_SCISSOR_X, {16'(cfg.scissor_xmax), 16'(cfg.scissor_xmin)});
      apb_write(ADDR_SCISSOR_Y, {16'(cfg.scissor_ymax), 16'(cfg.scissor_ymin)});
      apb_write(ADDR_GUARD, {16'(cfg.guard_y), 16'(cfg.guard_x)});
      apb_write(ADDR_CULL, 32'(cfg.cull));
    endtask

    task automatic set_config(rast_config_t cfg);
      write_config(cfg);
      commit_and_apply();
    endtask

    // RESETS

    // Asserts the chosen resets for exactly their minimum length: 16 clk and 4 apb_clk
    // edges for rst_n, 4 apb_clk edges for apb_rst_n. Then offers an APB access in the
    // first APB cycle after release, unless the bus is busy.
    task automatic pulse_resets(bit core, bit apb, bit access_after = 1);
      bit [31:0] data;
      bit drain_before;

      drain_before = drain_set;
      if (apb) begin
        config_history.push_back(rast_model::reset_config());
        config_capturable.push_back(0);
        committed_index = config_history.size() - 1;
        write_registers = REGISTER_RESET;
        drain_set = 0;
        drained_read = 0;
        apb_reset_count++;
      end
      applied_known = core;
      if (core)
        pin_rst_n = 1'b0;
      if (apb)
        pin_apb_rst_n = 1'b0;
      ->pins_written;

      fork
        repeat (core ? 16 : 0) @(posedge clk);
        repeat (4) @(posedge apb_clk);
      join
      #0.05;
      pin_rst_n = 1'b1;
      pin_apb_rst_n = 1'b1;
      ->pins_written;
      offered_at_release = prim_valid;

      if (core) begin
        foreach (pending[n])
          pending[n].droppable = 1;
        core_floor = committed_index;
      end

      if (access_after && !apb_busy) begin
        if (drain_before) begin
          // drain is kept by a core reset and cleared by an APB reset
          apb_read(ADDR_STATUS, data);
          if (data[STATUS_DRAINED])
            bench_fail($sformatf("STATUS %08h in the first access after a reset", data));
          apb_read(ADDR_CONTROL, data);
          if (data != 32'(!apb))
            bench_fail($sformatf("CONTROL reads %08h after a reset", data));
          if (apb) begin
            apb_read(ADDR_INFO, data);
            if (data != {16'h0, 8'(REVISION), 8'(samples_per_cycle)})
              bench_fail($sformatf("INFO reads %08h after an APB reset", data));
          end
        end else if (apb) begin
          apb_read(ADDR_VP_SCALE_X, data);
          if (data != REGISTER_RESET[0])
            bench_fail($sformatf("VP_SCALE_X reads %08h after an APB reset", data));
        end else begin
          apb_read(ADDR_STATUS, data);
        end
      end
    endtask

    task automatic wait_prim_ready(int limit_cycles);
      for (int n = 0; n < limit_cycles; n++) begin
        @(negedge clk);
        if (prim_ready)
          return;
      end
      bench_fail($sformatf("prim_ready did not rise within %0d cycles of reset", limit_cycles));
    endtask

    // RUN HELPERS

    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task automatic wait_sent();
      while (send_queue.size() > 0)
        @(negedge clk);
    endtask

    // Waits until every expected tile has arrived and the output has been quiet a while.
    // A large triangle can walk a few thousand empty tiles, so the limit is on silence.
    task automatic drain(int limit_cycles = 20000);
      int last_count;
      int quiet;
      hold_input = 0;
      wait_sent();
      sink_mode = SINK_ALWAYS;
      last_count = tiles_received;
      quiet = 0;
      forever begin
        wait_cycles(16);
        if (tiles_received != last_count) begin
          last_count = tiles_received;
          quiet = 0;
        end else begin
          quiet += 16;
        end
        if (quiet >= 160 && sb_complete())
          break;
        if (quiet > limit_cycles) begin
          foreach (pending[n])
            if (n < 3) begin
              $display("Pending primitive %0d of %0d:", n, pending.size());
              sb_describe(pending[n]);
            end
          bench_fail($sformatf("tiles still missing after %0d cycles without a tile", limit_cycles));
        end
      end
      if (sb_undecided())
        wait_core_empty();
      sb_finish();
    endtask

    // Raises the drain request until STATUS.drained reads 1. No quiet window can close an
    // undecided primitive, because the front end can spend thousands of cycles on splits
    // that make no tile and the walker about a thousand on the rejected tiles of one box.
    task automatic wait_core_empty();
      bit request;
      request = !drain_set;
      if (request)
        write_drain(1);
      wait_drained(1, 2000);

      // Revision 2 refuses a commit until the STATUS read that follows the withdrawal
      if (request) begin
        write_drain(0);
        wait_drained(0, 4);
      end
    endtask

    task automatic check_idle();
      bit [31:0] status;
      // A full queue of split-heavy primitives that make no tile keeps the front
      // end busy for several thousand core cycles after the last tile.
      wait_status(STATUS_IDLE, 2000);
      read_status(status);
      if (!status[STATUS_IDLE] || status[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h at the end of traffic", status));
      if (tile_valid)
        bench_fail("tile_valid high with every tile taken");
      if (!prim_ready)
        bench_fail("prim_ready low with the input queue empty");
    endtask

    task automatic start_bench();
      for (int index = 0; index < 8; index++)
        write_registers[index] = REGISTER_RESET[index];
      config_history.push_back(rast_model::reset_config());
      config_capturable.push_back(0);
      committed_index = 0;
      core_floor = 0;
      core_min = 0;
      pin_rst_n = 1'b0;
      pin_apb_rst_n = 1'b0;
      ->pins_written;
      wait_cycles(3);
      pulse_resets(1, 1, 0);
      wait_prim_ready(2000);
    endtask

    // TEST: WORKLOAD

    task automatic test_workload();
      bit [31:0] info;
      sb_entry latency_entry;
      int latency;
      int tile_count;
      real per_tile;
      real per_triangle;
      int first;
      longint positions_x[3];
      longint positions_y[3];

      apb_read(ADDR_INFO, info);
      samples_per_cycle = int'(info[7:0]);
      if (!(samples_per_cycle inside {8, 16, 32}))
        bench_fail($sformatf("INFO reports %0d samples per cycle", samples_per_cycle));
      $display("FIGURE samples_per_cycle %0d", samples_per_cycle);

      // latency of one unsplit triangle whose first tile is covered
      sink_mode = SINK_ALWAYS;
      wait_cycles(50);
      positions_x = '{16 * 256, 48 * 256, 16 * 256};
      positions_y = '{16 * 256, 16 * 256, 48 * 256};
      send(prim_exact(positions_x, positions_y));
      while (send_queue.size() > 0)
        @(negedge clk);
      latency_entry = pending[pending.size() - 1];
      drain();
      latency = int'(latency_entry.first_tile_cycle - latency_entry.accept_cycle);
      $display("FIGURE latency_cycles %0d", latency);

      // fully covered tiles from one triangle over a 256 x 256 scissor
      set_config(screen_config(0, 255, 0, 255));
      wait_cycles(20);
      tile_cycles.delete();
      log_cycles = 1;
      positions_x = '{0, 131072, 0};
      positions_y = '{0, 0, 131072};
      send(prim_exact(positions_x, positions_y));
      drain();
      log_cycles = 0;
      tile_count = tile_cycles.size();
      if (tile_count != 1024)
        bench_fail($sformatf("full-tile triangle gave %0d tiles", tile_count));
      per_tile = $itor(tile_cycles[tile_count - 1] - tile_cycles[0]) / $itor(tile_count - 1);
      $display("FIGURE cycles_per_tile %0.3f", per_tile);

      // setup rate with triangles outside the scissor, once the input queue is full
      set_config(screen_config(400, 511, 400, 511));
      accept_cycles.delete();
      log_cycles = 1;
      for (int n = 0; n < 600; n++) begin
        positions_x = '{(10 + n % 7) * 256, (30 + n % 5) * 256, (12 + n % 3) * 256};
        positions_y = '{(10 + n % 4) * 256, (14 + n % 6) * 256, (36 + n % 5) * 256};
        send(prim_exact(positions_x, positions_y));
      end
      drain();
      log_cycles = 0;
      // Once the queue is full, acceptances alternate gaps of 1 and 5 cycles, so
      // the window spans an even number of intervals.
      first = 349;
      per_triangle = $itor(accept_cycles[599] - accept_cycles[first]) / $itor(599 - first);
      $display("FIGURE cycles_per_triangle %0.3f", per_triangle);

      // a realistic mix for activity
      set_config(screen_config(0, 127, 0, 95));
      sink_mode = SINK_RANDOM;
      sink_percent = 85;
      gap_percent = 20;
      for (int n = 0; n < 400; n++)
        send(mixed_prim(floor_config()));
      wait_sent();
      drain();
      check_idle();

      $display("workload: latency %0d cycles, %0.3f cycles per tile at %0d samples per cycle, %0.3f cycles per triangle",
               latency, per_tile, samples_per_cycle, per_triangle);
      if (latency > 42 || per_tile * samples_per_cycle > 64.0 || per_triangle > 3.0)
        $display("workload: a performance target is missed");
    endtask

    // TEST: RANDOM STREAMS

    task automatic test_random();
      for (int stream = 0; stream < 5; stream++) begin
        rast_config_t cfg;
        cfg = (stream == 0) ? screen_config(0, 255, 0, 191) : random_config();
        set_config(cfg);
        apb_check_registers();
        sink_mode = sink_mode_t'($urandom_range(4));
        if (sink_mode == SINK_NEVER)
          sink_mode = SINK_RANDOM;
        sink_percent = $urandom_range(90, 20);
        gap_percent = $urandom_range(60);
        for (int n = 0; n < 180; n++)
          send(mixed_prim(cfg));
        drain();
        check_idle();
      end
    endtask

    // TEST: SPLITS

    task automatic send_near_then_plain(rast_config_t cfg, int plain_count);
      send(random_prim(cfg, KIND_NEAR));
      for (int n = 0; n < plain_count; n++)
        send(random_prim(cfg, KIND_SMALL));
    endtask

    task automatic test_split();
      rast_config_t cfg;
      bit [319:0] data;

      // split primitives followed at full rate by unsplit ones
      cfg = screen_config(64, 159, 64, 159);
      set_config(cfg);
      gap_percent = 0;
      sink_mode = SINK_ALWAYS;
      for (int n = 0; n < 40; n++)
        send_near_then_plain(cfg, $urandom_range(4, 1));
      drain();

      // wide guard band splits, some after a near split, under back-pressure
      cfg.guard_x = 384;
      cfg.guard_y = 320;
      set_config(cfg);
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
      for (int n = 0; n < 60; n++) begin
        send(random_prim(cfg, (n % 3 == 0) ? KIND_NEAR : KIND_GUARD));
        if (n % 4 == 0)
          send(random_prim(cfg, KIND_SMALL));
      end
      drain();

      // narrow guard band, so that near splits need a second split
      cfg = random_config();
      cfg.scissor_xmax = cfg.scissor_xmin + 63;
      cfg.scissor_ymax = cfg.scissor_ymin + 63;
      cfg.guard_x = 200;
      cfg.guard_y = 180;
      cfg.cull = 0;
      set_config(cfg);
      gap_percent = 10;
      for (int n = 0; n < 60; n++)
        send(random_prim(cfg, (n % 2 == 0) ? KIND_NEAR : KIND_CLIP));
      drain();

      // shared exponents of 12 and 30
      cfg = screen_config(208, 303, 208, 303);
      set_config(cfg);
      data = '0;
      data[95:64] = 32'hBF80_0000;
      data[191:160] = 32'h4E80_0000;
      data[223:192] = 32'h4E80_0000;
      data[255:224] = 32'h4E80_0000;
      data[287:256] = 32'h4E80_0000;
      send(data);
      data[191:160] = 32'h4580_0000;
      data[223:192] = 32'h4580_0000;
      data[255:224] = 32'h4580_0000;
      data[287:256] = 32'h4580_0000;
      send(data);
      for (int n = 0; n < 30; n++) begin
        data = random_prim(cfg, (n % 2) ? KIND_NEAR : KIND_MEDIUM);
        send(scaled_prim(data, (n % 4 < 2) ? 12 : 30));
        // a small w beside large coordinates, outside the exact range
        data[32 * $urandom_range(2) * 3 + 64 +: 32] = fp32_from_real(random_real(-0.01, 0.01));
        send(scaled_prim(data, 20));
      end
      drain();
      check_idle();

      $display("split: %0d split primitives, %0d with two or more splits", split_primitives, multi_split_primitives);
      if (split_primitives < 40 || multi_split_primitives < 5)
        bench_fail("the split run produced too few splits");
    endtask

    // TEST: CULLS, DEGENERATE TRIANGLES, FILL RULE AND GUARD-BAND EXTREMES

    task automatic test_corner();
      rast_config_t cfg;
      bit [319:0] data;
      bit [319:0] base;
      longint grid_x[9][9];
      longint grid_y[9][9];
      longint px[3];
      longint py[3];
      int failures;

      failures = rast_model::self_check();
      if (failures != 0)
        bench_fail($sformatf("model self-check: %0d failures", failures));

      // cull modes against both windings and zero area
      for (int mode = 0; mode < 4; mode++) begin
        cfg = screen_config(0, 127, 0, 127);
        cfg.cull = mode;
        set_config(cfg);
        gap_percent = 0;
        for (int n = 0; n < 6; n++) begin
          px = '{(10 + 7 * n) * 256 + 40, (40 + 5 * n) * 256, (12 + 3 * n) * 256 + 128};
          py = '{(8 + 5 * n) * 256, (14 + 4 * n) * 256 + 128, (44 + 6 * n) * 256 + 77};
          send(prim_exact(px, py));
          send(prim_exact('{px[0], px[2], px[1]}, '{py[0], py[2], py[1]}));
          send(prim_exact('{px[0], px[1], 2 * px[1] - px[0]}, '{py[0], py[1], 2 * py[1] - py[0]}));
        end
        drain();
      end

      // non-finite values in every position, denormals and degenerate shapes
      cfg = screen_config(0, 127, 0, 127);
      set_config(cfg);
      base = prim_exact('{20 * 256, 60 * 256, 24 * 256}, '{20 * 256, 30 * 256, 70 * 256});
      for (int index = 0; index < 9; index++) begin
        data = base;
        data[32 * index +: 32] = (index % 3 == 0) ? 32'h7FC0_0000 : (index % 3 == 1) ? 32'hFF80_0000 : 32'h7F80_0001;
        send(data);
        send(base);
        data = base;
        data[32 * index +: 32] = {1'($urandom), 8'h00, 23'($urandom) | 23'h1};
        send(data);
      end
      data = '0;
      send(data);
      data[95:64] = 32'h8000_0000;
      send(data);
      for (int n = 0; n < 60; n++)
        send(degenerate_prim(cfg));
      drain();

      // shared edges and vertices on sample centres: every sample exactly once
      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);
      for (int j = 0; j < 9; j++)
        for (int i = 0; i < 9; i++) begin
          bit border = (i == 0 || i == 8 || j == 0 || j == 8);
          longint base_x = (32 + 16 * i) * 256;
          longint base_y = (32 + 16 * j) * 256;
          case ($urandom_range(2))
            0: begin
              grid_x[j][i] = base_x;
              grid_y[j][i] = base_y;
            end
            1: begin
              grid_x[j][i] = base_x + longint'($urandom_range(12 * 256)) - 6 * 256;
              grid_y[j][i] = base_y + longint'($urandom_range(12 * 256)) - 6 * 256;
            end
            default: begin
              grid_x[j][i] = base_x + 256 * (longint'($urandom_range(10)) - 5) + 128;
              grid_y[j][i] = base_y + 256 * (longint'($urandom_range(10)) - 5) + 128;
            end
          endcase
          if (border) begin
            grid_x[j][i] = base_x;
            grid_y[j][i] = base_y;
          end
        end
      // columns 2 and 6 lie exactly on sample centres
      for (int j = 1; j < 8; j++) begin
        grid_x[j][2] = (32 + 32) * 256 + 128;
        grid_x[j][6] = (32 + 96) * 256 + 128;
      end
      foreach (coverage_count[y, x])
        coverage_count[y][x] = 0;
      collect_coverage = 1;
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 8; i++) begin
          longint ax = grid_x[j][i], ay = grid_y[j][i];
          longint bx = grid_x[j][i + 1], by = grid_y[j][i + 1];
          longint cx = grid_x[j + 1][i], cy = grid_y[j + 1][i];
          longint dx = grid_x[j + 1][i + 1], dy = grid_y[j + 1][i + 1];
          bit flip1 = 1'($urandom);
          bit flip2 = 1'($urandom);
          if ($urandom_range(1)) begin
            send(flip1 ? prim_exact('{ax, bx, dx}, '{ay, by, dy}) : prim_exact('{ax, dx, bx}, '{ay, dy, by}));
            send(flip2 ? prim_exact('{ax, dx, cx}, '{ay, dy, cy}) : prim_exact('{ax, cx, dx}, '{ay, cy, dy}));
          end else begin
            send(flip1 ? prim_exact('{ax, bx, cx}, '{ay, by, cy}) : prim_exact('{ax, cx, bx}, '{ay, cy, by}));
            send(flip2 ? prim_exact('{bx, dx, cx}, '{by, dy, cy}) : prim_exact('{bx, cx, dx}, '{by, cy, dy}));
          end
        end
      sink_mode = SINK_RANDOM;
      sink_percent = 70;
      drain();
      collect_coverage = 0;
      for (int y = 0; y < 256; y++)
        for (int x = 0; x < 256; x++) begin
          int expected = (x >= 32 && x < 160 && y >= 32 && y < 160) ? 1 : 0;
          if (coverage_count[y][x] != expected)
            bench_fail($sformatf("pixel (%0d,%0d) covered %0d times by the mesh", x, y, coverage_count[y][x]));
        end

      // edges at the guard band's extremes, seen through small scissor windows
      for (int window = 0; window < 6; window++) begin
        longint wx;
        longint wy;
        cfg = rast_model::reset_config();
        cfg.scale_x = (window < 3) ? 64'h40_0000 : 64'hFF_FFFF;
        cfg.scale_y = (window < 3) ? 64'h40_0000 : 64'hFF_FFFF;
        cfg.offset_x = 0;
        cfg.offset_y = 0;
        wx = (window % 3 == 0) ? 16352 : (window % 3 == 1) ? -16384 : longint'($urandom_range(32000)) - 16000;
        wy = (window % 3 == 0) ? -16384 : (window % 3 == 1) ? 16352 : longint'($urandom_range(32000)) - 16000;
        cfg.scissor_xmin = wx;
        cfg.scissor_xmax = wx + 31;
        cfg.scissor_ymin = wy;
        cfg.scissor_ymax = wy + 31;
        set_config(cfg);
        for (int n = 0; n < 8; n++) begin
          real x[3];
          real y[3];
          real w[3];
          for (int v = 0; v < 3; v++) begin
            w[v] = random_real(0.5, 2.0);
            x[v] = ($urandom_range(1) ? 1.0 : -1.0) * w[v] * (($urandom_range(2) == 0) ? random_real(-1.0, 1.0) : 1.0);
            y[v] = ($urandom_range(1) ? 1.0 : -1.0) * w[v] * (($urandom_range(2) == 0) ? random_real(-1.0, 1.0) : 1.0);
          end
          send(prim_from_clip(x, y, w));
          // one edge through the window
          x[0] = $itor(wx) / 16384.0 * w[0] + random_real(-0.001, 0.003) * w[0];
          y[0] = $itor(wy) / 16384.0 * w[0] + random_real(-0.001, 0.003) * w[0];
          send(prim_from_clip(x, y, w));
        end
        drain();
      end
      check_idle();
    endtask

    // TEST: ONE LARGE TRIANGLE, THEN MANY SMALL ONES

    task automatic test_bigtri();
      rast_config_t cfg;
      longint px[3];
      longint py[3];
      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;
      px = '{0, 131072, 0};
      py = '{0, 0, 131072};
      send(prim_exact(px, py));
      for (int n = 0; n < 400; n++)
        send(random_prim(cfg, KIND_SMALL));
      drain();
      if (tiles_received < 1024 + 400)
        bench_fail($sformatf("only %0d tiles from the large triangle and its followers", tiles_received));
      check_idle();
    endtask

    // TEST: BACK-PRESSURE PATTERNS

    task automatic test_backpressure();
      rast_config_t cfg;
      int accepted_before;
      bit ready_fell;

      cfg = screen_config(0, 191, 0, 191);
      set_config(cfg);
      gap_percent = 0;

      for (int pattern = 0; pattern < 5; pattern++) begin
        sink_mode = sink_mode_t'(pattern == 1 ? SINK_TOGGLE : pattern == 2 ? SINK_RANDOM : pattern == 3 ? SINK_BURST : SINK_ALWAYS);
        sink_percent = (pattern == 4) ? 10 : 50;
        if (pattern == 4)
          sink_mode = SINK_RANDOM;
        for (int n = 0; n < 60; n++)
          send(random_prim(cfg, (n % 5 == 0) ? KIND_MEDIUM : KIND_SMALL));
        wait_sent();
        wait_cycles(200);
        drain();
      end

      // input queue filled with prim_valid held high and the output stalled
      sink_mode = SINK_NEVER;
      wait_cycles(4);
      accepted_before = accepted_count;
      for (int n = 0; n < 260; n++)
        send(random_prim(cfg, KIND_SMALL));
      ready_fell = 0;
      for (int n = 0; n < 3000; n++) begin
        @(negedge clk);
        if (!prim_ready)
          ready_fell = 1;
      end
      if (!ready_fell)
        bench_fail("prim_ready never fell with the output stalled");
      $display("backpressure: %0d primitives taken while the output was stalled", accepted_count - accepted_before);
      sink_mode = SINK_RANDOM;
      sink_percent = 40;
      wait_sent();
      drain();
      check_idle();

      // setup queue level: a first triangle with more tiles than the output
      // queue holds keeps the tile walker busy, so the records of the small
      // triangles behind it stop in the setup queue, and the front end must
      // stop when that queue holds its threshold of records
      test_setup_queue_level(cfg);
    endtask

    // The block can hold at most this many unsplit primitives, each of
    // which makes a setup record, while the tile walker is busy with one:
    // the walker's record, the setup queue's head, the threshold of stored
    // records, one record in the cycle of the stall's lag, two in edge setup,
    // seven in the front end, and 128 in the input queue and its port register
    // together.
    localparam int HELD_LIMIT = 1 + 1 + 48 + 1 + 2 + 7 + 128;

    task automatic test_setup_queue_level(rast_config_t cfg);
      longint px[3];
      longint py[3];
      int held;
      sink_mode = SINK_NEVER;
      wait_cycles(4);
      if (accepted_count != closed_count)
        bench_fail($sformatf("%0d primitives still open before the setup queue test", accepted_count - closed_count));
      px = '{0, 131072, 0};
      py = '{0, 0, 131072};
      send(prim_exact(px, py));
      for (int n = 0; n < 240; n++) begin
        longint x0 = 256 * (8 + 8 * (n % 20));
        longint y0 = 256 * (8 + 8 * (n / 20));
        px = '{x0, x0 + 1024, x0};
        py = '{y0, y0, y0 + 1024};
        send(prim_exact(px, py));
      end
      wait_cycles(4000);
      held = accepted_count - closed_count;
      $display("backpressure: %0d primitives held behind one large triangle with the output stalled (limit %0d)",
               held, HELD_LIMIT);
      if (held > HELD_LIMIT)
        bench_fail($sformatf("%0d primitives held with the output stalled, more than the %0d that the queues allow",
                             held, HELD_LIMIT));
      sink_mode = SINK_RANDOM;
      sink_percent = 40;
      wait_sent();
      drain();
      check_idle();
    endtask

    // TEST: CONFIGURATION COMMITS

    task automatic test_commit();
      rast_config_t cfg;
      bit completed;
      bit [31:0] status;

      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);

      // commits in mid-traffic: each primitive uses one whole set, in order
      exact_configs = 0;
      sink_mode = SINK_RANDOM;
      sink_percent = 70;
      gap_percent = 30;
      fork
        begin
          for (int n = 0; n < 500; n++)
            send(random_prim(cfg, (n % 7 == 0) ? KIND_NEAR : KIND_SMALL));
          wait_sent();
        end
        begin
          for (int n = 0; n < 8; n++) begin
            rast_config_t next = cfg;
            wait_cycles($urandom_range(500, 60));
            next.offset_x = cfg.offset_x + longint'($urandom_range(4096)) - 2048;
            next.offset_y = cfg.offset_y + longint'($urandom_range(4096)) - 2048;
            next.cull = $urandom_range(3);
            write_config(next);
            commit(completed);
            if (n % 3 == 2) begin
              // a second commit before the first can be applied
              next.offset_x += 777;
              write_config(next);
              commit(completed);
            end
          end
        end
      join
      drain();
      exact_configs = 1;
      wait_status(STATUS_APPLIED, 2000);
      core_floor = committed_index;

      // commits that move the guard band while guard-band splits are in flight,
      // seen through a scissor that holds the inner planes' edges
      cfg = screen_config(112, 143, 80, 111);
      set_config(cfg);
      exact_configs = 0;
      fork
        begin
          for (int n = 0; n < 150; n++)
            send(random_prim(cfg, (n % 3 == 0) ? KIND_GUARD : KIND_SMALL));
          wait_sent();
        end
        begin
          for (int n = 0; n < 10; n++) begin
            rast_config_t next = cfg;
            wait_cycles($urandom_range(300, 40));
            next.guard_x = (n % 2 == 0) ? 128 : 256;
            next.guard_y = (n % 2 == 0) ? 160 : 256;
            write_config(next);
            commit(completed);
          end
        end
      join
      drain();
      exact_configs = 1;
      wait_status(STATUS_APPLIED, 2000);
      core_floor = committed_index;

      // software waits for idle, so the switch point is exact
      for (int round = 0; round < 3; round++) begin
        rast_config_t next = random_config();
        for (int n = 0; n < 40; n++)
          send(random_prim(floor_config(), KIND_SMALL));
        wait_sent();
        wait_status(STATUS_IDLE, 2000);
        write_config(next);
        commit_and_apply();
      end
      drain();

      // a commit while the output is stalled for 10,000 cycles, with every queue full
      set_config(screen_config(0, 255, 0, 255));
      exact_configs = 0;
      sink_mode = SINK_NEVER;
      for (int n = 0; n < 400; n++)
        send(random_prim(floor_config(), KIND_MEDIUM));
      wait_cycles(600);
      read_status(status);
      if (status[STATUS_IDLE] || !status[STATUS_APPLIED] || status[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h with the pipeline stalled before the commit", status));
      cfg = random_config();
      write_config(cfg);
      commit(completed);
      repeat (4) @(posedge apb_clk);
      for (int n = 0; n < 20; n++) begin
        apb_write(12'(4 * $urandom_range(7)), $urandom);
        apb_read(ADDR_STATUS, status);
        if (status[STATUS_IDLE])
          bench_fail($sformatf("STATUS %08h with the pipeline stalled after the commit", status));

      end
      apb_check_registers();

      wait_cycles(10000 - 600);
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
      drain();
      exact_configs = 1;
      wait_status(STATUS_APPLIED, 2000);
      core_floor = committed_index;
      check_idle();
    endtask

    // TEST: RESETS IN TRAFFIC

    task automatic apb_background();
      bit [31:0] data;
      while (background_apb) begin
        int index = $urandom_range(7);
        apb_write(12'(4 * index), $urandom);
        apb_read(12'(4 * $urandom_range(10)), data);
      end
    endtask

    task automatic test_reset_traffic();
      rast_config_t cfg;

      cfg = screen_config(0, 127, 0, 127);
      cfg.offset_x += 3 * 256 + 17;
      set_config(cfg);

      for (int round = 0; round < 6; round++) begin
        bit core = (round % 3 != 1);
        bit apb = (round % 3 != 0);
        sink_mode = SINK_RANDOM;
        sink_percent = 60;
        gap_percent = 20;
        for (int n = 0; n < 80; n++)
          send(mixed_prim(floor_config()));
        background_apb = 1;
        fork
          apb_background();
        join_none
        wait_cycles($urandom_range(900, 150));
        #(random_real(0.0, 9.0));
        // keep a primitive offered across the release; the APB access in flight is left to the reset
        gap_percent = 0;
        for (int n = 0; n < 60; n++)
          send(random_prim(floor_config(), KIND_SMALL));


        background_apb = 0;
        pulse_resets(core, apb);
        if (!offered_at_release)
          bench_fail("no primitive offered in the first cycle after the reset");

        if (core)
          wait_prim_ready(2000);
        gap_percent = 20;
        drain();
        if (round % 3 == 2) begin
          // both resets: the reset values are in use
          if (core_floor != committed_index)
            bench_fail("bookkeeping: floor after both resets");
        end
        set_config(cfg);
      end

      // core reset with the output stalled, every queue full and the stall raised
      sink_mode = SINK_NEVER;
      gap_percent = 0;
      for (int n = 0; n < 300; n++)
        send(random_prim(floor_config(), KIND_MEDIUM));
      wait_cycles(2000);
      if (prim_ready)
        bench_fail("prim_ready high with the output stalled before the reset");
      pulse_resets(1, 0);
      wait_prim_ready(2000);
      drain();
      check_idle();
    endtask

    // TEST: RESETS IN EACH CYCLE OF THE COMMIT HANDSHAKE

    task automatic probe(int count);
      for (int n = 0; n < count; n++)
        send(random_prim(floor_config(), KIND_SMALL));
      drain();
    endtask

    task automatic test_reset_handshake();
      rast_config_t base;
      rast_config_t next;
      bit completed;

      base = screen_config(0, 255, 0, 255);
      set_config(base);
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;

      for (int delay = 0; delay < 12; delay++) begin
        for (int which = 0; which < 2; which++) begin
          bit core = (which == 1);
          next = base;
          next.offset_x = base.offset_x + 256 * (delay + 1) + 64 * which;
          next.offset_y = base.offset_y - 128 * (delay + 1);
          apb_write(ADDR_VP_OFFSET_X, 32'(next.offset_x) & 32'h00FF_FFFF);
          apb_write(ADDR_VP_OFFSET_Y, 32'(next.offset_y) & 32'h00FF_FFFF);
          if (core)
            for (int n = 0; n < 3; n++)
              send(random_prim(floor_config(), KIND_SMALL));
          exact_configs = core;
          commit_done = 0;
          fork
            begin
              commit(completed, 40);
              commit_done = 1;
            end
          join_none
          repeat (delay) @(posedge apb_clk);
          #(random_real(0.2, 9.8));
          pulse_resets(core, !core, 0);
          wait (commit_done);
          if (core && !completed)
            bench_fail("COMMIT did not complete across a core reset");
          if (core) begin
            wait_prim_ready(2000);
          end else begin
            bit [31:0] data;
            apb_read(ADDR_GUARD, data);
            if (data != REGISTER_RESET[6])
              bench_fail($sformatf("GUARD reads %08h after an APB reset", data));
          end
          probe(4);
          exact_configs = 1;
          write_config(base);
          commit_and_apply();
          probe(2);
        end
      end
      check_idle();
    endtask

    // TEST: RESETS AND THE COMMITTED SET

    task automatic test_reset_config();
      rast_config_t set_a;
      rast_config_t set_b;
      rast_config_t set_c;
      bit completed;
      bit [31:0] data;

      // register map edges
      apb_read(ADDR_INFO, data);
      samples_per_cycle = int'(data[7:0]);
      if (!(samples_per_cycle inside {8, 16, 32}) || data[15:8] != REVISION || data[31:16] != 0)
        bench_fail($sformatf("INFO reads %08h", data));
      apb_read(ADDR_COMMIT, data);
      if (data != 0)
        bench_fail($sformatf("COMMIT reads %08h", data));
      apb_read(ADDR_CONTROL, data);
      if (data != 0)
        bench_fail($sformatf("CONTROL reads %08h after reset", data));
      apb_read(12'h030, data, 1);
      if (data != 0)
        bench_fail($sformatf("read of 030 returns %08h with apb_pslverr", data));
      apb_read(12'hFFC, data, 1);
      if (data != 0)
        bench_fail($sformatf("read of FFC returns %08h with apb_pslverr", data));
      apb_write(12'h030, 32'h1234_5678, 1);
      apb_write(ADDR_STATUS, 32'h7, 1);
      apb_write(ADDR_INFO, 32'hFFFF_FFFF, 1);
      apb_read(ADDR_INFO, data);
      if (data[31:8] != {16'h0, 8'(REVISION)})
        bench_fail($sformatf("INFO reads %08h after a write", data));
      apb_write(12'h030, 32'hFFFF_FFFF, 1);
      apb_write(12'h42C, 32'hFFFF_FFFF, 1);
      apb_read(ADDR_CONTROL, data);
      if (data != 0 || !prim_ready)
        bench_fail($sformatf("CONTROL reads %08h after writes outside the map", data));
      apb_write(ADDR_CULL, 32'hFFFF_FFFF);
      apb_write(ADDR_VP_SCALE_X, 32'hFFFF_FFFF);
      apb_write(12'h00B, 32'hA5A5_A5A5);
      apb_check_registers();

      // commit A, write part of B, core reset: A is in use
      set_a = screen_config(0, 255, 0, 255);
      set_a.offset_x += 5 * 256;
      set_config(set_a);
      probe(6);
      set_b = random_config();
      apb_write(ADDR_VP_OFFSET_X, 32'(set_b.offset_x) & 32'h00FF_FFFF);
      apb_write(ADDR_SCISSOR_X, {16'(set_b.scissor_xmax), 16'(set_b.scissor_xmin)});
      apb_write(ADDR_CULL, 32'(set_b.cull));
      pulse_resets(1, 0);
      wait_prim_ready(2000);
      probe(8);

      apb_check_registers();

      // APB reset, then core reset: the reset values are in use
      pulse_resets(0, 1);
      wait_cycles(30);
      pulse_resets(1, 0);
      wait_prim_ready(2000);
      probe(8);

      // APB reset after an odd and after an even number of commits keeps the core's set
      for (int count = 1; count <= 4; count++) begin
        for (int n = 0; n < count; n++) begin
          set_c = random_config();
          set_c.scissor_xmin = 0;
          set_c.scissor_xmax = 200;
          set_c.scissor_ymin = 0;
          set_c.scissor_ymax = 200;
          set_config(set_c);
        end
        pulse_resets(0, 1);
        probe(6);
      end

      // a commit while rst_n is held low: it ends at once, and the set is fetched after release
      pin_rst_n = 1'b0;
      ->pins_written;
      wait_cycles(300);
      read_status(data);
      if (!data[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h while rst_n is low", data));
      set_c = random_config();
      write_config(set_c);
      commit(completed, 1);
      if (!completed)
        bench_fail("COMMIT aborted during a core reset");
      wait_cycles(1700);
      pin_rst_n = 1'b1;
      ->pins_written;
      foreach (pending[n])
        pending[n].droppable = 1;
      core_floor = committed_index;
      wait_prim_ready(2000);
      probe(10);
      wait_status(STATUS_APPLIED, 200);
      check_idle();
    endtask

    // TEST: DRAIN HANDSHAKE

    task automatic write_drain(bit value);
      apb_write(ADDR_CONTROL, {31'($urandom), value});
    endtask

    // Reads STATUS back to back until drained reads the given value. Once it
    // reads 1, the other bits have caught up by the next read.
    task automatic wait_drained(bit value, int limit_reads);
      bit [31:0] status;
      for (int n = 0; n < limit_reads; n++) begin
        read_status(status);
        if (status[STATUS_DRAINED] == value) begin
          if (value) begin
            read_status(status);
            if (!status[STATUS_DRAINED] || !status[STATUS_IDLE] || status[STATUS_CORE_RESET])
              bench_fail($sformatf("STATUS %08h in the read after drained", status));
          end
          return;
        end
      end
      bench_fail($sformatf("STATUS.drained not %0b after %0d reads", value, limit_reads));
    endtask

    // After a withdrawal the input queue has room, so prim_ready must be high
    // by the fourth clk edge after the write.
    task automatic ready_after_write();
      realtime limit = apb_rise_time + DRAIN_READY_CYCLES * period_ns;
      while ($realtime < limit) begin
        @(negedge clk);
        if (prim_ready)
          return;
      end
      bench_fail("prim_ready still low four clk edges after the withdrawal");
    endtask

    task automatic stop_clock();
      clock_stopped = 1;
      if (clk)
        @(negedge clk);
    endtask

    task automatic start_clock();
      clock_stopped = 0;
      @(posedge clk);
    endtask

    // Stops clk in a drained block and starts it again. The caller withdraws
    // the request afterwards, since clk must run first.
    task automatic stop_and_restart(int apb_cycles);
      bit [31:0] status;
      stop_clock();
      for (int n = 0; n < apb_cycles; n++) begin
        read_status(status);
        if (!status[STATUS_DRAINED])
          bench_fail($sformatf("STATUS %08h with clk stopped", status));
      end
      start_clock();
    endtask

    // A triangle inside one tile, which leaves as one tile record
    function automatic bit [319:0] one_tile_prim(int tile_x, int tile_y);
      longint x0 = 2048 * tile_x;
      longint y0 = 2048 * tile_y;
      bit [319:0] data;
      data = prim_exact('{x0 + 300, x0 + 1700, x0 + 400}, '{y0 + 320, y0 + 500, y0 + 1750});
      if (rast_model::rasterize(data, floor_config()).tiles.size() != 1)
        bench_fail("bench: the one-tile triangle does not give one tile");
      return data;
    endfunction

    // A thin wedge along the diagonal: the walker visits about a thousand
    // tiles and few of them leave as records.
    function automatic bit [319:0] sliver_prim();
      longint spread = 256 * longint'($urandom_range(12, 3));
      return prim_exact('{512, 64000, 64000}, '{512, 64000 + spread, 64000 - spread});
    endfunction

    task automatic test_drain();
      rast_config_t cfg;
      bit [31:0] data;

      watchdog_cycles = 400000;
      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;

      // INFO and CONTROL
      apb_read(ADDR_INFO, data);
      samples_per_cycle = int'(data[7:0]);
      if (data[15:8] != REVISION)
        bench_fail($sformatf("INFO reads %08h, revision %0d expected", data, REVISION));
      apb_read(ADDR_CONTROL, data);
      if (data != 0)
        bench_fail($sformatf("CONTROL reads %08h with drain clear", data));

      // An empty block drains before the second read after the request.
      apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
      read_status(data);
      if (data[STATUS_DRAINED])
        bench_fail($sformatf("STATUS %08h in the access right after the request", data));
      read_status(data);
      if (!data[STATUS_DRAINED])
        bench_fail($sformatf("STATUS %08h in the second access after a request into an empty block", data));
      apb_read(ADDR_CONTROL, data);
      if (data != 1)
        bench_fail($sformatf("CONTROL reads %08h after writing all ones", data));
      apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
      ready_after_write();
      apb_read(ADDR_CONTROL, data);
      if (data != 0)
        bench_fail($sformatf("CONTROL reads %08h after clearing drain", data));
      wait_drained(0, 1);

      // request, drained, withdrawal and a new request at the shortest
      // spacing, the last two also back to back, and a request withdrawn in
      // the next access, with a stream offered all the time
      for (int round = 0; round < 4; round++) begin
        for (int n = 0; n < 80; n++)
          send(random_prim(cfg, KIND_SMALL));
        wait_cycles($urandom_range(80, 10));
        write_drain(1);
        wait_drained(1, 400);
        write_drain(0);
        ready_after_write();
        wait_drained(0, 1);
        write_drain(1);
        wait_drained(1, 400);
        write_drain(0);
        write_drain(1);
        wait_drained(1, 400);
        write_drain(0);
        write_drain(1);
        write_drain(0);
        drain();
      end

      // one primitive into a drained block, released around the cycle in
      // which the next request arrives, and STATUS read back to back in one
      // APB phase or the other
      write_drain(1);
      wait_drained(1, 20);
      for (int offset = 0; offset < 24; offset++) begin
        hold_input = 1;
        send(one_tile_prim($urandom_range(31), $urandom_range(31)));
        write_drain(0);
        ready_after_write();
        fork
          begin
            wait (apb_penable === 1'b1);
            #(0.5 + offset / 2);
            hold_input = 0;
          end
        join_none
        write_drain(1);
        if (offset % 2)
          @(posedge apb_clk);
        wait_drained(1, 100);
      end
      write_drain(0);
      drain();

      // prim_valid held high through a whole drain, a clock stop and the
      // restart, under back-pressure
      for (int round = 0; round < 3; round++) begin
        sink_mode = SINK_RANDOM;
        sink_percent = 30 + 25 * round;
        for (int n = 0; n < 300; n++)
          send(random_prim(cfg, (n % 6 == 0) ? KIND_MEDIUM : KIND_SMALL));
        wait_cycles($urandom_range(200, 50));
        write_drain(1);
        wait_drained(1, 4000);
        if (!prim_valid)
          bench_fail("bench: no primitive offered through the stop");
        stop_and_restart($urandom_range(12, 3));
        write_drain(0);
        drain();
      end

      // drains while the output stalls and the walker crosses empty tiles, so
      // that each stage in turn holds the last work
      for (int round = 0; round < 4; round++) begin
        send(sliver_prim());
        for (int n = 0; n < 24; n++)
          send(random_prim(cfg, (n % 3 == 0) ? KIND_MEDIUM : (n % 3 == 1) ? KIND_DEGENERATE : KIND_SMALL));
        sink_mode = SINK_BURST;
        wait_cycles($urandom_range(800, 50));
        write_drain(1);
        sink_mode = SINK_NEVER;
        for (int n = $urandom_range(30, 4); n > 0; n--)
          read_status(data);
        sink_mode = SINK_RANDOM;
        sink_percent = 60;
        wait_drained(1, 4000);
        if (round % 2)
          stop_and_restart(2);
        write_drain(0);
        drain();
      end

      // a commit, a core reset, an APB reset and both resets in each APB
      // cycle after a request and after a withdrawal
      for (int withdrawal = 0; withdrawal < 2; withdrawal++)
        for (int delay = 0; delay < 6; delay++)
          for (int action = 0; action < 4; action++)
            drain_phase_case(cfg, withdrawal, delay, action);

      // the same with the block drained and clk stopped
      for (int action = 0; action < 4; action++)
        drained_stopped_case(cfg, action);

      // A core reset of a drained block: drained reads 0 from the fourth
      // apb_clk edge after the reset acts until the core has drained again.
      write_drain(1);
      wait_drained(1, 20);
      pin_rst_n = 1'b0;
      ->pins_written;
      repeat (2) @(posedge clk);
      repeat (4) @(posedge apb_clk);
      for (int n = 0; n < 4; n++) begin
        read_status(data);
        if (data[STATUS_DRAINED] || !data[STATUS_CORE_RESET])
          bench_fail($sformatf("STATUS %08h during a core reset of a drained block", data));
      end
      pulse_resets(1, 0);
      wait_drained(1, 400);
      write_drain(0);
      ready_after_write();

      check_idle();
    endtask

    task automatic drain_phase_case(rast_config_t base, bit withdrawal, int delay, int action);
      rast_config_t next;
      bit completed;
      bit edge_done;
      bit core = (action == 1 || action == 3);
      bit apb = (action >= 2);

      // Primitives still in the input queue take a new set when it applies.
      exact_configs = (action != 0);
      sink_mode = SINK_RANDOM;
      sink_percent = 50;
      for (int n = 0; n < 12; n++)
        send(random_prim(base, (n % 4 == 0) ? KIND_MEDIUM : KIND_SMALL));
      if (withdrawal) begin
        write_drain(1);
        wait_drained(1, 2000);
      end else begin
        wait_cycles($urandom_range(40, 5));
      end
      if (action == 0) begin
        next = base;
        next.offset_x = base.offset_x + 256 * (delay + 1);
        next.offset_y = base.offset_y - 128 * (delay + 1);
        apb_write(ADDR_VP_OFFSET_X, 32'(next.offset_x) & 32'h00FF_FFFF);
        apb_write(ADDR_VP_OFFSET_Y, 32'(next.offset_y) & 32'h00FF_FFFF);
      end

      edge_done = 0;
      fork
        begin
          write_drain(!withdrawal);
          edge_done = 1;
        end
      join_none
      repeat (delay) @(posedge apb_clk);
      #(random_real(0.2, 9.8));
      if (action == 0) begin
        commit(completed);
        if (!completed)
          bench_fail("COMMIT aborted without a reset");
      end else begin
        pulse_resets(core, apb);
      end
      wait (edge_done);

      // a request that survived drains, and the new set is in use by then
      if (drain_set) begin
        wait_drained(1, 2000);
        if (action == 0) begin
          core_floor = committed_index;
          exact_configs = 1;
        end
        stop_and_restart(2);
        write_drain(0);
        ready_after_write();
      end else begin
        wait_prim_ready(2000);
      end
      drain();
      if (action == 0 && !exact_configs) begin
        wait_status(STATUS_APPLIED, 2000);
        core_floor = committed_index;
        exact_configs = 1;
      end
      if (action != 1)
        set_config(base);
    endtask

    task automatic drained_stopped_case(rast_config_t base, int action);
      rast_config_t next;
      bit [31:0] status;
      bit completed;

      sink_mode = SINK_RANDOM;
      sink_percent = 50;
      for (int n = 0; n < 40; n++)
        send(random_prim(base, KIND_SMALL));
      wait_cycles($urandom_range(200, 20));
      write_drain(1);
      wait_drained(1, 2000);
      stop_clock();
      repeat ($urandom_range(6, 1)) @(posedge apb_clk);
      #(random_real(0.2, 9.8));

      case (action)
        0: begin
          // The write registers may change with clk stopped, but a commit needs
          // clk. Revision 2 refuses a commit into the drained block, also once
          // clk runs again, and the set is committed after the withdrawal instead.
          next = random_config();
          write_config(next);
          apb_check_registers();
          start_clock();
          if (REVISION >= 2) begin
            commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
            if (!completed)
              bench_fail("COMMIT aborted without a reset");
            wait_drained(1, 200);
            stop_and_restart(3);
            hold_input = 1;
            write_drain(0);
            wait_status(STATUS_IDLE, 2000);
            commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
            wait_status(STATUS_APPLIED, 200);
            core_floor = committed_index;
          end else begin
            commit(completed);
            if (!completed)
              bench_fail("COMMIT aborted without a reset");
            wait_drained(1, 200);
            core_floor = committed_index;
            stop_and_restart(3);
          end
        end
        1: begin
          pulse_resets(0, 1);
          for (int n = 0; n < 3; n++) begin
            read_status(status);
            if (status[STATUS_DRAINED])
              bench_fail($sformatf("STATUS %08h after an APB reset with clk stopped", status));
          end

          // The core sees drain at 0 by the third clk edge once clk runs.
          start_clock();
          repeat (3) @(posedge clk);
          @(negedge clk);
          if (!prim_ready)
            bench_fail("prim_ready low four clk edges after the restart that followed an APB reset");
        end
        default: begin
          // rst_n falls with clk stopped, and its length counts once clk runs
          pin_rst_n = 1'b0;
          if (action == 3)
            pin_apb_rst_n = 1'b0;
          ->pins_written;
          repeat (2) @(posedge apb_clk);
          start_clock();
          pulse_resets(1, action == 3);
          if (action == 2) begin
            wait_drained(1, 400);
            stop_and_restart(2);
          end
        end
      endcase

      if (drain_set) begin
        write_drain(0);
        ready_after_write();
      end else begin
        wait_prim_ready(2000);
      end
      drain();
      set_config(base);
    endtask

    // TEST: COMMITS INTO A DRAINED BLOCK

    // The test's set with the viewport moved, so that every primitive shows
    // which set it was drawn with
    function automatic rast_config_t moved_config(rast_config_t base, int step);
      rast_config_t cfg = base;
      cfg.offset_x = base.offset_x + 256 * (step + 2) + 77;
      cfg.offset_y = base.offset_y - 128 * (step + 3);
      return cfg;
    endfunction

    task automatic drain_after_traffic(int count);
      for (int n = 0; n < count; n++)
        send(random_prim(floor_config(), KIND_SMALL));
      wait_sent();
      write_drain(1);
      wait_drained(1, 2000);
    endtask

    // A refused COMMIT write changes no register, no STATUS bit and not
    // CONTROL. With all_forms set, a write with data 0 is refused too, and
    // a read of COMMIT answers 0 without an error.
    task automatic refused_commit(bit all_forms);
      bit [31:0] status;
      bit [31:0] control;
      bit [31:0] data;
      bit completed;
      read_status(status);
      apb_read(ADDR_CONTROL, control);
      commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
      if (all_forms) begin
        apb_write(ADDR_COMMIT, 32'h0, 1);
        apb_read(ADDR_COMMIT, data);
        if (data != 0)
          bench_fail($sformatf("COMMIT reads %08h in a drained block", data));
      end
      apb_check_registers();
      read_status(data);
      if (data != status)
        bench_fail($sformatf("STATUS reads %08h after a refused commit, %08h before", data, status));
      apb_read(ADDR_CONTROL, data);
      if (data != control)
        bench_fail($sformatf("CONTROL reads %08h after a refused commit, %08h before", data, control));
    endtask

    // The restart, then the committed set shown unchanged by a core reset,
    // after which the core fetches it, then the commit that the refused one
    // stood for, with the source held and STATUS.idle read.
    task automatic commit_after_restart();
      bit [31:0] status;
      bit completed;
      hold_input = 1;
      if (clock_stopped)
        start_clock();
      write_drain(0);
      read_status(status);
      pulse_resets(1, 0);
      wait_prim_ready(2000);
      probe(4);

      hold_input = 1;
      wait_status(STATUS_IDLE, 2000);
      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
      wait_status(STATUS_APPLIED, 2000);
      core_floor = committed_index;
      probe(6);
    endtask

    task automatic test_drained_commit();
      rast_config_t cfg;
      bit [31:0] data;
      bit [31:0] status;
      bit completed;

      watchdog_cycles = 400000;
      apb_read(ADDR_INFO, data);
      samples_per_cycle = int'(data[7:0]);
      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;

      // clk stopped in a drained block, where revision 1 held apb_pready low
      drain_after_traffic(30);
      stop_clock();
      repeat (3) @(posedge apb_clk);
      write_config(moved_config(cfg, 0));
      refused_commit(1);
      commit_after_restart();

      // clk running in a drained block
      drain_after_traffic(30);
      write_config(moved_config(cfg, 1));
      refused_commit(1);
      commit_after_restart();

      // APB reset with clk stopped: drain is cleared, the copy of drained is not
      drain_after_traffic(30);
      stop_clock();
      pulse_resets(0, 1);
      write_config(moved_config(cfg, 2));
      refused_commit(0);
      commit_after_restart();

      // both resets with clk stopped, where the core reset does not act
      drain_after_traffic(30);
      stop_clock();
      pin_rst_n = 1'b0;
      pulse_resets(0, 1);
      write_config(moved_config(cfg, 3));
      refused_commit(0);
      commit_after_restart();

      // CONTROL write of 0 with clk stopped
      drain_after_traffic(30);
      stop_clock();
      write_drain(0);
      write_config(moved_config(cfg, 4));
      refused_commit(0);
      commit_after_restart();

      // A commit in the synchronizer's lag after the withdrawal is refused in
      // the next access and after one idle cycle, and taken after a STATUS read.
      for (int round = 0; round < 3; round++) begin
        drain_after_traffic(20);
        write_config(moved_config(cfg, 5 + round));
        hold_input = 1;
        write_drain(0);
        if (round == 1) begin
          @(posedge apb_clk);
          #(APB_DRIVE_NS);
        end
        if (round == 2)
          read_status(status);
        if (round < 2) begin
          commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
          read_status(status);
          if (status[3:0] != 4'b0011)
            bench_fail($sformatf("STATUS %08h after a commit refused in the lag", status));
          apb_check_registers();
        end
        commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
        wait_status(STATUS_APPLIED, 2000);
        core_floor = committed_index;
        probe(6);
      end

      // commit first, then drain: every later primitive uses the new set
      write_config(moved_config(cfg, 8));
      exact_configs = 0;
      for (int n = 0; n < 30; n++)
        send(random_prim(floor_config(), KIND_SMALL));
      wait_cycles($urandom_range(60, 20));
      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
      write_drain(1);
      wait_drained(1, 4000);
      core_floor = committed_index;
      exact_configs = 1;
      stop_and_restart(2);
      write_drain(0);
      ready_after_write();
      probe(6);

      // a commit after the request but before the block has drained, while
      // a tile waits at the port
      write_config(moved_config(cfg, 9));
      exact_configs = 0;
      sink_mode = SINK_NEVER;
      for (int n = 0; n < 8; n++)
        send(random_prim(floor_config(), KIND_MEDIUM));
      wait_sent();
      while (!tile_valid)
        @(negedge clk);
      write_drain(1);
      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
      wait_drained(1, 4000);
      core_floor = committed_index;
      exact_configs = 1;
      write_drain(0);
      ready_after_write();
      probe(6);

      // a commit during a core reset of a drained block ends at once, and the
      // core fetches the set after the reset
      drain_after_traffic(20);
      write_config(moved_config(cfg, 10));
      pin_rst_n = 1'b0;
      ->pins_written;
      status = '0;
      for (int n = 0; n < 8 && !status[STATUS_CORE_RESET]; n++)
        read_status(status);
      if (!status[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h while rst_n is low", status));
      commit(completed, 1, ANSWER_TAKEN);
      pulse_resets(1, 0);
      wait_drained(1, 400);
      write_drain(0);
      ready_after_write();
      probe(6);

      // without drain a COMMIT write of 0 ends in two cycles and changes nothing
      apb_write(ADDR_COMMIT, 32'h0);
      read_status(status);
      if (status[3:0] != 4'b0011)
        bench_fail($sformatf("STATUS %08h after a COMMIT write of 0", status));

      apb_read(ADDR_INFO, data);
      if (data != {16'h0, 8'(REVISION), 8'(samples_per_cycle)})
        bench_fail($sformatf("INFO reads %08h, revision %0d expected", data, REVISION));
      set_config(cfg);
      check_idle();
    endtask

    // RESET BOOKKEEPING

    // An APB reset sets the committed set to the reset values. Where a refresh
    // after a core reset may still fetch them, they are a set that the core
    // can capture.
    function automatic void note_apb_reset(bit fetchable);
      config_history.push_back(rast_model::reset_config());
      config_capturable.push_back(fetchable);
      committed_index = config_history.size() - 1;
      write_registers = REGISTER_RESET;
      drain_set = 0;
      drained_read = 0;
      apb_reset_count++;
    endfunction

    function automatic void note_core_reset();
      foreach (pending[n])
        pending[n].droppable = 1;
      core_floor = committed_index;
    endfunction

    // A random point clear of the rising edges of both clocks
    task automatic between_edges();
      forever begin
        @(posedge clk);
        #(random_real(0.15, 0.85) * period_ns);
        if ($realtime - apb_rise_time > 0.2 && $realtime - apb_rise_time < APB_PERIOD_NS - 0.2)
          break;
      end
    endtask

    function automatic bit same_tiles(rast_result first, rast_result second);
      if (first.tiles.size() != second.tiles.size())
        return 0;
      foreach (first.tiles[n])
        if (first.tiles[n] != second.tiles[n])
          return 0;
      return 1;
    endfunction

    // A primitive that draws tiles with the first set and other tiles with
    // the second, so that its tiles show which set the core used
    function automatic bit [319:0] telling_prim(rast_config_t used, rast_config_t other);
      bit [319:0] data;
      rast_result first;
      for (int tries = 0; tries < 100; tries++) begin
        data = random_prim(used, KIND_MEDIUM);
        first = rast_model::rasterize(data, used);
        if (first.tiles.size() > 0 && !same_tiles(first, rast_model::rasterize(data, other)))
          return data;
      end
      bench_fail("bench: no primitive tells the two sets apart");
      return data;
    endfunction

    // The test's set, with the viewport moved away from the reset values
    function automatic rast_config_t away_from_reset();
      rast_config_t cfg = rast_model::reset_config();
      cfg.offset_x += 24 * 256 + 40;
      cfg.offset_y -= 16 * 256 + 96;
      return cfg;
    endfunction

    // TEST: BOTH RESETS RELEASED APART

    int release_ready_most = 0;

    task automatic test_reset_release();
      rast_config_t moved = away_from_reset();
      watchdog_cycles = 400000;
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;
      for (int round = 0; round < 2; round++)
        for (int order = 0; order < 3; order++)
          for (int gap = 0; gap < 4; gap++)
            if (order < 2 || gap == 0)
              reset_release_case(moved, order, gap);
      $display("reset_release: prim_ready rose at most %0d clk cycles after the later release", release_ready_most);
      check_idle();
    endtask

    // Both resets fall together and are held for at least their minimum
    // lengths. Order 0 releases rst_n first, order 1 apb_rst_n first, and the
    // other pin follows after gap apb_clk edges and part of a cycle. Order 2
    // releases both at once. No COMMIT follows, so the core must fetch the
    // reset values that the APB reset has set.
    task automatic reset_release_case(rast_config_t moved, int order, int gap);
      rast_config_t reset_values = rast_model::reset_config();
      string first_pin;
      bit [31:0] status;
      int waited;

      set_config(moved);
      probe(2);

      hold_input = 1;
      for (int n = 0; n < 6; n++)
        send(telling_prim(reset_values, moved));

      note_apb_reset(0);
      applied_known = 1;
      between_edges();
      pin_rst_n = 1'b0;
      pin_apb_rst_n = 1'b0;
      ->pins_written;
      hold_input = 0;
      fork
        repeat ($urandom_range(18, 16)) @(posedge clk);
        repeat ($urandom_range(5, 4)) @(posedge apb_clk);
      join

      between_edges();
      if (order != 1)
        pin_rst_n = 1'b1;
      if (order != 0)
        pin_apb_rst_n = 1'b1;
      ->pins_written;
      if (order != 2) begin
        repeat (gap) @(posedge apb_clk);
        #(random_real(0.2, 9.8));
        between_edges();
        pin_rst_n = 1'b1;
        pin_apb_rst_n = 1'b1;
        ->pins_written;
      end
      note_core_reset();

      first_pin = "neither pin";
      if (order == 0)
        first_pin = "rst_n";
      if (order == 1)
        first_pin = "apb_rst_n";
      waited = 0;
      while (!prim_ready) begin
        @(negedge clk);
        waited++;
        if (waited > RELEASE_READY_CYCLES)
          bench_fail($sformatf("prim_ready low %0d clk cycles after both resets ended (%s released first, the other after %0d apb_clk edges and part of a cycle), with no COMMIT",
                               RELEASE_READY_CYCLES, first_pin, gap));
      end
      if (waited > release_ready_most)
        release_ready_most = waited;

      repeat (RELEASE_APPLIED_APB_CYCLES) @(posedge apb_clk);
      read_status(status);
      if (!status[STATUS_APPLIED] || status[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h %0d apb_clk cycles after prim_ready rose, after both resets", status,
                             RELEASE_APPLIED_APB_CYCLES));
      drain();
    endtask

    // TEST: AN APB RESET DURING THE REFRESH AFTER A CORE RESET

    int refresh_fetched = 0;
    int refresh_kept = 0;

    task automatic test_reset_refresh();
      rast_config_t moved = away_from_reset();
      watchdog_cycles = 400000;
      sink_mode = SINK_ALWAYS;
      gap_percent = 0;
      for (int round = 0; round < 2; round++)
        for (int delay = 0; delay < 26; delay++)
          reset_refresh_case(moved, delay);
      $display("reset_refresh: %0d cases ended with the reset values, %0d with the set fetched before the APB reset",
               refresh_fetched, refresh_kept);
      check_idle();
    endtask

    // A core reset alone at its minimum length, then an APB reset at its
    // minimum length, falling delay apb_clk edges after the core reset's
    // release and part of a cycle. Without a COMMIT, prim_ready must rise, and
    // the core ends with the reset values where the APB reset met the refresh,
    // or with the set it fetched where the refresh had ended. STATUS.applied
    // tells which, and the tiles after it must agree.
    task automatic reset_refresh_case(rast_config_t moved, int delay);
      rast_config_t reset_values = rast_model::reset_config();
      int moved_index;
      int reset_index;
      longint released_edge;
      int fall_edges;
      realtime fall_time;
      realtime ready_time;
      bit refresh_open;
      bit refresh_over;
      bit [31:0] status;

      set_config(moved);
      moved_index = committed_index;
      probe(2);

      // primitives offered from the release on may meet either set
      exact_configs = 0;
      hold_input = 1;
      for (int n = 0; n < 6; n++)
        send(telling_prim(reset_values, moved));

      between_edges();
      pin_rst_n = 1'b0;
      ->pins_written;
      fork
        repeat (16) @(posedge clk);
        repeat (4) @(posedge apb_clk);
      join
      between_edges();
      pin_rst_n = 1'b1;
      ->pins_written;
      note_core_reset();
      applied_known = 1;
      released_edge = apb_cycle;
      hold_input = 0;

      ready_time = -1.0;
      fork
        begin
          while (ready_time < 0.0) begin
            @(negedge clk);
            if (prim_ready)
              ready_time = $realtime;
          end
        end
      join_none

      repeat (delay) @(posedge apb_clk);
      #(random_real(0.2, 9.8));
      note_apb_reset(1);
      reset_index = committed_index;
      applied_known = 0;
      pin_apb_rst_n = 1'b0;
      ->pins_written;
      fall_time = $realtime;
      fall_edges = int'(apb_cycle - released_edge);
      refresh_open = (fall_edges <= REFRESH_UNFINISHED_EDGES);
      refresh_over = (ready_time >= 0.0 && fall_time > ready_time + REFRESH_ENDED_APB_CYCLES * APB_PERIOD_NS);
      repeat (4) @(posedge apb_clk);
      between_edges();
      pin_apb_rst_n = 1'b1;
      ->pins_written;

      wait_prim_ready(RELEASE_READY_CYCLES);
      drain();

      // the set in use, as STATUS.applied gives it
      repeat (REFRESH_ENDED_APB_CYCLES) @(posedge apb_clk);
      read_status(status);
      if (status[STATUS_CORE_RESET])
        bench_fail($sformatf("STATUS %08h after both resets have ended", status));
      if (refresh_open && !status[STATUS_APPLIED])
        bench_fail($sformatf("STATUS %08h: an APB reset %0d apb_clk edges after the core reset's release, before the refresh can have ended, left the core without the reset values",
                             status, fall_edges));
      if (refresh_over && status[STATUS_APPLIED])
        bench_fail($sformatf("STATUS %08h: an APB reset after the refresh had ended changed the core's set", status));
      if (status[STATUS_APPLIED])
        refresh_fetched++;
      else
        refresh_kept++;

      core_floor = status[STATUS_APPLIED] ? reset_index : moved_index;
      exact_configs = 1;
      for (int n = 0; n < 4; n++)
        send(telling_prim(floor_config(), status[STATUS_APPLIED] ? moved : reset_values));
      drain();
    endtask

    // TEST: PORTS AT THE FIRST EDGES OF A RESET

    // Reads a port just after each of the first four rising edges of its
    // clock, first edge in the top bit
    task automatic port_after_edges(int port, output logic [3:0] seen);
      for (int count = 0; count < 4; count++) begin
        if (port == 2) begin
          @(posedge apb_clk);
          #(APB_DRIVE_NS);
        end else begin
          @(posedge clk);
          #(0.4 * period_ns);
        end
        seen[3 - count] = (port == 0) ? prim_ready : (port == 1) ? tile_valid : apb_pready;
      end
    endtask

    int ports_checked[3];

    task automatic test_reset_ports();
      rast_config_t cfg;
      cfg = screen_config(0, 255, 0, 255);
      set_config(cfg);
      watchdog_cycles = 400000;
      for (int round = 0; round < 24; round++)
        reset_ports_case(round % 3 != 2, round % 3 != 1);
      if (ports_checked[0] < 8 || ports_checked[1] < 8 || ports_checked[2] < 8)
        bench_fail($sformatf("bench: ports checked only %0d, %0d and %0d times", ports_checked[0], ports_checked[1],
                             ports_checked[2]));
      check_idle();
    endtask

    // prim_ready high with a primitive offered in every cycle, a tile offered
    // with tile_ready low and apb_pready idle high when the reset pins fall
    // between edges. Each port must read 1 after the first edge of its clock
    // and 0 after the second, third and fourth.
    task automatic reset_ports_case(bit core, bit apb);
      string names[3] = '{"prim_ready", "tile_valid", "apb_pready"};
      string pins[3] = '{"rst_n", "rst_n", "apb_rst_n"};
      bit armed[3];
      bit wrong;
      logic [3:0] ready_seen;
      logic [3:0] valid_seen;
      logic [3:0] pready_seen;
      logic [3:0] seen;

      sink_mode = SINK_NEVER;
      gap_percent = 0;
      hold_input = 0;
      send(one_tile_prim($urandom_range(31), $urandom_range(31)));
      for (int n = 0; n < 150; n++)
        send(random_prim(floor_config(), KIND_SMALL));
      for (int n = 0; n < 400 && tile_valid !== 1'b1; n++)
        @(negedge clk);
      wait_cycles($urandom_range(24));

      between_edges();
      armed[0] = core && prim_ready === 1'b1 && prim_valid === 1'b1;
      armed[1] = core && tile_valid === 1'b1;
      armed[2] = apb && apb_pready === 1'b1 && !apb_busy;
      fork
        pulse_resets(core, apb, 0);
        port_after_edges(0, ready_seen);
        port_after_edges(1, valid_seen);
        port_after_edges(2, pready_seen);
      join

      // every port is reported before the run stops
      wrong = 0;
      for (int port = 0; port < 3; port++) begin
        if (!armed[port])
          continue;
        seen = (port == 0) ? ready_seen : (port == 1) ? valid_seen : pready_seen;
        ports_checked[port]++;
        if (seen !== 4'b1000) begin
          $display("reset_ports: %s reads %b after edges 1 to 4 from the fall of %s, 1000 expected", names[port], seen,
                   pins[port]);
          wrong = 1;
        end
      end
      if (wrong)
        bench_fail("a port is still open after the second edge of its reset");

      if (core)
        wait_prim_ready(2000);
      sink_mode = SINK_RANDOM;
      sink_percent = 60;
      drain();
    endtask

  endclass


  // MAIN

  task automatic run_test(string name);
    case (name)
      "workload":        steps.test_workload();
      "random":          steps.test_random();
      "split":           steps.test_split();
      "corner":          steps.test_corner();
      "bigtri":          steps.test_bigtri();
      "backpressure":    steps.test_backpressure();
      "commit":          steps.test_commit();
      "reset_traffic":   steps.test_reset_traffic();
      "reset_handshake": steps.test_reset_handshake();
      "reset_config":    steps.test_reset_config();
      "reset_release":   steps.test_reset_release();
      "reset_refresh":   steps.test_reset_refresh();
      "reset_ports":     steps.test_reset_ports();
      "drain": begin
        if (REVISION >= 2)
          steps.test_drained_commit();
        steps.test_drain();
      end
      default:           bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_list(string text, ref string items[$]);
    int first;
    int last;
    first = 0;
    while (first < text.len()) begin
      last = first;
      while (last < text.len() && text.getc(last) != 8'h2C)
        last++;
      items.push_back(text.substr(first, last - 1));
      first = last + 1;
    end
  endfunction

  initial begin
    string seed_text;
    string tests[$];
    string seeds[$];
    void'($value$plusargs("test=%s", test_name));
    current_test = test_name;
    seed_text = $sformatf("%0d", seed);
    void'($value$plusargs("seed=%s", seed_text));
    split_list(seed_text, seeds);
    if (seeds.size() > 0)
      seed = seeds[0].atoi();
    void'($urandom(seed));
    $display("bench: test %s, seed %s", test_name, seed_text);

    steps = new;
    steps.start_bench();

    // A run may name several tests and seeds, separated by commas. Test k takes
    // seed k, and a later test with a seed of its own restarts the random stream
    // with it. A test beyond the seeds goes on with the stream it finds. Every
    // test gets the watchdog of a whole run.
    split_list(test_name, tests);
    foreach (tests[index]) begin
      if (index > 0) begin
        if (pending.size() > 0 || send_queue.size() > 0)
          bench_fail($sformatf("bench: %0d primitives still open when test %s starts",
                               pending.size() + send_queue.size(), tests[index]));
        watchdog_start = cycle;
        watchdog_cycles = WATCHDOG_CYCLES;
        if (index < seeds.size()) begin
          seed = seeds[index].atoi();
          void'($urandom(seed));
          $display("bench: test %s, seed %0d, from cycle %0d", tests[index], seed, cycle);
        end else begin
          $display("bench: test %s, from cycle %0d", tests[index], cycle);
        end
      end
      current_test = tests[index];
      run_test(tests[index]);
    end

    $display("bench: %0d primitives, %0d tiles, %0d split, %0d drawn, %0d without tiles, %0d cycles",
             accepted_count, tiles_received, split_primitives, drawn_primitives, empty_primitives, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
