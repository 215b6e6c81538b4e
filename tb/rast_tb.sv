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

  localparam bit [31:0] REGISTER_MASK [8] = '{32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                                              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003};
  localparam bit [31:0] REGISTER_RESET [8] = '{32'h0001_0000, 32'h0001_0000, 32'h0001_0000, 32'h0001_0000,
                                               32'h01FF_0000, 32'h01FF_0000, 32'h0100_0100, 32'h0000_0000};

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_APPLIED = 1;
  localparam int STATUS_CORE_RESET = 2;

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
  int     seed = 1;
  real    period_ns = 1.0;
  real    drive_ns = 0.25;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  int     samples_per_cycle = 0;

  typedef class rast_bench_steps;
  rast_bench_steps steps;

  bit failed = 0;

  function automatic void bench_fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $time);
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
    forever #(period_ns / 2.0) clk = ~clk;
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

  // CORE MONITOR

  int  core_reset_edges = 0;
  bit  core_judge = 0;
  bit  tile_held = 0;
  bit [111:0] tile_held_data = '0;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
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

  realtime apb_rise_time = 0;

  always @(posedge apb_clk)
    apb_rise_time = $realtime;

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
  end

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
  bit background_apb = 0;
  bit commit_done = 0;
  bit offered_at_release = 0;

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
      bound = wait_bound(APB_WAIT_PLAIN);
      apb_transfer(1, address, data, ignored, error, waits, aborted);
      if (aborted)
        return;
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
    endtask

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

    // Writes COMMIT and records the new committed set. Returns 1 when the access completed.
    task automatic commit(output bit completed, input int bound = APB_WAIT_COMMIT);
      bit [31:0] ignored;
      bit error;
      int waits;
      bit aborted;
      config_history.push_back(config_of_registers(write_registers));
      config_capturable.push_back(1);
      committed_index = config_history.size() - 1;
      apb_transfer(1, ADDR_COMMIT, 32'h1, ignored, error, waits, aborted);
      completed = !aborted;
      if (aborted)
        return;
      if (error)
        bench_fail("COMMIT write answered with apb_pslverr");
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

      if (apb) begin
        config_history.push_back(rast_model::reset_config());
        config_capturable.push_back(0);
        committed_index = config_history.size() - 1;
        write_registers = REGISTER_RESET;
      end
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
        if (apb) begin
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
      sb_finish();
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
    // seven in the front end, the input queue and its port register.
    localparam int HELD_LIMIT = 1 + 1 + 48 + 1 + 2 + 7 + 128 + 1;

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
      if (!(samples_per_cycle inside {8, 16, 32}) || data[31:8] != 0)
        bench_fail($sformatf("INFO reads %08h", data));
      apb_read(ADDR_COMMIT, data);
      if (data != 0)
        bench_fail($sformatf("COMMIT reads %08h", data));
      apb_read(12'h02C, data, 1);
      apb_read(12'hFFC, data, 1);
      apb_write(12'h030, 32'h1234_5678, 1);
      apb_write(ADDR_STATUS, 32'h7, 1);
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

  endclass


  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bench: test %s, seed %0d", test_name, seed);

    steps = new;
    steps.start_bench();
    case (test_name)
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
      default:           bench_fail($sformatf("unknown test %s", test_name));
    endcase

    $display("bench: %0d primitives, %0d tiles, %0d split, %0d drawn, %0d without tiles, %0d cycles",
             accepted_count, tiles_received, split_primitives, drawn_primitives, empty_primitives, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
