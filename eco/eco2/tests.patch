diff --git a/model/ppg_model_check.sv b/model/ppg_model_check.sv
index d9253e5..57a7efd 100644
--- a/model/ppg_model_check.sv
+++ b/model/ppg_model_check.sv
@@ -367,8 +367,19 @@ module ppg_model_check;
     expect_equal("error while an update is pending", regs.write(lane_address(1, LANE_ERROR), 0), OKAY);
     regs.not_ready[2] = 1;
     expect_equal("error while not ready", regs.write(lane_address(2, LANE_ERROR), 1), SLVERR);
+
+    // marker once, lane 0's ERROR bit 1
+    regs.not_ready[0] = 1;
+    expect_equal("marker once while lane 0 is not ready", regs.write(lane_address(0, LANE_ERROR), 2), OKAY);
+    expect_equal("marker once read", regs.read(lane_address(0, LANE_ERROR), lane_status).data, 2);
+    expect_equal("refused error keeps marker once", regs.write(lane_address(0, LANE_ERROR), 1), SLVERR);
+    expect_equal("marker once kept", regs.marker_once, 1);
+    expect_equal("bit 1 of lane 3", regs.write(lane_address(3, LANE_ERROR), 2), OKAY);
+    expect_equal("bit 1 of lane 3 reads zero", regs.read(lane_address(3, LANE_ERROR), lane_status).data, 0);
+    expect_equal("lane 3 leaves marker once", regs.marker_once, 1);
     regs.reset_core();
     expect_equal("error bit reset", regs.error[1], 0);
+    expect_equal("marker once reset", regs.marker_once, 0);
   endtask
 
   initial begin
diff --git a/model/ppg_model_pkg.sv b/model/ppg_model_pkg.sv
index a3435e4..46762d1 100644
--- a/model/ppg_model_pkg.sv
+++ b/model/ppg_model_pkg.sv
@@ -464,6 +464,7 @@ package ppg_model_pkg;
     logic [29:0] coef [4];
     bit          update [4];
     bit          error [4];        // ERROR request bits
+    bit          marker_once;      // lane 0's ERROR bit 1
     logic [2:0]  lane_poly [4];    // copies taken at an accepted update
     logic [30:0] lane_seed [4];
 
@@ -513,6 +514,7 @@ package ppg_model_pkg;
         error_pending[k] = 0;
         not_ready[k] = 1;
       end
+      marker_once = 0;
       running = 0;
       armed = 0;
       jump_busy = 0;
@@ -612,7 +614,7 @@ package ppg_model_pkg;
           LANE_STEP: result.data = 32'(step[lane]);
           LANE_COEF: result.data = 32'(coef[lane]);
           LANE_UPDATE: result.data = 32'(update[lane]);
-          LANE_ERROR: result.data = 32'(error[lane]);
+          LANE_ERROR: result.data = {30'd0, lane == 0 && marker_once, error[lane]};
           default: result.data = lane_status[lane];
         endcase
         return result;
@@ -677,13 +679,15 @@ package ppg_model_pkg;
             coef[lane] = data[29:0] & coef_mask();
           end
           LANE_ERROR: begin
-            if (data[0] == error[lane])
-              return OKAY;
-            if (not_ready[lane] || error_pending[lane])
-              return SLVERR;
-            error[lane] = data[0];
-            error_pending[lane] = 1;
-            error_lane[lane] = 1;
+            if (data[0] != error[lane]) begin
+              if (not_ready[lane] || error_pending[lane])
+                return SLVERR;
+              error[lane] = data[0];
+              error_pending[lane] = 1;
+              error_lane[lane] = 1;
+            end
+            if (lane == 0)
+              marker_once = data[1];
           end
           default: begin
             if (data[0] == update[lane])
diff --git a/tb/ppg_axi_master.sv b/tb/ppg_axi_master.sv
index aa9b2e9..64210d7 100644
--- a/tb/ppg_axi_master.sv
+++ b/tb/ppg_axi_master.sv
@@ -189,11 +189,17 @@ module ppg_axi_master (
     end
   endtask
 
-  // Two writes to one address back to back: the second is presented in the
-  // cycle after the first is taken, and bready stays high for both responses.
+  // Two writes back to back: the second is presented in the cycle after the
+  // first is taken, and bready stays high for both responses.
   task automatic write_pair(input logic [11:0] address, input logic [31:0] first_data,
                             input logic [31:0] second_data, output logic [1:0] first_resp,
                             output logic [1:0] second_resp);
+    write_two(address, first_data, address, second_data, first_resp, second_resp);
+  endtask
+
+  task automatic write_two(input logic [11:0] address, input logic [31:0] first_data,
+                           input logic [11:0] second_address, input logic [31:0] second_data,
+                           output logic [1:0] first_resp, output logic [1:0] second_resp);
     bit address_done;
     bit data_done;
     bit address_now;
@@ -246,6 +252,7 @@ module ppg_axi_master (
         data_done = 0;
         if (taken == 1) begin
           awvalid = 1;
+          awaddr = second_address;
           wvalid = 1;
           wdata = second_data;
         end
diff --git a/tb/ppg_bench_pkg.sv b/tb/ppg_bench_pkg.sv
index 4ad8307..2a7f4f4 100644
--- a/tb/ppg_bench_pkg.sv
+++ b/tb/ppg_bench_pkg.sv
@@ -70,6 +70,13 @@ package ppg_bench_pkg;
     bit captured_fclk_high [4][$]; // tx_fclk high a quarter cycle after tx_wclk rose
     int marker_cycle [$];
     realtime marker_ns [$];
+
+    // marker once at the start of the capture and its changes, by clk_core edge
+    int core_cycle;
+    bit marker_now;
+    bit marker_first;
+    int marker_change_cycle [$];
+    bit marker_change_value [$];
     codes_t last_run [4][$];
     int matched [4];
     realtime last_first_ns [4];
@@ -114,6 +121,7 @@ package ppg_bench_pkg;
 
     function void reset_core();
       regs.reset_core();
+      note_marker(core_cycle);
       for (int k = 0; k < 4; k++) begin
         shadow[k] = regs.lane_cfg(k);
         waiting[k] = 1;
@@ -131,6 +139,60 @@ package ppg_bench_pkg;
         end
     endfunction
 
+    // MARKER ONCE
+    function void note_marker(int edge_cycle);
+      if (regs.marker_once == marker_now)
+        return;
+      marker_now = regs.marker_once;
+      if (capturing) begin
+        marker_change_cycle.push_back(edge_cycle);
+        marker_change_value.push_back(marker_now);
+      end
+    endfunction
+
+    // marker once after clk_core edge edge_cycle
+    function bit marker_once_after(int edge_cycle);
+      bit value;
+      value = marker_first;
+      foreach (marker_change_cycle[c])
+        if (marker_change_cycle[c] <= edge_cycle)
+          value = marker_change_value[c];
+      return value;
+    endfunction
+
+    // A pass other than the first is marked when marker once is 0 in the
+    // cycle that begins three edges before the pass reaches the broadcast.
+    function bit pass_marked(int pass);
+      if (pass == 0)
+        return 1;
+      return !marker_once_after(marker_cycle[0] + pass * run_loop_length() - 3);
+    endfunction
+
+    function int marked_passes(int words);
+      int count;
+      count = 0;
+      for (int pass = 0; pass * run_loop_length() < words; pass++)
+        count += int'(pass_marked(pass));
+      return count;
+    endfunction
+
+    function bit marker_at(int edge_cycle);
+      foreach (marker_cycle[i])
+        if (marker_cycle[i] == edge_cycle)
+          return 1;
+      return 0;
+    endfunction
+
+    // pulses of marker_out, a run of high cycles counting once
+    function int marker_pulses();
+      int count;
+      count = 0;
+      foreach (marker_cycle[i])
+        if (i == 0 || marker_cycle[i] != marker_cycle[i - 1] + 1)
+          count++;
+      return count;
+    endfunction
+
     // A request met by a reset of its lane is inserted before the reset or dropped.
     function void meet_reset(int lane);
       foreach (error_reset_ns[lane][e])
@@ -356,6 +418,10 @@ package ppg_bench_pkg;
       end
       marker_cycle.delete();
       marker_ns.delete();
+      marker_first = regs.marker_once;
+      marker_now = regs.marker_once;
+      marker_change_cycle.delete();
+      marker_change_value.delete();
       begin_ns = 0;
       begin_by_trigger = 0;
       stop_ns = 0;
@@ -545,9 +611,9 @@ package ppg_bench_pkg;
         check_cut(lane, last);
       end else if (marker_ns.size() > 0) begin
         check_length(lane, words);
-        check(words > (marker_ns.size() - 1) * run_loop_length() && words <= marker_ns.size() * run_loop_length(),
-              $sformatf("lane %0d: %0d run words against %0d loop-start markers of loop length %0d", lane, words,
-                        marker_ns.size(), run_loop_length()));
+        check(marker_ns.size() == marked_passes(words),
+              $sformatf("lane %0d: %0d run words of loop length %0d against %0d markers, want %0d", lane, words,
+                        run_loop_length(), marker_ns.size(), marked_passes(words)));
       end
 
       if (marker_ns.size() > 0) begin
@@ -659,9 +725,15 @@ package ppg_bench_pkg;
         check(cycles == begin_latency[kind], $sformatf("first marker %0d cycles after the %s, earlier %0d", cycles,
                                                        begin_by_trigger ? "trigger" : "start", begin_latency[kind]));
       end
+      if (marker_cycle.size() == 0)
+        return;
       for (int i = 1; i < marker_cycle.size(); i++)
-        check(marker_cycle[i] - marker_cycle[i - 1] == length,
-              $sformatf("markers %0d cycles apart, loop length %0d", marker_cycle[i] - marker_cycle[i - 1], length));
+        check((marker_cycle[i] - marker_cycle[0]) % length == 0,
+              $sformatf("marker %0d cycles after the first, loop length %0d", marker_cycle[i] - marker_cycle[0], length));
+      for (int pass = 1; pass * length <= marker_cycle[$] - marker_cycle[0]; pass++)
+        check(pass_marked(pass) == marker_at(marker_cycle[0] + pass * length),
+              $sformatf("pass %0d of loop length %0d %s, marker once %0d", pass, length,
+                        pass_marked(pass) ? "not marked" : "marked", !pass_marked(pass)));
     endfunction
 
     function void check_lanes();
diff --git a/tb/ppg_tb.sv b/tb/ppg_tb.sv
index e9d35b9..095389f 100644
--- a/tb/ppg_tb.sv
+++ b/tb/ppg_tb.sv
@@ -213,13 +213,18 @@ module ppg_tb;
   always @(posedge clk_core) begin
     core_count++;
     core_rise_ns = $realtime;
+    if (sb != null)
+      sb.core_cycle = core_count;
   end
 
   // A write acts at the clk_core edge at which axi_bvalid rises for it
   realtime response_edge_ns;
+  int response_cycles [$];
 
-  always @(posedge axi_bvalid)
+  always @(posedge axi_bvalid) begin
     response_edge_ns = core_rise_ns;
+    response_cycles.push_back(core_count);
+  end
 
   always @(negedge clk_core) begin
     if (sb != null && sb.capturing && marker_out === 1'b1) begin
@@ -347,6 +352,7 @@ module ppg_tb;
     axi_write(address, data, strobe, got);
     sb.judge_write(address, data, strobe, want, got);
     sb.note_errors(response_edge_ns);
+    sb.note_marker(response_cycles[$]);
   endtask
 
   task automatic reg_expect(logic [11:0] address);
@@ -1587,7 +1593,7 @@ module ppg_tb;
 
   // ERROR REQUESTS
   task automatic request_error(int lane);
-    reg_write(lane_address(lane, LANE_ERROR), 32'(!sb.regs.error[lane]));
+    reg_write(lane_address(lane, LANE_ERROR), {30'd0, lane == 0 && sb.regs.marker_once, !sb.regs.error[lane]});
   endtask
 
   task automatic wait_error(int lane);
@@ -2011,10 +2017,267 @@ module ppg_tb;
     sb.check(sb.error_count[2] == 1, $sformatf("lane 2: %0d errors, want 1", sb.error_count[2]));
   endtask
 
+  // MARKER ONCE
+  // Lane 0's ERROR bit 1, written with bit 0 as it stands, so no error is requested
+  task automatic set_marker_once(bit once);
+    reg_write(lane_address(0, LANE_ERROR), {30'd0, once, sb.regs.error[0]});
+  endtask
+
+  // Two writes back to back. Marker once changes at the response edge of the write that changes it.
+  task automatic write_two(logic [11:0] first_address, logic [31:0] first_data, logic [11:0] second_address,
+                           logic [31:0] second_data);
+    logic [1:0] want [2];
+    logic [1:0] got [2];
+    int responses;
+    bit first_changed;
+    first_changed = sb.regs.marker_once;
+    want[0] = sb.model_write(first_address, first_data, 4'hF);
+    first_changed ^= sb.regs.marker_once;
+    want[1] = sb.model_write(second_address, second_data, 4'hF);
+    responses = response_cycles.size();
+    u_axi.write_two(first_address, first_data, second_address, second_data, got[0], got[1]);
+    sb.judge_write(first_address, first_data, 4'hF, want[0], got[0]);
+    sb.judge_write(second_address, second_data, 4'hF, want[1], got[1]);
+    sb.check(response_cycles.size() == responses + 2, "two writes back to back, not two responses");
+    sb.note_marker(first_changed ? response_cycles[$-1] : response_cycles[$]);
+  endtask
+
+  // Pulses and high cycles of the last run, where marker once stayed as it was
+  task automatic check_pulses(bit once);
+    int words;
+    int pulses;
+    int high;
+    int length;
+    words = sb.run_words;
+    length = sb.run_loop_length();
+    pulses = sb.marker_pulses();
+    high = sb.marker_cycle.size();
+    if (once)
+      sb.check(pulses == 1 && high == 1, $sformatf("marker once: %0d pulses, %0d cycles high", pulses, high));
+    else if (length == 1)
+      sb.check(pulses == 1 && high == words, $sformatf("loop of one word: %0d pulses, %0d cycles high in %0d words",
+                                                       pulses, high, words));
+    else
+      sb.check(pulses == (words + length - 1) / length && high == pulses,
+               $sformatf("loop of %0d words: %0d pulses, %0d cycles high in %0d words", length, pulses, high, words));
+    $display("- loop of %0d words, marker once %0d: %0d pulses, %0d cycles high in %0d words", length, once, pulses,
+             high, words);
+  endtask
+
+  task automatic configure_marker_lanes();
+    fill_store(60, 5);
+    configure_lane(0, control_word(1));
+    configure_lane(1, control_word(2, 1));
+    configure_lane(2, control_word(1, 0, 0, 1));
+    configure_lane(3, control_word(2, 3));
+  endtask
+
+  // TEST: ONE-WORD AND SHORT LOOPS IN BOTH SETTINGS
+  task automatic test_marker_loops();
+    int lengths [3] = '{1, 2, 5};
+    configure_marker_lanes();
+    foreach (lengths[l]) begin
+      set_loop(60, 60 + lengths[l] - 1);
+      for (int once = 0; once < 2; once++) begin
+        set_marker_once(1'(once));
+        reg_expect(lane_address(0, LANE_ERROR));
+        run_words(24);
+        check_pulses(1'(once));
+      end
+    end
+
+    // armed and triggered, and bit 1 of the other lanes reserved
+    set_loop(60, 60);
+    reg_write(REG_RUN_CMD, RUN_ARM);
+    sb.begin_capture();
+    pulse_trigger();
+    sb.regs.trigger();
+    wait_core(20);
+    stop_run();
+    sb.check_lanes();
+    check_pulses(1);
+
+    // an error request on lane 0 keeps marker once
+    request_error(0);
+    reg_expect(lane_address(0, LANE_ERROR));
+    run_words(20);
+    check_pulses(1);
+    sb.check(sb.error_count[0] == 1, $sformatf("lane 0: %0d errors, want 1", sb.error_count[0]));
+    for (int k = 1; k < 4; k++)
+      reg_write(lane_address(k, LANE_ERROR), {30'd0, 1'b1, sb.regs.error[k]});
+    check_registers();
+    set_marker_once(0);
+    reg_expect(lane_address(0, LANE_ERROR));
+  endtask
+
+  // TEST: WRITES IN MID-RUN AND AT START, TRIGGER AND STOP
+  task automatic test_marker_writes();
+    int apart [8];
+    int changed;
+    int met;
+    realtime write_ns;
+    configure_marker_lanes();
+
+    // mid-run, both ways, on a loop of one word and of three
+    for (int length = 1; length <= 3; length += 2) begin
+      set_loop(60, 60 + length - 1);
+      set_marker_once(0);
+      start_run();
+      wait_core(20);
+      set_marker_once(1);
+      wait_core(20);
+      set_marker_once(0);
+      wait_core(20);
+      stop_run();
+      sb.check_lanes();
+      sb.check(sb.marker_pulses() == ((length == 1) ? 2 : sb.marker_cycle.size()),
+               $sformatf("loop of %0d words: %0d pulses in %0d high cycles", length, sb.marker_pulses(),
+                         sb.marker_cycle.size()));
+      reg_expect(lane_address(0, LANE_ERROR));
+    end
+
+    // start and a write back to back, either way round
+    set_loop(60, 60);
+    sb.begin_capture();
+    write_two(REG_RUN_CMD, RUN_START, lane_address(0, LANE_ERROR), 32'h2);
+    wait_core(20);
+    stop_run();
+    sb.check_lanes();
+    sb.begin_capture();
+    write_two(lane_address(0, LANE_ERROR), 32'h0, REG_RUN_CMD, RUN_START);
+    wait_core(20);
+    stop_run();
+    sb.check_lanes();
+    check_pulses(0);
+
+    // stop and a write back to back, either way round
+    for (int once = 0; once < 2; once++) begin
+      start_run();
+      wait_core(20);
+      if (once == 0)
+        write_two(lane_address(0, LANE_ERROR), 32'h2, REG_RUN_CMD, RUN_STOP);
+      else
+        write_two(REG_RUN_CMD, RUN_STOP, lane_address(0, LANE_ERROR), 32'h0);
+      wait_core(DRAIN_CYCLES);
+      sb.check_lanes();
+      check_status();
+    end
+
+    // The trigger moves one cycle a try across the write's response edge.
+    changed = 0;
+    met = 0;
+    for (int offset = 0; offset < 8; offset++) begin
+      reg_write(REG_RUN_CMD, RUN_ARM);
+      sb.begin_capture();
+      fork
+        trigger_after_write(offset);
+      join_none
+      set_marker_once(1'(offset % 2 == 0));
+      write_ns = response_edge_ns;
+      sb.regs.trigger();
+      wait_core(20);
+      apart[offset] = int'($floor((write_ns - sb.begin_ns) / period_ns + 0.5));
+      stop_run();
+      sb.check_lanes();
+      changed += int'(sb.pass_marked(1) == (offset % 2 == 1));
+      met += int'(apart[offset] == 0);
+    end
+    $display("- marker once written %0d to %0d cycles after the trigger, %0d of 8 runs changed from w_1", apart[7],
+             apart[0], changed);
+    sb.check(apart[0] > 0 && apart[7] < 0 && met == 1,
+             $sformatf("write response edges %0d to %0d cycles after the trigger", apart[7], apart[0]));
+
+    set_marker_once(1);
+    stop_against_trigger();
+  endtask
+
+  // TEST: EACH RESET ALONE IN MID-RUN, AND A WRITE IN THE FIRST CYCLE AFTER IT
+  task automatic write_marker_on_release(ref logic reset_n, input bit core, input bit once);
+    realtime assert_ns;
+    realtime release_ns;
+    fork
+      pulse_reset(reset_n, assert_ns, release_ns);
+      begin
+        @(negedge reset_n);
+        if (core)
+          model_core_reset();
+        wait (reset_n === 1'b1);
+        set_marker_once(once);
+        sb.check(u_axi.accepted_ns > release_ns && u_axi.accepted_ns < release_ns + 12.0 * period_ns,
+                 $sformatf("first write %0.3f ns after the release", u_axi.accepted_ns - release_ns));
+      end
+    join
+  endtask
+
+  task automatic test_marker_resets();
+    logic [31:0] status;
+    realtime cut_ns;
+    configure_marker_lanes();
+    set_loop(60, 60);
+
+    // rst_core_n clears the bit, and a write right after the release sets it again
+    set_marker_once(1);
+    start_run();
+    wait_core(30);
+    cut_ns = $realtime;
+    write_marker_on_release(rst_core_n, 1, 1);
+    sb.cut_ns = '{default: cut_ns};
+    sb.cut_cycles = '{default: 6};
+    stop_run();
+    sb.check_lanes();
+    for (int k = 0; k < 4; k++)
+      wait_lane_ready(k);
+    check_registers();
+    configure_marker_lanes();
+    set_loop(60, 61);
+    run_words(20);
+    check_pulses(1);
+
+    // rst_axi_n alone keeps the bit and the run's marker
+    set_loop(60, 60);
+    start_run();
+    wait_core(30);
+    write_marker_on_release(rst_axi_n, 0, 0);
+    wait_core(20);
+    stop_run();
+    sb.check_lanes();
+    check_registers();
+
+    // rst_wclk0_n alone: the bit is written in lane 0's reset and right after it
+    start_run();
+    wait_core(30);
+    #(0.29 * period_ns);
+    rst_wclk_n[0] = 0;
+    sb.meet_reset(0);
+    sb.cut_ns[0] = $realtime;
+    sb.cut_cycles[0] = 3;
+    wait_core(16);
+    sb.regs.not_ready[0] = 1;
+    set_marker_once(1);
+    reg_expect(lane_address(0, LANE_ERROR));
+    #(0.41 * period_ns);
+    rst_wclk_n[0] = 1;
+    sb.release_ns[0] = $realtime;
+    set_marker_once(0);
+    poll_lane(0, 1, status);
+    sb.regs.not_ready[0] = 0;
+    sb.shadow[0] = sb.regs.lane_cfg(0);
+    sb.waiting[0] = 1;
+    wait_core(20);
+    stop_run();
+    sb.check_lanes();
+    check_status();
+    check_registers();
+    run_words(20);
+    check_pulses(0);
+  endtask
+
   // MAIN
-  // The run errors holds every error test, each after its own full reset.
+  // The run errors holds every error test, each after its own full reset, and the run markers every
+  // marker test. A run may name several, with commas between them.
   localparam string ERROR_TESTS [8] = '{"error_sources", "error_idle", "error_refused", "error_update",
                                         "error_release", "error_resets", "error_axi_reset", "error_lane_reset"};
+  localparam string MARKER_TESTS [3] = '{"marker_loops", "marker_writes", "marker_resets"};
 
   function automatic void set_phases(string name);
     case (name)
@@ -2074,15 +2337,29 @@ module ppg_tb;
 
   initial begin
     string tests [$];
+    string names;
+    string name;
+    int split;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 0.857;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    if (test_name == "errors")
-      foreach (ERROR_TESTS[t])
-        tests.push_back(ERROR_TESTS[t]);
-    else
-      tests.push_back(test_name);
+    names = test_name;
+    while (names.len() > 0) begin
+      split = 0;
+      while (split < names.len() && names[split] != ",")
+        split++;
+      name = names.substr(0, split - 1);
+      names = (split < names.len()) ? names.substr(split + 1, names.len() - 1) : "";
+      if (name == "errors")
+        foreach (ERROR_TESTS[t])
+          tests.push_back(ERROR_TESTS[t]);
+      else if (name == "markers")
+        foreach (MARKER_TESTS[t])
+          tests.push_back(MARKER_TESTS[t]);
+      else
+        tests.push_back(name);
+    end
     period_ps = int'(period_ns * 1000.0);
     high_ps = period_ps / 2;
     earlier_checks = 0;
@@ -2138,6 +2415,9 @@ module ppg_tb;
         "error_resets": test_error_resets();
         "error_axi_reset": test_error_axi_reset();
         "error_lane_reset": test_error_lane_reset();
+        "marker_loops": test_marker_loops();
+        "marker_writes": test_marker_writes();
+        "marker_resets": test_marker_resets();
         default: sb.check(0, $sformatf("unknown test %s", test_name));
       endcase
     end
diff --git a/tb/runs.txt b/tb/runs.txt
index 8dff407..9d1e4ff 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,4 +9,4 @@
 +test=reset_axi
 +test=reset_wclk
 +test=phase
-+test=errors
++test=errors,markers
