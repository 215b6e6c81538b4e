--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -29,7 +29,7 @@
   localparam int STATUS_CORE_RESET = 2;
   localparam int STATUS_DRAINED = 3;
 
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // Plain accesses take a setup and one access cycle. A commit waits for its handshake.
   localparam int APB_WAIT_PLAIN = 0;
@@ -314,6 +314,201 @@
     end
   end
 
+  // COMMIT REFUSAL
+
+  // Revision 2 refuses a COMMIT write while the APB side's copy of the core's
+  // drained register reads 1 at the edge that ends its setup phase. The bench
+  // follows both from the pins. Where the pins cannot tell, such as the cycle
+  // in which the core empties, the level is LEVEL_EITHER and either answer passes.
+  typedef enum int {
+    LEVEL_LOW,
+    LEVEL_HIGH,
+    LEVEL_EITHER
+  } level_t;
+
+  typedef enum int {
+    ANSWER_FROM_MODEL,
+    ANSWER_TAKEN,
+    ANSWER_REFUSED
+  } commit_answer_t;
+
+  // Each domain's model runs this long after its edge, and edges of the two
+  // clocks closer than this may be taken in either order.
+  localparam real SAME_EDGE_NS = 0.01;
+  localparam real APB_PERIOD_NS = 2.0 * APB_HALF_PERIOD_NS;
+
+  level_t  model_drain = LEVEL_EITHER;            // CONTROL.drain
+  level_t  model_drain_before = LEVEL_EITHER;
+  level_t  model_apb_reset_first = LEVEL_EITHER;
+  level_t  model_apb_reset = LEVEL_EITHER;
+  level_t  model_core_reset_first = LEVEL_EITHER;
+  level_t  model_core_reset = LEVEL_EITHER;
+  level_t  model_request_first = LEVEL_EITHER;
+  level_t  model_request = LEVEL_EITHER;          // drain as the core has synchronized it
+  level_t  model_drained = LEVEL_EITHER;          // the core's drained register
+  level_t  model_drained_before = LEVEL_EITHER;
+  level_t  model_key_first = LEVEL_EITHER;
+  level_t  model_key = LEVEL_EITHER;              // its copy in the APB domain
+  level_t  key_at_edge = LEVEL_EITHER;            // the copy as the last apb_clk edge found it
+  level_t  core_busy = LEVEL_EITHER;              // prim_ready or tile_valid before the clk edge
+  realtime drain_change_time = -1.0;
+  realtime drained_change_time = -1.0;
+  realtime rst_n_change_time = -1.0;
+  realtime apb_rst_n_change_time = -1.0;
+  realtime clk_model_edge = -1.0;
+  realtime apb_model_edge = -1.0;
+  realtime drained_fall_time = -1.0;              // the last event that can clear drained
+  bit      control_write_ends = 0;
+  bit      control_write_value = 0;
+  bit      commit_setup_ends = 0;
+
+  // last setup phase
+  realtime setup_edge_time = 0;
+  level_t  setup_key = LEVEL_EITHER;
+
+  function automatic level_t level_of(logic value);
+    if ($isunknown(value))
+      return LEVEL_EITHER;
+    return value ? LEVEL_HIGH : LEVEL_LOW;
+  endfunction
+
+  function automatic level_t level_merge(level_t first, level_t second);
+    return (first == second) ? first : LEVEL_EITHER;
+  endfunction
+
+  // A flop takes either value of an input that changed at its own edge
+  function automatic level_t level_at(level_t now, level_t previous, realtime change_time, realtime edge_time);
+    if (change_time >= edge_time - SAME_EDGE_NS && change_time <= edge_time + SAME_EDGE_NS)
+      return level_merge(now, previous);
+    return now;
+  endfunction
+
+  function automatic level_t cleared_by(level_t value, level_t reset);
+    if (reset == LEVEL_HIGH)
+      return LEVEL_LOW;
+    if (reset == LEVEL_EITHER)
+      return level_merge(LEVEL_LOW, value);
+    return value;
+  endfunction
+
+  // PIN EVENTS
+
+  always @(rst_n)
+    rst_n_change_time = $realtime;
+
+  always @(negedge rst_n)
+    drained_fall_time = $realtime;
+
+  always @(apb_rst_n)
+    apb_rst_n_change_time = $realtime;
+
+  always @(negedge clk)
+    core_busy = level_of(prim_ready | tile_valid);
+
+  always @(negedge apb_clk) begin
+    control_write_ends = (apb_psel && apb_penable && apb_pready && apb_pwrite
+                          && apb_paddr[11:2] == ADDR_CONTROL[11:2]) === 1'b1;
+    control_write_value = apb_pwdata[0];
+    commit_setup_ends = (apb_psel && !apb_penable && apb_pwrite && apb_pwdata[0]
+                         && apb_paddr[11:2] == ADDR_COMMIT[11:2]) === 1'b1;
+  end
+
+  // CORE SIDE MODEL
+  // Drained is 0 while the request is not seen or prim_ready or tile_valid is
+  // high. Once 1, it holds until the request falls, a core reset or a commit.
+  level_t core_drain_sampled;
+  level_t core_reset_next;
+  level_t core_request_first_next;
+  level_t core_request_next;
+  level_t core_drained_next;
+
+  always @(posedge clk) begin : core_model
+    realtime edge_time;
+    edge_time = $realtime;
+    #(SAME_EDGE_NS);
+    core_drain_sampled = level_at(model_drain, model_drain_before, drain_change_time, edge_time);
+    core_reset_next = level_at(level_of(!rst_n), level_of(rst_n), rst_n_change_time, edge_time);
+    core_request_first_next = cleared_by(core_drain_sampled, model_core_reset);
+    core_request_next = cleared_by(model_request_first, model_core_reset);
+    if (model_request == LEVEL_LOW || core_busy == LEVEL_HIGH)
+      core_drained_next = LEVEL_LOW;
+    else if (model_request == LEVEL_HIGH && core_busy == LEVEL_LOW && model_drained == LEVEL_HIGH)
+      core_drained_next = LEVEL_HIGH;
+    else
+      core_drained_next = LEVEL_EITHER;
+    core_drained_next = cleared_by(core_drained_next, model_core_reset);
+
+    model_core_reset = model_core_reset_first;
+    model_core_reset_first = core_reset_next;
+    model_request_first = core_request_first_next;
+    model_request = core_request_next;
+    if (core_drained_next != model_drained) begin
+      model_drained_before = model_drained;
+      model_drained = core_drained_next;
+      drained_change_time = edge_time;
+      if (apb_model_edge >= edge_time - SAME_EDGE_NS)
+        model_key_first = level_merge(model_key_first, core_drained_next);
+    end
+    clk_model_edge = edge_time;
+  end
+
+  // APB SIDE MODEL
+  level_t apb_reset_first_next;
+  level_t apb_drain_next;
+  level_t apb_drained_sampled;
+
+  always @(posedge apb_clk) begin : apb_model
+    realtime edge_time;
+    edge_time = $realtime;
+    #(SAME_EDGE_NS);
+    key_at_edge = model_key;
+    apb_reset_first_next = level_at(level_of(!apb_rst_n), level_of(apb_rst_n), apb_rst_n_change_time, edge_time);
+    apb_drain_next = model_drain;
+    if (control_write_ends)
+      apb_drain_next = control_write_value ? LEVEL_HIGH : LEVEL_LOW;
+    apb_drain_next = cleared_by(apb_drain_next, model_apb_reset);
+    apb_drained_sampled = level_at(model_drained, model_drained_before, drained_change_time, edge_time);
+
+    model_apb_reset = model_apb_reset_first;
+    model_apb_reset_first = apb_reset_first_next;
+    model_key = model_key_first;
+    model_key_first = apb_drained_sampled;
+    if (apb_drain_next != model_drain) begin
+      if (model_drain == LEVEL_HIGH)
+        drained_fall_time = edge_time;
+      model_drain_before = model_drain;
+      model_drain = apb_drain_next;
+      drain_change_time = edge_time;
+      if (clk_model_edge >= edge_time - SAME_EDGE_NS)
+        model_request_first = level_merge(model_request_first, apb_drain_next);
+    end
+
+    // A COMMIT write that may have been taken starts a handshake, during
+    // which the core's drained reads 0.
+    if (commit_setup_ends && key_at_edge != LEVEL_HIGH) begin
+      drained_fall_time = edge_time + 4.0 * APB_PERIOD_NS;
+      if (model_drained == LEVEL_HIGH)
+        model_drained = LEVEL_EITHER;
+    end
+    apb_model_edge = edge_time;
+  end
+
+  // STATUS.drained read 1, so the copy was 1 at the edge that ended the
+  // read's setup phase, and the core's drained two edges before that. Both
+  // stay 1 until an event that can clear drained.
+  function automatic void drained_seen_high(realtime edge_time, level_t key);
+    if (key == LEVEL_LOW)
+      bench_fail("STATUS.drained reads 1 where the core cannot have drained");
+    if (drained_fall_time < edge_time - 2.0 * APB_PERIOD_NS - 4.0 * period_ns) begin
+      if (model_drained == LEVEL_EITHER)
+        model_drained = LEVEL_HIGH;
+      if (model_key_first == LEVEL_EITHER)
+        model_key_first = LEVEL_HIGH;
+      if (model_key == LEVEL_EITHER)
+        model_key = LEVEL_HIGH;
+    end
+  endfunction
+
   // PRIMITIVE DRIVER
 
   bit [319:0] send_queue[$];
@@ -909,6 +1104,8 @@
       ->pins_written;
       @(posedge apb_clk);
       #(APB_DRIVE_NS);
+      setup_edge_time = apb_rise_time;
+      setup_key = key_at_edge;
 
       // access phase
       if (!apb_rst_n) begin
@@ -1013,6 +1210,7 @@
         bench_fail($sformatf("STATUS %08h: drained with tiles still expected", status));
       end
       drained_read = 1;
+      drained_seen_high(setup_edge_time, setup_key);
     endfunction
 
     task automatic apb_check_registers();
@@ -1028,13 +1226,29 @@
       apb_read(ADDR_STATUS, status);
     endtask
 
+    // A refused commit changes no set. Its entry stays in the history, so that
+    // the indices hold, but no primitive may use it.
+    function automatic void drop_config(int index);
+      config_capturable[index] = 0;
+      foreach (pending[n])
+        foreach (pending[n].candidates[m])
+          if (pending[n].candidates[m].config_index == index)
+            pending[n].candidates[m].alive = 0;
+    endfunction
+
     // Writes COMMIT and records the new committed set. Returns 1 when the access completed.
-    task automatic commit(output bit completed, input int bound = APB_WAIT_COMMIT);
+    // Unless the caller states the answer, the copy of drained that the bench
+    // follows decides whether the write must be refused.
+    task automatic commit(output bit completed, input int bound = APB_WAIT_COMMIT,
+                          input commit_answer_t answer = ANSWER_FROM_MODEL);
       bit [31:0] ignored;
       bit error;
       int waits;
       bit aborted;
       int resets_before;
+      int previous_index;
+      level_t expected;
+      previous_index = committed_index;
       config_history.push_back(config_of_registers(write_registers));
       config_capturable.push_back(1);
       committed_index = config_history.size() - 1;
@@ -1043,10 +1257,31 @@
       completed = !aborted;
       if (aborted)
         return;
+
+      expected = setup_key;
+      if (answer != ANSWER_FROM_MODEL) begin
+        level_t stated = (answer == ANSWER_REFUSED) ? LEVEL_HIGH : LEVEL_LOW;
+        if (expected != LEVEL_EITHER && expected != stated)
+          bench_fail($sformatf("bench: a COMMIT stated as %s where the copy of drained reads %0b",
+                               answer.name(), expected == LEVEL_HIGH));
+        expected = stated;
+      end
+
+      // refused: ends in its access phase with the error
+      if (error) begin
+        if (expected == LEVEL_LOW)
+          bench_fail("COMMIT write answered with apb_pslverr");
+        if (waits > APB_WAIT_PLAIN)
+          bench_fail($sformatf("refused COMMIT held apb_pready low for %0d cycles", waits));
+        drop_config(committed_index);
+        committed_index = previous_index;
+        return;
+      end
+
+      if (expected == LEVEL_HIGH)
+        bench_fail("COMMIT write into a drained block ended without apb_pslverr");
       if (apb_reset_count == resets_before)
         applied_known = 1;
-      if (error)
-        bench_fail("COMMIT write answered with apb_pslverr");
       if (waits > bound)
         bench_fail($sformatf("COMMIT held apb_pready low for %0d cycles", waits));
     endtask
@@ -2351,17 +2586,24 @@
 
       case (action)
         0: begin
-          // The write registers may change with clk stopped, but a commit needs clk.
+          // The write registers may change with clk stopped. A commit into the
+          // drained block is refused, also once clk runs again, and the set is
+          // committed after the withdrawal instead.
           next = random_config();
           write_config(next);
           apb_check_registers();
           start_clock();
-          commit(completed);
+          commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
           if (!completed)
             bench_fail("COMMIT aborted without a reset");
           wait_drained(1, 200);
-          core_floor = committed_index;
           stop_and_restart(3);
+          hold_input = 1;
+          write_drain(0);
+          wait_status(STATUS_IDLE, 2000);
+          commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
+          wait_status(STATUS_APPLIED, 200);
+          core_floor = committed_index;
         end
         1: begin
           pulse_resets(0, 1);
@@ -2404,6 +2646,221 @@
       set_config(base);
     endtask
 
+    // TEST: COMMITS INTO A DRAINED BLOCK
+
+    // The test's set with the viewport moved, so that every primitive shows
+    // which set it was drawn with
+    function automatic rast_config_t moved_config(rast_config_t base, int step);
+      rast_config_t cfg = base;
+      cfg.offset_x = base.offset_x + 256 * (step + 2) + 77;
+      cfg.offset_y = base.offset_y - 128 * (step + 3);
+      return cfg;
+    endfunction
+
+    task automatic drain_after_traffic(int count);
+      for (int n = 0; n < count; n++)
+        send(random_prim(floor_config(), KIND_SMALL));
+      wait_sent();
+      write_drain(1);
+      wait_drained(1, 2000);
+    endtask
+
+    // A refused COMMIT write changes no register, no STATUS bit and not
+    // CONTROL. With all_forms set, a write with data 0 is refused too, and
+    // a read of COMMIT answers 0 without an error.
+    task automatic refused_commit(bit all_forms);
+      bit [31:0] status;
+      bit [31:0] control;
+      bit [31:0] data;
+      bit completed;
+      read_status(status);
+      apb_read(ADDR_CONTROL, control);
+      commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
+      if (all_forms) begin
+        apb_write(ADDR_COMMIT, 32'h0, 1);
+        apb_read(ADDR_COMMIT, data);
+        if (data != 0)
+          bench_fail($sformatf("COMMIT reads %08h in a drained block", data));
+      end
+      apb_check_registers();
+      read_status(data);
+      if (data != status)
+        bench_fail($sformatf("STATUS reads %08h after a refused commit, %08h before", data, status));
+      apb_read(ADDR_CONTROL, data);
+      if (data != control)
+        bench_fail($sformatf("CONTROL reads %08h after a refused commit, %08h before", data, control));
+    endtask
+
+    // The restart, then the committed set shown unchanged by a core reset,
+    // after which the core fetches it, then the commit that the refused one
+    // stood for, with the source held and STATUS.idle read.
+    task automatic commit_after_restart();
+      bit [31:0] status;
+      bit completed;
+      hold_input = 1;
+      if (clock_stopped)
+        start_clock();
+      write_drain(0);
+      read_status(status);
+      pulse_resets(1, 0);
+      wait_prim_ready(2000);
+      probe(4);
+
+      hold_input = 1;
+      wait_status(STATUS_IDLE, 2000);
+      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
+      wait_status(STATUS_APPLIED, 2000);
+      core_floor = committed_index;
+      probe(6);
+    endtask
+
+    task automatic test_drained_commit();
+      rast_config_t cfg;
+      bit [31:0] data;
+      bit [31:0] status;
+      bit completed;
+
+      watchdog_cycles = 400000;
+      apb_read(ADDR_INFO, data);
+      samples_per_cycle = int'(data[7:0]);
+      cfg = screen_config(0, 255, 0, 255);
+      set_config(cfg);
+      sink_mode = SINK_ALWAYS;
+      gap_percent = 0;
+
+      // clk stopped in a drained block, where revision 1 held apb_pready low
+      drain_after_traffic(30);
+      stop_clock();
+      repeat (3) @(posedge apb_clk);
+      write_config(moved_config(cfg, 0));
+      refused_commit(1);
+      commit_after_restart();
+
+      // clk running in a drained block
+      drain_after_traffic(30);
+      write_config(moved_config(cfg, 1));
+      refused_commit(1);
+      commit_after_restart();
+
+      // APB reset with clk stopped: drain is cleared, the copy of drained is not
+      drain_after_traffic(30);
+      stop_clock();
+      pulse_resets(0, 1);
+      write_config(moved_config(cfg, 2));
+      refused_commit(0);
+      commit_after_restart();
+
+      // both resets with clk stopped, where the core reset does not act
+      drain_after_traffic(30);
+      stop_clock();
+      pin_rst_n = 1'b0;
+      pulse_resets(0, 1);
+      write_config(moved_config(cfg, 3));
+      refused_commit(0);
+      commit_after_restart();
+
+      // CONTROL write of 0 with clk stopped
+      drain_after_traffic(30);
+      stop_clock();
+      write_drain(0);
+      write_config(moved_config(cfg, 4));
+      refused_commit(0);
+      commit_after_restart();
+
+      // A commit in the synchronizer's lag after the withdrawal is refused in
+      // the next access and after one idle cycle, and taken after a STATUS read.
+      for (int round = 0; round < 3; round++) begin
+        drain_after_traffic(20);
+        write_config(moved_config(cfg, 5 + round));
+        hold_input = 1;
+        write_drain(0);
+        if (round == 1) begin
+          @(posedge apb_clk);
+          #(APB_DRIVE_NS);
+        end
+        if (round == 2)
+          read_status(status);
+        if (round < 2) begin
+          commit(completed, APB_WAIT_PLAIN, ANSWER_REFUSED);
+          read_status(status);
+          if (status[3:0] != 4'b0011)
+            bench_fail($sformatf("STATUS %08h after a commit refused in the lag", status));
+          apb_check_registers();
+        end
+        commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
+        wait_status(STATUS_APPLIED, 2000);
+        core_floor = committed_index;
+        probe(6);
+      end
+
+      // commit first, then drain: every later primitive uses the new set
+      write_config(moved_config(cfg, 8));
+      exact_configs = 0;
+      for (int n = 0; n < 30; n++)
+        send(random_prim(floor_config(), KIND_SMALL));
+      wait_cycles($urandom_range(60, 20));
+      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
+      write_drain(1);
+      wait_drained(1, 4000);
+      core_floor = committed_index;
+      exact_configs = 1;
+      stop_and_restart(2);
+      write_drain(0);
+      ready_after_write();
+      probe(6);
+
+      // a commit after the request but before the block has drained, while
+      // a tile waits at the port
+      write_config(moved_config(cfg, 9));
+      exact_configs = 0;
+      sink_mode = SINK_NEVER;
+      for (int n = 0; n < 8; n++)
+        send(random_prim(floor_config(), KIND_MEDIUM));
+      wait_sent();
+      while (!tile_valid)
+        @(negedge clk);
+      write_drain(1);
+      commit(completed, APB_WAIT_COMMIT, ANSWER_TAKEN);
+      sink_mode = SINK_RANDOM;
+      sink_percent = 60;
+      wait_drained(1, 4000);
+      core_floor = committed_index;
+      exact_configs = 1;
+      write_drain(0);
+      ready_after_write();
+      probe(6);
+
+      // a commit during a core reset of a drained block ends at once, and the
+      // core fetches the set after the reset
+      drain_after_traffic(20);
+      write_config(moved_config(cfg, 10));
+      pin_rst_n = 1'b0;
+      ->pins_written;
+      status = '0;
+      for (int n = 0; n < 8 && !status[STATUS_CORE_RESET]; n++)
+        read_status(status);
+      if (!status[STATUS_CORE_RESET])
+        bench_fail($sformatf("STATUS %08h while rst_n is low", status));
+      commit(completed, 1, ANSWER_TAKEN);
+      pulse_resets(1, 0);
+      wait_drained(1, 400);
+      write_drain(0);
+      ready_after_write();
+      probe(6);
+
+      // without drain a COMMIT write of 0 ends in two cycles and changes nothing
+      apb_write(ADDR_COMMIT, 32'h0);
+      read_status(status);
+      if (status[3:0] != 4'b0011)
+        bench_fail($sformatf("STATUS %08h after a COMMIT write of 0", status));
+
+      apb_read(ADDR_INFO, data);
+      if (data != {16'h0, 8'(REVISION), 8'(samples_per_cycle)})
+        bench_fail($sformatf("INFO reads %08h, revision %0d expected", data, REVISION));
+      set_config(cfg);
+      check_idle();
+    endtask
+
   endclass
 
 
@@ -2428,7 +2885,10 @@
       "reset_traffic":   steps.test_reset_traffic();
       "reset_handshake": steps.test_reset_handshake();
       "reset_config":    steps.test_reset_config();
-      "drain":           steps.test_drain();
+      "drain": begin
+        steps.test_drained_commit();
+        steps.test_drain();
+      end
       default:           bench_fail($sformatf("unknown test %s", test_name));
     endcase
 
