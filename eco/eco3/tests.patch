diff --git a/model/ppg_model_check.sv b/model/ppg_model_check.sv
index 57a7efd..e9e36d9 100644
--- a/model/ppg_model_check.sv
+++ b/model/ppg_model_check.sv
@@ -340,9 +340,10 @@ module ppg_model_check;
     access = regs.read(REG_RUN_CMD, lane_status);
     expect_equal("command reads zero", access.data, 0);
 
-    // seed checks only for a PRBS lane, copies at the update
+    // seed checks only for a PRBS lane, copies only where they pass them
     expect_equal("lane 2 store source", regs.write(lane_address(2, LANE_CFG), 32'h21), OKAY);
     expect_equal("lane 2 update without seeds", regs.write(lane_address(2, LANE_UPDATE), 1), OKAY);
+    expect_equal("lane 2 keeps its seed copy", regs.lane_cfg(2).seed, 31'h1);
     expect_equal("lane 0 seed copy", regs.lane_cfg(0).seed, 31'h81);
     expect_equal("poly to PRBS31", regs.write(REG_POLY, 4), OKAY);
     expect_equal("lane 0 keeps its polynomial", regs.lane_cfg(0).poly, 0);
@@ -352,7 +353,8 @@ module ppg_model_check;
     expect_equal("PRBS lane 0 update with a zero seed", regs.write(lane_address(0, LANE_UPDATE), 0), SLVERR);
     expect_equal("lane 0 constant source", regs.write(lane_address(0, LANE_CFG), 32'h22), OKAY);
     expect_equal("constant lane 0 update with a zero seed", regs.write(lane_address(0, LANE_UPDATE), 0), OKAY);
-    expect_equal("lane 0 zero seed copied", regs.lane_cfg(0).seed, 31'h100);
+    expect_equal("lane 0 keeps its seed copy", regs.lane_cfg(0).seed, 31'h81);
+    expect_equal("lane 0 keeps its polynomial copy", regs.lane_cfg(0).poly, 0);
 
     // error requests
     regs.not_ready[1] = 0;
diff --git a/model/ppg_model_pkg.sv b/model/ppg_model_pkg.sv
index 46762d1..4ef0741 100644
--- a/model/ppg_model_pkg.sv
+++ b/model/ppg_model_pkg.sv
@@ -699,8 +699,12 @@ package ppg_model_pkg;
             if (control[lane][1:0] == 2'd0 && lane != 0 && !seeds_valid)
               return SLVERR;
             update[lane] = data[0];
-            lane_poly[lane] = poly;
-            lane_seed[lane] = source_seed(lane);
+
+            // copies only where they pass a PRBS lane's checks
+            if (!seed_is_zero(int'(poly), 32'(source_seed(lane))) && (lane == 0 || seeds_valid)) begin
+              lane_poly[lane] = poly;
+              lane_seed[lane] = source_seed(lane);
+            end
             pending[lane] = 1;
             update_lane[lane] = 1;
           end
diff --git a/tb/ppg_bench_pkg.sv b/tb/ppg_bench_pkg.sv
index 2a7f4f4..53f6ddc 100644
--- a/tb/ppg_bench_pkg.sv
+++ b/tb/ppg_bench_pkg.sv
@@ -710,6 +710,33 @@ package ppg_bench_pkg;
       return after;
     endfunction
 
+    // The run's words are cfg's, from cfg's latency after the marker on
+    function bit run_matches(int lane, lane_cfg_t cfg);
+      int first;
+      int last;
+      int cycles;
+      codes_t wanted [$];
+      find_run(lane, first, last);
+      if (first < 0 || marker_ns.size() == 0 || latency_cycles < 0)
+        return 0;
+      expected_run(cfg, last - first + 1, wanted);
+      if (compare_words(lane, first, wanted, 0) != 0)
+        return 0;
+      cycles = int'($floor((captured_ns[lane][first] - marker_ns[0]) / period_ns));
+      return cycles == latency_cycles + int'(cfg_adjust(cfg));
+    endfunction
+
+    // A PRBS stuck in one state sends one word for the whole run
+    function bit run_varies(int lane);
+      int first;
+      int last;
+      find_run(lane, first, last);
+      for (int i = first + 1; first >= 0 && i <= last; i++)
+        if (captured[lane][i] !== captured[lane][first])
+          return 1;
+      return 0;
+    endfunction
+
     // The first word follows the start command or the trigger by a fixed delay
     function void check_markers();
       int length;
diff --git a/tb/ppg_tb.sv b/tb/ppg_tb.sv
index 095389f..e830ff0 100644
--- a/tb/ppg_tb.sv
+++ b/tb/ppg_tb.sv
@@ -2272,6 +2272,169 @@ module ppg_tb;
     check_pulses(0);
   endtask
 
+  // TEST: PRBS LANES AND SEEDS THAT AN UPDATE REFUSES
+  // Lanes 0 to 2 update on the constant source while their seeds would be refused, then select PRBS
+  // without an update and reload at their resets. Each must run from the copies of its last update
+  // that passed the seed checks.
+  task automatic test_seed_guard();
+    string against;
+    string stuck;
+    set_seeds(1, 31'h0A5, 3, 4, 5);
+    for (int k = 0; k < 4; k++)
+      configure_lane(k, control_word(0, 0, 0, 1));
+    run_words(20);
+
+    // SEED1 zero over the PRBS7 length, SEED2 not
+    set_seeds(4, 31'h100, 5, 23, 1000);
+    sb.check(seed_is_zero(0, 32'(sb.regs.seed[1])) && !seed_is_zero(0, 32'(sb.regs.seed[2])),
+             $sformatf("jump seeds %08h and %08h do not suit the test", sb.regs.seed[1], sb.regs.seed[2]));
+    configure_lane(3, control_word(2, 1, 0, 1));
+
+    reg_write(REG_POLY, 0);
+    for (int k = 0; k < 3; k++)
+      configure_lane(k, control_word(2, 1, 0, 1));
+    for (int k = 0; k < 4; k++) begin
+      reg_write(lane_address(k, LANE_CFG), 32'(control_word(0, 0, 0, 1)));
+      reg_write(lane_address(k, LANE_UPDATE), 32'(!sb.regs.update[k]));
+    end
+    for (int k = 0; k < 4; k++)
+      reset_lane(k);
+    run_words(40);
+    for (int k = 0; k < 4; k++) begin
+      against = "differs from";
+      stuck = "one word throughout";
+      if (sb.run_matches(k, sb.run_cfg[k]))
+        against = "matches";
+      if (sb.run_varies(k))
+        stuck = "not stuck";
+      $display("- lane %0d: polynomial %0d, seed %08h, run %s the model, %s", k, sb.run_cfg[k].poly,
+               sb.run_cfg[k].seed, against, stuck);
+      sb.check(sb.run_matches(k, sb.run_cfg[k]) && sb.run_varies(k), "seed guard: PRBS lane stuck or off the model");
+    end
+  endtask
+
+  // TEST: UPDATE AT THE FIRST WORD AS THE ONE-WORD ADJUSTMENT TURNS OFF
+  // Lane 0 goes from adjustment on and rotation 93 to adjustment off and rotation 20. The trigger
+  // moves one cycle a try, so the update is accepted from a few edges after the marker of w_0 to a
+  // few before it, and in one try its shadow load meets the read of w_0.
+  localparam int FIRST_TRIES = 9;
+
+  task automatic test_first_update();
+    lane_cfg_t old_cfg;
+    lane_cfg_t new_cfg;
+    realtime update_ns;
+    int apart [FIRST_TRIES];
+    bit old_run;
+    bit new_run;
+    int olds;
+    int news;
+    string verdict;
+    set_seeds(4, random_seed(4), 1, 2, 3);
+    configure_lane(0, control_word(0, 0, 0, 1, 0, 0, 1), 93);
+    run_words(20);
+    olds = 0;
+    news = 0;
+    for (int offset = 0; offset < FIRST_TRIES; offset++) begin
+      reg_write(lane_address(0, LANE_CFG), 32'(control_word(0, 0, 0, 1, 0, 0, 1)));
+      reg_write(lane_address(0, LANE_ROTATE), 93);
+      toggle_update(0);
+      old_cfg = sb.shadow[0];
+      reg_write(lane_address(0, LANE_CFG), 32'(control_word(0, 0, 0, 1)));
+      reg_write(REG_RUN_CMD, RUN_ARM);
+      sb.begin_capture();
+      fork
+        trigger_after_write(offset);
+      join_none
+      reg_write(lane_address(0, LANE_ROTATE), 20);
+      reg_write(lane_address(0, LANE_UPDATE), 32'(!sb.regs.update[0]));
+      update_ns = accept_edge_ns();
+      new_cfg = sb.shadow[0];
+      sb.regs.trigger();
+      wait_core(30);
+      stop_run();
+      wait_update(0);
+      apart[offset] = 99;
+      if (sb.marker_ns.size() > 0)
+        apart[offset] = int'($floor((update_ns - sb.marker_ns[0]) / period_ns + 0.5));
+      old_run = sb.run_matches(0, old_cfg);
+      new_run = sb.run_matches(0, new_cfg);
+      olds += int'(old_run);
+      news += int'(new_run);
+      verdict = "split";
+      if (old_run)
+        verdict = "old";
+      else if (new_run)
+        verdict = "new";
+      $display("- update accepted %0d edges after the marker of w_0: %s run", apart[offset], verdict);
+      sb.check(old_run || new_run, "first-word update: run split between old and new settings");
+      sb.check_markers();
+      void'(sb.check_lane_either(0, new_cfg));
+      for (int k = 1; k < 4; k++)
+        sb.check_lane(k);
+
+      // The update must have reached the shadows.
+      run_words(12);
+    end
+    sb.check(apart[FIRST_TRIES - 1] <= -3 && apart[0] >= 3 && olds > 0 && news > 0,
+             $sformatf("updates %0d to %0d edges after the marker, %0d old and %0d new runs, so the tries miss w_0",
+                       apart[FIRST_TRIES - 1], apart[0], olds, news));
+  endtask
+
+  // TEST: COMMAND RESPONSES ON THE DIVIDED CLOCK
+  // Edges counted from the clk_axi edge that takes a command's address and data to axi_bvalid,
+  // as the chip is timed, with clk_axi rising with clk_core
+  localparam int STORE_RESPONSE_EDGES = 8;
+  localparam int RUN_RESPONSE_EDGES = 6;
+
+  // sampled mid-cycle, ahead of the clk_axi edge
+  int write_taken_cycle;
+
+  always @(negedge clk_core)
+    if (clk_axi_out === 1'b0 && axi_awvalid && axi_awready && axi_wvalid && axi_wready)
+      write_taken_cycle = core_count + 1;
+
+  task automatic command_edges(logic [11:0] address, logic [31:0] data, output int edges);
+    int responses;
+    write_taken_cycle = -1;
+    responses = response_cycles.size();
+    reg_write(address, data);
+    sb.check(write_taken_cycle > 0 && response_cycles.size() == responses + 1,
+             $sformatf("write %03h = %08h: address and data not taken at one clk_axi edge", address, data));
+    edges = response_cycles[$] - write_taken_cycle;
+    $display("- write %03h = %08h answered %0d clk_core edges after its clk_axi edge", address, data, edges);
+  endtask
+
+  task automatic test_divided_clock();
+    int edges;
+    stage_word(random_word());
+    for (int i = 0; i < 3; i++) begin
+      command_edges(REG_STORE_CMD, 32'h8000_0000 | 32'(120 + i), edges);
+      sb.check(edges == STORE_RESPONSE_EDGES, "divided clock: STORE_CMD response off the chip's cycle");
+    end
+    set_loop(120, 122);
+    configure_lane(0, control_word(1));
+
+    // start, stop, arm and stop
+    sb.begin_capture();
+    command_edges(REG_RUN_CMD, RUN_START, edges);
+    sb.begin_ns = accept_edge_ns();
+    sb.check(edges == RUN_RESPONSE_EDGES, "divided clock: RUN_CMD response off the chip's cycle");
+    wait_core(30);
+    command_edges(REG_RUN_CMD, RUN_STOP, edges);
+    sb.stop_ns = accept_edge_ns();
+    sb.check(edges == RUN_RESPONSE_EDGES, "divided clock: RUN_CMD response off the chip's cycle");
+    wait_core(DRAIN_CYCLES);
+    sb.check_lanes();
+    command_edges(REG_RUN_CMD, RUN_ARM, edges);
+    sb.check(edges == RUN_RESPONSE_EDGES, "divided clock: RUN_CMD response off the chip's cycle");
+    command_edges(REG_RUN_CMD, RUN_STOP, edges);
+    sb.check(edges == RUN_RESPONSE_EDGES, "divided clock: RUN_CMD response off the chip's cycle");
+    check_status();
+    reg_write(REG_STORE_CMD, 121);
+    for (int n = 0; n < 6; n++)
+      reg_expect(REG_STAGE0 + 12'(4 * n));
+  endtask
+
   // MAIN
   // The run errors holds every error test, each after its own full reset, and the run markers every
   // marker test. A run may name several, with commas between them.
@@ -2418,6 +2581,9 @@ module ppg_tb;
         "marker_loops": test_marker_loops();
         "marker_writes": test_marker_writes();
         "marker_resets": test_marker_resets();
+        "seed_guard": test_seed_guard();
+        "first_update": test_first_update();
+        "divided_clock": test_divided_clock();
         default: sb.check(0, $sformatf("unknown test %s", test_name));
       endcase
     end
diff --git a/tb/runs.txt b/tb/runs.txt
index 9d1e4ff..310e9ac 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=reset_axi
 +test=reset_wclk
 +test=phase
-+test=errors,markers
++test=errors,markers,seed_guard,first_update,divided_clock
