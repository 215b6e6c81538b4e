Testbench for revision 1: a drain run (CONTROL, STATUS.drained against the model, shortest spacing, one primitive into a drained block, prim_valid held through a clock stop, a commit and each reset in each phase of the handshake), INFO.revision and the end of the map at 0x02C
--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -17,6 +17,7 @@
   localparam bit [11:0] ADDR_COMMIT      = 12'h020;
   localparam bit [11:0] ADDR_STATUS      = 12'h024;
   localparam bit [11:0] ADDR_INFO        = 12'h028;
+  localparam bit [11:0] ADDR_CONTROL     = 12'h02C;
 
   localparam bit [31:0] REGISTER_MASK [8] = '{32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF,
                                               32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0003};
@@ -26,6 +27,9 @@
   localparam int STATUS_IDLE = 0;
   localparam int STATUS_APPLIED = 1;
   localparam int STATUS_CORE_RESET = 2;
+  localparam int STATUS_DRAINED = 3;
+
+  localparam int REVISION = 1;
 
   // Plain accesses take a setup and one access cycle. A commit waits for its handshake.
   localparam int APB_WAIT_PLAIN = 0;
@@ -122,6 +126,7 @@
   longint cycle = 0;
   longint watchdog_cycles = 200000;
   int     samples_per_cycle = 0;
+  bit     clock_stopped = 0;
 
   typedef class rast_bench_steps;
   rast_bench_steps steps;
@@ -148,7 +153,12 @@
     if ($value$plusargs("period_ns=%f", period_ns) == 0)
       period_ns = 1.0;
     drive_ns = period_ns / 4.0;
-    forever #(period_ns / 2.0) clk = ~clk;
+    // A stopped clock stays low and restarts with a full low phase.
+    forever begin
+      #(period_ns / 2.0);
+      if (clk || !clock_stopped)
+        clk = ~clk;
+    end
   end
 
   // The APB clock runs 0.4% slow against its nominal 10 ns so that its phase drifts
@@ -206,6 +216,17 @@
   bit      collect_coverage = 0;
   int      coverage_count[256][256];
 
+  // DRAIN HANDSHAKE
+
+  // prim_ready follows a CONTROL write at the third or fourth clk edge after
+  // the apb_clk edge that ends the write.
+  localparam int DRAIN_READY_CYCLES = 4;
+
+  bit      drain_set = 0;            // CONTROL.drain as last written
+  bit      drained_read = 0;         // STATUS.drained has read 1 since drain was set
+  bit      applied_known = 1;        // no APB reset alone since the last commit or core reset
+  realtime drain_set_time = 0;
+
   // CORE MONITOR
 
   int  core_reset_edges = 0;
@@ -236,6 +257,11 @@
       tile_held = rst_n && tile_valid && !tile_ready;
       tile_held_data = tile_data;
 
+      if (rst_n && drain_set && prim_ready && $realtime > drain_set_time + DRAIN_READY_CYCLES * period_ns)
+        bench_fail("prim_ready high with CONTROL.drain set");
+      if (drained_read && (prim_ready || tile_valid))
+        bench_fail($sformatf("prim_ready %0b tile_valid %0b after STATUS.drained read 1", prim_ready, tile_valid));
+
       if (prim_valid && prim_ready)
         steps.sb_accept(prim_data);
       if (tile_valid && tile_ready) begin
@@ -252,6 +278,7 @@
   int  apb_reset_edges = 0;
   bit  apb_judge = 0;
   int  apb_edges_since_reset = 1000;
+  int  stopped_edges = 0;
 
   realtime apb_rise_time = 0;
 
@@ -274,6 +301,17 @@
       if (apb_reset_edges >= 4 && apb_pready)
         bench_fail("apb_pready high during apb_rst_n");
     end
+
+    // clk stopped: no primitive can be offered and lost
+    if (clock_stopped && !clk) begin
+      stopped_edges++;
+      if (stopped_edges > 2000)
+        bench_fail("clk stopped for 2000 apb_clk cycles");
+      if (core_judge && prim_ready !== 1'b0)
+        bench_fail($sformatf("prim_ready %b with clk stopped", prim_ready));
+    end else begin
+      stopped_edges = 0;
+    end
   end
 
   // PRIMITIVE DRIVER
@@ -346,6 +384,7 @@
   // APB BOOKKEEPING
 
   bit apb_busy = 0;
+  int apb_reset_count = 0;
   bit background_apb = 0;
   bit commit_done = 0;
   bit offered_at_release = 0;
@@ -913,10 +952,22 @@
       int waits;
       bit aborted;
       int bound;
+      int resets_before;
       bound = wait_bound(APB_WAIT_PLAIN);
+      // The checks drop a request when its withdrawal starts and take one up
+      // only once its write has ended.
+      if (address == ADDR_CONTROL && !data[0]) begin
+        drain_set = 0;
+        drained_read = 0;
+      end
+      resets_before = apb_reset_count;
       apb_transfer(1, address, data, ignored, error, waits, aborted);
       if (aborted)
         return;
+      if (address == ADDR_CONTROL && data[0] && !error && !drain_set && apb_reset_count == resets_before) begin
+        drain_set = 1;
+        drain_set_time = apb_rise_time;
+      end
       if (waits > bound)
         bench_fail($sformatf("write to %03h took %0d wait cycles", address, waits));
       if (error != expect_error)
@@ -938,8 +989,32 @@
         bench_fail($sformatf("read of %03h took %0d wait cycles", address, waits));
       if (error != expect_error)
         bench_fail($sformatf("read of %03h: apb_pslverr %0b, expected %0b", address, error, expect_error));
+      if (address[11:2] == ADDR_STATUS[11:2])
+        check_status(data);
     endtask
 
+    // STATUS.drained may read 1 only with drain set, the last commit applied
+    // and every accepted primitive's tiles taken.
+    function automatic void check_status(bit [31:0] status);
+      if (!status[STATUS_DRAINED])
+        return;
+      if (!drain_set)
+        bench_fail($sformatf("STATUS %08h: drained with CONTROL.drain clear", status));
+      if (applied_known && !status[STATUS_APPLIED])
+        bench_fail($sformatf("STATUS %08h: drained before the last commit was applied", status));
+      if (prim_ready || tile_valid)
+        bench_fail($sformatf("STATUS %08h with prim_ready %0b tile_valid %0b", status, prim_ready, tile_valid));
+      if (!sb_complete()) begin
+        foreach (pending[n])
+          if (n < 3) begin
+            $display("Pending primitive %0d of %0d:", n, pending.size());
+            sb_describe(pending[n]);
+          end
+        bench_fail($sformatf("STATUS %08h: drained with tiles still expected", status));
+      end
+      drained_read = 1;
+    endfunction
+
     task automatic apb_check_registers();
       bit [31:0] data;
       for (int index = 0; index < 8; index++) begin
@@ -959,13 +1034,17 @@
       bit error;
       int waits;
       bit aborted;
+      int resets_before;
       config_history.push_back(config_of_registers(write_registers));
       config_capturable.push_back(1);
       committed_index = config_history.size() - 1;
+      resets_before = apb_reset_count;
       apb_transfer(1, ADDR_COMMIT, 32'h1, ignored, error, waits, aborted);
       completed = !aborted;
       if (aborted)
         return;
+      if (apb_reset_count == resets_before)
+        applied_known = 1;
       if (error)
         bench_fail("COMMIT write answered with apb_pslverr");
       if (waits > bound)
@@ -1023,13 +1102,19 @@
     // first APB cycle after release, unless the bus is busy.
     task automatic pulse_resets(bit core, bit apb, bit access_after = 1);
       bit [31:0] data;
+      bit drain_before;
 
+      drain_before = drain_set;
       if (apb) begin
         config_history.push_back(rast_model::reset_config());
         config_capturable.push_back(0);
         committed_index = config_history.size() - 1;
         write_registers = REGISTER_RESET;
+        drain_set = 0;
+        drained_read = 0;
+        apb_reset_count++;
       end
+      applied_known = core;
       if (core)
         pin_rst_n = 1'b0;
       if (apb)
@@ -1053,7 +1138,20 @@
       end
 
       if (access_after && !apb_busy) begin
-        if (apb) begin
+        if (drain_before) begin
+          // drain is kept by a core reset and cleared by an APB reset
+          apb_read(ADDR_STATUS, data);
+          if (data[STATUS_DRAINED])
+            bench_fail($sformatf("STATUS %08h in the first access after a reset", data));
+          apb_read(ADDR_CONTROL, data);
+          if (data != 32'(!apb))
+            bench_fail($sformatf("CONTROL reads %08h after a reset", data));
+          if (apb) begin
+            apb_read(ADDR_INFO, data);
+            if (data != {16'h0, 8'(REVISION), 8'(samples_per_cycle)})
+              bench_fail($sformatf("INFO reads %08h after an APB reset", data));
+          end
+        end else if (apb) begin
           apb_read(ADDR_VP_SCALE_X, data);
           if (data != REGISTER_RESET[0])
             bench_fail($sformatf("VP_SCALE_X reads %08h after an APB reset", data));
@@ -1844,15 +1942,31 @@
       // register map edges
       apb_read(ADDR_INFO, data);
       samples_per_cycle = int'(data[7:0]);
-      if (!(samples_per_cycle inside {8, 16, 32}) || data[31:8] != 0)
+      if (!(samples_per_cycle inside {8, 16, 32}) || data[15:8] != REVISION || data[31:16] != 0)
         bench_fail($sformatf("INFO reads %08h", data));
       apb_read(ADDR_COMMIT, data);
       if (data != 0)
         bench_fail($sformatf("COMMIT reads %08h", data));
-      apb_read(12'h02C, data, 1);
+      apb_read(ADDR_CONTROL, data);
+      if (data != 0)
+        bench_fail($sformatf("CONTROL reads %08h after reset", data));
+      apb_read(12'h030, data, 1);
+      if (data != 0)
+        bench_fail($sformatf("read of 030 returns %08h with apb_pslverr", data));
       apb_read(12'hFFC, data, 1);
+      if (data != 0)
+        bench_fail($sformatf("read of FFC returns %08h with apb_pslverr", data));
       apb_write(12'h030, 32'h1234_5678, 1);
       apb_write(ADDR_STATUS, 32'h7, 1);
+      apb_write(ADDR_INFO, 32'hFFFF_FFFF, 1);
+      apb_read(ADDR_INFO, data);
+      if (data[31:8] != {16'h0, 8'(REVISION)})
+        bench_fail($sformatf("INFO reads %08h after a write", data));
+      apb_write(12'h030, 32'hFFFF_FFFF, 1);
+      apb_write(12'h42C, 32'hFFFF_FFFF, 1);
+      apb_read(ADDR_CONTROL, data);
+      if (data != 0 || !prim_ready)
+        bench_fail($sformatf("CONTROL reads %08h after writes outside the map", data));
       apb_write(ADDR_CULL, 32'hFFFF_FFFF);
       apb_write(ADDR_VP_SCALE_X, 32'hFFFF_FFFF);
       apb_write(12'h00B, 32'hA5A5_A5A5);
@@ -1918,6 +2032,378 @@
       check_idle();
     endtask
 
+    // TEST: DRAIN HANDSHAKE
+
+    task automatic write_drain(bit value);
+      apb_write(ADDR_CONTROL, {31'($urandom), value});
+    endtask
+
+    // Reads STATUS back to back until drained reads the given value. Once it
+    // reads 1, the other bits have caught up by the next read.
+    task automatic wait_drained(bit value, int limit_reads);
+      bit [31:0] status;
+      for (int n = 0; n < limit_reads; n++) begin
+        read_status(status);
+        if (status[STATUS_DRAINED] == value) begin
+          if (value) begin
+            read_status(status);
+            if (!status[STATUS_DRAINED] || !status[STATUS_IDLE] || status[STATUS_CORE_RESET])
+              bench_fail($sformatf("STATUS %08h in the read after drained", status));
+          end
+          return;
+        end
+      end
+      bench_fail($sformatf("STATUS.drained not %0b after %0d reads", value, limit_reads));
+    endtask
+
+    // After a withdrawal the input queue has room, so prim_ready must be high
+    // by the fourth clk edge after the write.
+    task automatic ready_after_write();
+      realtime limit = apb_rise_time + DRAIN_READY_CYCLES * period_ns;
+      while ($realtime < limit) begin
+        @(negedge clk);
+        if (prim_ready)
+          return;
+      end
+      bench_fail("prim_ready still low four clk edges after the withdrawal");
+    endtask
+
+    task automatic stop_clock();
+      clock_stopped = 1;
+      if (clk)
+        @(negedge clk);
+    endtask
+
+    task automatic start_clock();
+      clock_stopped = 0;
+      @(posedge clk);
+    endtask
+
+    // Stops clk in a drained block and starts it again. The caller withdraws
+    // the request afterwards, since clk must run first.
+    task automatic stop_and_restart(int apb_cycles);
+      bit [31:0] status;
+      stop_clock();
+      for (int n = 0; n < apb_cycles; n++) begin
+        read_status(status);
+        if (!status[STATUS_DRAINED])
+          bench_fail($sformatf("STATUS %08h with clk stopped", status));
+      end
+      start_clock();
+    endtask
+
+    // A triangle inside one tile, which leaves as one tile record
+    function automatic bit [319:0] one_tile_prim(int tile_x, int tile_y);
+      longint x0 = 2048 * tile_x;
+      longint y0 = 2048 * tile_y;
+      bit [319:0] data;
+      data = prim_exact('{x0 + 300, x0 + 1700, x0 + 400}, '{y0 + 320, y0 + 500, y0 + 1750});
+      if (rast_model::rasterize(data, floor_config()).tiles.size() != 1)
+        bench_fail("bench: the one-tile triangle does not give one tile");
+      return data;
+    endfunction
+
+    // A thin wedge along the diagonal: the walker visits about a thousand
+    // tiles and few of them leave as records.
+    function automatic bit [319:0] sliver_prim();
+      longint spread = 256 * longint'($urandom_range(12, 3));
+      return prim_exact('{512, 64000, 64000}, '{512, 64000 + spread, 64000 - spread});
+    endfunction
+
+    task automatic test_drain();
+      rast_config_t cfg;
+      bit [31:0] data;
+
+      watchdog_cycles = 400000;
+      cfg = screen_config(0, 255, 0, 255);
+      set_config(cfg);
+      sink_mode = SINK_ALWAYS;
+      gap_percent = 0;
+
+      // INFO and CONTROL
+      apb_read(ADDR_INFO, data);
+      samples_per_cycle = int'(data[7:0]);
+      if (data[15:8] != REVISION)
+        bench_fail($sformatf("INFO reads %08h, revision %0d expected", data, REVISION));
+      apb_read(ADDR_CONTROL, data);
+      if (data != 0)
+        bench_fail($sformatf("CONTROL reads %08h with drain clear", data));
+
+      // An empty block drains before the second read after the request.
+      apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+      read_status(data);
+      if (data[STATUS_DRAINED])
+        bench_fail($sformatf("STATUS %08h in the access right after the request", data));
+      read_status(data);
+      if (!data[STATUS_DRAINED])
+        bench_fail($sformatf("STATUS %08h in the second access after a request into an empty block", data));
+      apb_read(ADDR_CONTROL, data);
+      if (data != 1)
+        bench_fail($sformatf("CONTROL reads %08h after writing all ones", data));
+      apb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+      ready_after_write();
+      apb_read(ADDR_CONTROL, data);
+      if (data != 0)
+        bench_fail($sformatf("CONTROL reads %08h after clearing drain", data));
+      wait_drained(0, 1);
+
+      // request, drained, withdrawal and a new request at the shortest
+      // spacing, the last two also back to back, and a request withdrawn in
+      // the next access, with a stream offered all the time
+      for (int round = 0; round < 4; round++) begin
+        for (int n = 0; n < 80; n++)
+          send(random_prim(cfg, KIND_SMALL));
+        wait_cycles($urandom_range(80, 10));
+        write_drain(1);
+        wait_drained(1, 400);
+        write_drain(0);
+        ready_after_write();
+        wait_drained(0, 1);
+        write_drain(1);
+        wait_drained(1, 400);
+        write_drain(0);
+        write_drain(1);
+        wait_drained(1, 400);
+        write_drain(0);
+        write_drain(1);
+        write_drain(0);
+        drain();
+      end
+
+      // one primitive into a drained block, released around the cycle in
+      // which the next request arrives, and STATUS read back to back in one
+      // APB phase or the other
+      write_drain(1);
+      wait_drained(1, 20);
+      for (int offset = 0; offset < 24; offset++) begin
+        hold_input = 1;
+        send(one_tile_prim($urandom_range(31), $urandom_range(31)));
+        write_drain(0);
+        ready_after_write();
+        fork
+          begin
+            wait (apb_penable === 1'b1);
+            #(0.5 + offset / 2);
+            hold_input = 0;
+          end
+        join_none
+        write_drain(1);
+        if (offset % 2)
+          @(posedge apb_clk);
+        wait_drained(1, 100);
+      end
+      write_drain(0);
+      drain();
+
+      // prim_valid held high through a whole drain, a clock stop and the
+      // restart, under back-pressure
+      for (int round = 0; round < 3; round++) begin
+        sink_mode = SINK_RANDOM;
+        sink_percent = 30 + 25 * round;
+        for (int n = 0; n < 300; n++)
+          send(random_prim(cfg, (n % 6 == 0) ? KIND_MEDIUM : KIND_SMALL));
+        wait_cycles($urandom_range(200, 50));
+        write_drain(1);
+        wait_drained(1, 4000);
+        if (!prim_valid)
+          bench_fail("bench: no primitive offered through the stop");
+        stop_and_restart($urandom_range(12, 3));
+        write_drain(0);
+        drain();
+      end
+
+      // drains while the output stalls and the walker crosses empty tiles, so
+      // that each stage in turn holds the last work
+      for (int round = 0; round < 4; round++) begin
+        send(sliver_prim());
+        for (int n = 0; n < 24; n++)
+          send(random_prim(cfg, (n % 3 == 0) ? KIND_MEDIUM : (n % 3 == 1) ? KIND_DEGENERATE : KIND_SMALL));
+        sink_mode = SINK_BURST;
+        wait_cycles($urandom_range(800, 50));
+        write_drain(1);
+        sink_mode = SINK_NEVER;
+        for (int n = $urandom_range(30, 4); n > 0; n--)
+          read_status(data);
+        sink_mode = SINK_RANDOM;
+        sink_percent = 60;
+        wait_drained(1, 4000);
+        if (round % 2)
+          stop_and_restart(2);
+        write_drain(0);
+        drain();
+      end
+
+      // a commit, a core reset, an APB reset and both resets in each APB
+      // cycle after a request and after a withdrawal
+      for (int withdrawal = 0; withdrawal < 2; withdrawal++)
+        for (int delay = 0; delay < 6; delay++)
+          for (int action = 0; action < 4; action++)
+            drain_phase_case(cfg, withdrawal, delay, action);
+
+      // the same with the block drained and clk stopped
+      for (int action = 0; action < 4; action++)
+        drained_stopped_case(cfg, action);
+
+      // A core reset of a drained block: drained reads 0 from the fourth
+      // apb_clk edge after the reset acts until the core has drained again.
+      write_drain(1);
+      wait_drained(1, 20);
+      pin_rst_n = 1'b0;
+      ->pins_written;
+      repeat (2) @(posedge clk);
+      repeat (4) @(posedge apb_clk);
+      for (int n = 0; n < 4; n++) begin
+        read_status(data);
+        if (data[STATUS_DRAINED] || !data[STATUS_CORE_RESET])
+          bench_fail($sformatf("STATUS %08h during a core reset of a drained block", data));
+      end
+      pulse_resets(1, 0);
+      wait_drained(1, 400);
+      write_drain(0);
+      ready_after_write();
+
+      check_idle();
+    endtask
+
+    task automatic drain_phase_case(rast_config_t base, bit withdrawal, int delay, int action);
+      rast_config_t next;
+      bit completed;
+      bit edge_done;
+      bit core = (action == 1 || action == 3);
+      bit apb = (action >= 2);
+
+      // Primitives still in the input queue take a new set when it applies.
+      exact_configs = (action != 0);
+      sink_mode = SINK_RANDOM;
+      sink_percent = 50;
+      for (int n = 0; n < 12; n++)
+        send(random_prim(base, (n % 4 == 0) ? KIND_MEDIUM : KIND_SMALL));
+      if (withdrawal) begin
+        write_drain(1);
+        wait_drained(1, 2000);
+      end else begin
+        wait_cycles($urandom_range(40, 5));
+      end
+      if (action == 0) begin
+        next = base;
+        next.offset_x = base.offset_x + 256 * (delay + 1);
+        next.offset_y = base.offset_y - 128 * (delay + 1);
+        apb_write(ADDR_VP_OFFSET_X, 32'(next.offset_x) & 32'h00FF_FFFF);
+        apb_write(ADDR_VP_OFFSET_Y, 32'(next.offset_y) & 32'h00FF_FFFF);
+      end
+
+      edge_done = 0;
+      fork
+        begin
+          write_drain(!withdrawal);
+          edge_done = 1;
+        end
+      join_none
+      repeat (delay) @(posedge apb_clk);
+      #(random_real(0.2, 9.8));
+      if (action == 0) begin
+        commit(completed);
+        if (!completed)
+          bench_fail("COMMIT aborted without a reset");
+      end else begin
+        pulse_resets(core, apb);
+      end
+      wait (edge_done);
+
+      // a request that survived drains, and the new set is in use by then
+      if (drain_set) begin
+        wait_drained(1, 2000);
+        if (action == 0) begin
+          core_floor = committed_index;
+          exact_configs = 1;
+        end
+        stop_and_restart(2);
+        write_drain(0);
+        ready_after_write();
+      end else begin
+        wait_prim_ready(2000);
+      end
+      drain();
+      if (action == 0 && !exact_configs) begin
+        wait_status(STATUS_APPLIED, 2000);
+        core_floor = committed_index;
+        exact_configs = 1;
+      end
+      if (action != 1)
+        set_config(base);
+    endtask
+
+    task automatic drained_stopped_case(rast_config_t base, int action);
+      rast_config_t next;
+      bit [31:0] status;
+      bit completed;
+
+      sink_mode = SINK_RANDOM;
+      sink_percent = 50;
+      for (int n = 0; n < 40; n++)
+        send(random_prim(base, KIND_SMALL));
+      wait_cycles($urandom_range(200, 20));
+      write_drain(1);
+      wait_drained(1, 2000);
+      stop_clock();
+      repeat ($urandom_range(6, 1)) @(posedge apb_clk);
+      #(random_real(0.2, 9.8));
+
+      case (action)
+        0: begin
+          // The write registers may change with clk stopped, but a commit needs clk.
+          next = random_config();
+          write_config(next);
+          apb_check_registers();
+          start_clock();
+          commit(completed);
+          if (!completed)
+            bench_fail("COMMIT aborted without a reset");
+          wait_drained(1, 200);
+          core_floor = committed_index;
+          stop_and_restart(3);
+        end
+        1: begin
+          pulse_resets(0, 1);
+          for (int n = 0; n < 3; n++) begin
+            read_status(status);
+            if (status[STATUS_DRAINED])
+              bench_fail($sformatf("STATUS %08h after an APB reset with clk stopped", status));
+          end
+
+          // The core sees drain at 0 by the third clk edge once clk runs.
+          start_clock();
+          repeat (3) @(posedge clk);
+          @(negedge clk);
+          if (!prim_ready)
+            bench_fail("prim_ready low four clk edges after the restart that followed an APB reset");
+        end
+        default: begin
+          // rst_n falls with clk stopped, and its length counts once clk runs
+          pin_rst_n = 1'b0;
+          if (action == 3)
+            pin_apb_rst_n = 1'b0;
+          ->pins_written;
+          repeat (2) @(posedge apb_clk);
+          start_clock();
+          pulse_resets(1, action == 3);
+          if (action == 2) begin
+            wait_drained(1, 400);
+            stop_and_restart(2);
+          end
+        end
+      endcase
+
+      if (drain_set) begin
+        write_drain(0);
+        ready_after_write();
+      end else begin
+        wait_prim_ready(2000);
+      end
+      drain();
+      set_config(base);
+    endtask
+
   endclass
 
 
@@ -1942,6 +2428,7 @@
       "reset_traffic":   steps.test_reset_traffic();
       "reset_handshake": steps.test_reset_handshake();
       "reset_config":    steps.test_reset_config();
+      "drain":           steps.test_drain();
       default:           bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
