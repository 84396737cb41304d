`timescale 1ns / 1ps

package ppg_bench_pkg;

  import ppg_model_pkg::*;

  // Bench state and every check that takes no time. The module's timed tasks
  // stay small because Verilator inlines them at each call site.
  class scoreboard;
    string test_name;
    real period_ns;
    int checks;
    int failures;
    int taps;
    register_model regs;

    // lane configuration as the lanes hold it
    lane_cfg_t shadow [4];
    lane_cfg_t run_cfg [4];        // shadow at the current run's first word
    logic [9:0] run_loop_start;    // loop registers of the current run
    logic [9:0] run_loop_end;
    bit waiting [4];
    bit slip_expected [4];
    int distance [4];
    int latency_cycles;            // marker to first code word, without adjustment
    realtime cut_ns [4];           // lane reset during the run, 0 for none
    int cut_cycles [4];            // tx_wclk edges within which the reset idles the lane
    realtime release_ns [4];       // end of the lane's own reset, 0 for rst_core_n
    realtime begin_ns;             // clk_core edge that took the start command or trigger
    bit begin_by_trigger;
    realtime stop_ns;              // clk_core edge that took the stop command
    int run_words;                 // code words of every lane that the run did not cut
    int begin_latency [2];         // start command, trigger to the first marker
    int drain_words [2];           // run words beyond the cycles from begin to stop

    // captured words, markers and the last checked run
    bit capturing;
    codes_t captured [4][$];
    realtime captured_ns [4][$];
    int captured_cycle [4][$];
    bit captured_fclk [4][$];      // tx_fclk rose for the word
    bit captured_fclk_high [4][$]; // tx_fclk high a quarter cycle after tx_wclk rose
    int marker_cycle [$];
    realtime marker_ns [$];
    codes_t last_run [4][$];
    int matched [4];
    realtime last_first_ns [4];
    realtime last_marker_ns;

    function new(string test_name, real period_ns);
      this.test_name = test_name;
      this.period_ns = period_ns;
      checks = 0;
      failures = 0;
      taps = 4;
      latency_cycles = -1;
      capturing = 0;
      begin_latency = '{-1, -1};
      drain_words = '{-1000, -1000};
      foreach (distance[k]) begin
        distance[k] = -1;
        cut_ns[k] = 0;
        waiting[k] = 1;
        slip_expected[k] = 0;
        matched[k] = 0;
      end
    endfunction

    function void check(bit ok, string message);
      checks++;
      if (!ok) begin
        failures++;
        if (failures <= 60)
          $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
      end
    endfunction

    // REGISTER FILE
    function void start_model(int taps);
      this.taps = taps;
      regs = new(taps);
      for (int k = 0; k < 4; k++)
        shadow[k] = regs.lane_cfg(k);
    endfunction

    function void reset_core();
      regs.reset_core();
      for (int k = 0; k < 4; k++) begin
        shadow[k] = regs.lane_cfg(k);
        waiting[k] = 1;
        slip_expected[k] = 0;
      end
    endfunction

    // Expected response of a write, applied to the model
    function logic [1:0] model_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [1:0] want;
      want = regs.write(address, data, strobe);
      foreach (regs.update_lane[k])
        if (regs.update_lane[k])
          shadow[k] = regs.lane_cfg(k);
      return want;
    endfunction

    function void judge_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want,
                              logic [1:0] got);
      check(got === want, $sformatf("write %03h = %08h strobe %h: response %0d, want %0d", address, data, strobe,
                                    got, want));
    endfunction

    function void judge_read(logic [11:0] address, logic [31:0] data, logic [1:0] resp);
      logic [31:0] no_status [4];
      access_t want;
      foreach (no_status[k])
        no_status[k] = 0;
      want = regs.read(address, no_status);
      check(resp === want.resp, $sformatf("read %03h: response %0d, want %0d", address, resp, want.resp));
      if (want.resp == OKAY && resp === OKAY)
        check(data === want.data, $sformatf("read %03h: %08h, want %08h", address, data, want.data));
    endfunction

    function void judge_lane_status(int lane, logic [31:0] status, logic [1:0] resp);
      check(resp === OKAY, $sformatf("lane %0d status read: response %0d", lane, resp));
      check(status[0] == regs.pending[lane], $sformatf("lane %0d update pending %0d", lane, status[0]));
      check(status[1] == regs.not_ready[lane], $sformatf("lane %0d not ready %0d", lane, status[1]));
      check(status[2] == waiting[lane], $sformatf("lane %0d waiting for run %0d, want %0d", lane, status[2],
                                                  waiting[lane]));
      check(status[3] == slip_expected[lane], $sformatf("lane %0d slip %0d, want %0d", lane, status[3],
                                                        slip_expected[lane]));
      check(status[31:7] == 0, $sformatf("lane %0d status reserved bits %08h", lane, status));
      if (regs.not_ready[lane])
        return;
      if (distance[lane] < 0) begin
        distance[lane] = int'(status[6:4]);
        check(distance[lane] >= 1 && distance[lane] <= 3, $sformatf("lane %0d start distance %0d", lane,
                                                                     distance[lane]));
      end else begin
        check(int'(status[6:4]) == distance[lane], $sformatf("lane %0d start distance %0d, was %0d", lane,
                                                              status[6:4], distance[lane]));
      end
    endfunction

    // CAPTURE
    function void begin_capture();
      foreach (captured[k]) begin
        captured[k].delete();
        captured_ns[k].delete();
        captured_cycle[k].delete();
        captured_fclk[k].delete();
        captured_fclk_high[k].delete();
        cut_ns[k] = 0;
        release_ns[k] = 0;
      end
      marker_cycle.delete();
      marker_ns.delete();
      begin_ns = 0;
      begin_by_trigger = 0;
      stop_ns = 0;
      run_words = -1;
      run_cfg = shadow;
      run_loop_start = regs.loop_start;
      run_loop_end = regs.loop_end;
      capturing = 1;
    endfunction

    // For runs started back to back, the words up to the first idle word after
    // the start's clk_core edge, and the markers before that edge, belong to
    // the run before.
    function void drop_earlier_run(realtime start_ns);
      int cut;
      int last;
      int next;
      foreach (captured[k]) begin
        cut = 0;
        while (cut < captured[k].size() && (captured_ns[k][cut] < start_ns || !is_idle(captured[k][cut])))
          cut++;
        last = cut - 1;
        while (last >= 0 && is_idle(captured[k][last]))
          last--;
        next = cut;
        while (next < captured[k].size() && is_idle(captured[k][next]))
          next++;
        check(last >= 0 && next < captured[k].size(), $sformatf("lane %0d: runs started back to back not both seen", k));
        $display("- lane %0d: %0d idle words between runs started back to back", k, next - last - 1);
        repeat (cut) begin
          void'(captured[k].pop_front());
          void'(captured_ns[k].pop_front());
          void'(captured_cycle[k].pop_front());
          void'(captured_fclk[k].pop_front());
          void'(captured_fclk_high[k].pop_front());
        end
      end
      while (marker_ns.size() > 0 && marker_ns[0] < start_ns) begin
        void'(marker_ns.pop_front());
        void'(marker_cycle.pop_front());
      end
      begin_ns = start_ns;
      begin_by_trigger = 0;
      run_cfg = shadow;
    endfunction

    // EXPECTED WORDS
    function int run_loop_length();
      return int'(10'(run_loop_end - run_loop_start)) + 1;
    endfunction

    function word_t run_word(lane_cfg_t cfg, longint index);
      if (cfg_source(cfg) != 1)
        return '0;
      return regs.store[(int'(run_loop_start) + int'(index % run_loop_length())) % STORE_WORDS];
    endfunction

    // A shadow load that lands mid-run applies inversion (kind 1) or the
    // coefficients (kind 2) from input word switch_word on. A run cut by a
    // lane reset still had its next word in the pipeline, which the last
    // word's pre-cursor sees.
    function void expected_run(lane_cfg_t cfg, int words, ref codes_t wanted [$], input int switch_word = -1,
                               input int switch_kind = 0, input lane_cfg_t switch_cfg = DEFAULT_CFG,
                               input bit cut = 0);
      lane_model lane;
      codes_t out;
      lane = new(taps);
      lane.load(cfg);
      wanted.delete();
      for (int i = 0; i <= words; i++) begin
        if (i == switch_word) begin
          if (switch_kind == 1)
            lane.invert = cfg_invert(switch_cfg);
          else
            lane.coef = switch_cfg.coef;
        end
        out = lane.push(i < words || cut, i == 0, run_word(cfg, i));
        if (i > 0)
          wanted.push_back(out);
      end
    endfunction

    function void find_run(int lane, output int first, output int last);
      first = -1;
      last = -1;
      for (int i = 0; i < captured[lane].size(); i++)
        if (!is_idle(captured[lane][i])) begin
          if (first < 0)
            first = i;
          last = i;
        end
    endfunction

    // words that differ from the model, the first one described on request
    function int compare_words(int lane, int first, ref codes_t wanted [$], input bit report);
      int differ;
      int symbol;
      differ = 0;
      foreach (wanted[i]) begin
        if (first + i >= captured[lane].size() || captured[lane][first + i] !== wanted[i]) begin
          if (differ == 0 && report) begin
            if (first + i >= captured[lane].size()) begin
              $display("  lane %0d word %0d of %0d never captured", lane, i, wanted.size());
            end else begin
              symbol = 0;
              while (symbol < SYMBOLS && captured[lane][first + i][7*symbol +: 7] === wanted[i][7*symbol +: 7])
                symbol++;
              $display("  lane %0d word %0d of %0d at %0.3f ns: symbol %0d is %0d, want %0d", lane, i,
                       wanted.size(), captured_ns[lane][first + i], symbol,
                       captured[lane][first + i][7*symbol +: 7], wanted[i][7*symbol +: 7]);
            end
          end
          differ++;
        end
      end
      return differ;
    endfunction

    function int expected_latency(int lane);
      return latency_cycles + int'(cfg_adjust(run_cfg[lane]));
    endfunction

    // RUN CHECKS
    // Words from the first code word on against the model, then idle. For a
    // mid-run update the first word boundary that explains every word is taken
    // and must lie between switch_from and switch_to.
    function void check_lane(int lane, int switch_kind = 0, lane_cfg_t switch_cfg = DEFAULT_CFG,
                             realtime switch_from = 0, realtime switch_to = 0);
      int first;
      int last;
      int words;
      int differ;
      int found;
      int cycles;
      codes_t wanted [$];
      find_run(lane, first, last);
      if (first < 0) begin
        check(0, $sformatf("lane %0d sent no code word in the run", lane));
        return;
      end
      words = last - first + 1;
      found = -1;
      differ = 0;
      if (switch_kind != 0) begin
        for (int j = 1; j < words && found < 0; j++) begin
          expected_run(run_cfg[lane], words, wanted, j, switch_kind, switch_cfg, cut_ns[lane] > 0);
          if (compare_words(lane, first, wanted, 0) == 0)
            found = j;
        end
        check(found > 0, $sformatf("lane %0d: no single word boundary explains the mid-run update", lane));
        if (found > 0)
          check(captured_ns[lane][first + found] >= switch_from && captured_ns[lane][first + found] <= switch_to,
                $sformatf("lane %0d: new setting from %0.3f ns, outside %0.3f to %0.3f ns", lane,
                          captured_ns[lane][first + found], switch_from, switch_to));
      end
      if (found < 0) begin
        expected_run(run_cfg[lane], words, wanted, -1, 0, DEFAULT_CFG, cut_ns[lane] > 0);
        differ = compare_words(lane, first, wanted, 1);
      end
      check(!is_idle(wanted[0]), $sformatf("lane %0d: model's first word is idle, the run cannot be aligned", lane));
      check(differ == 0, $sformatf("lane %0d: %0d of %0d words differ from the model", lane, differ, words));
      matched[lane] = words - differ;
      check(captured[lane].size() - last > 8, $sformatf("lane %0d: fewer than eight idle words after the run", lane));
      for (int i = first; i <= last; i++)
        if (!captured_fclk[lane][i]) begin
          check(0, $sformatf("lane %0d: no tx_fclk edge for the word at %0.3f ns", lane, captured_ns[lane][i]));
          break;
        end

      if (cut_ns[lane] > 0) begin
        check_cut(lane, last);
      end else if (marker_ns.size() > 0) begin
        check_length(lane, words);
        check(words > (marker_ns.size() - 1) * run_loop_length() && words <= marker_ns.size() * run_loop_length(),
              $sformatf("lane %0d: %0d run words against %0d loop-start markers of loop length %0d", lane, words,
                        marker_ns.size(), run_loop_length()));
      end

      if (marker_ns.size() > 0) begin
        cycles = int'($floor((captured_ns[lane][first] - marker_ns[0]) / period_ns));
        if (latency_cycles < 0)
          latency_cycles = cycles - int'(cfg_adjust(run_cfg[lane]));
        check(cycles == expected_latency(lane), $sformatf("lane %0d: first word %0d cycles after the marker, want %0d",
                                                          lane, cycles, expected_latency(lane)));
        last_marker_ns = marker_ns[0];
      end
      last_first_ns[lane] = captured_ns[lane][first];
      last_run[lane].delete();
      for (int i = first; i <= last; i++)
        last_run[lane].push_back(captured[lane][i]);
      if (cut_ns[lane] == 0)
        waiting[lane] = 0;
    endfunction

    // The idle code must stand at the output from the cut_cycles-th tx_wclk edge
    // after the reset on. tx_fclk keeps running through rst_core_n, and a lane's
    // own reset holds it low from three edges after the assertion until the
    // tx_wclk side has left reset.
    function void check_cut(int lane, int last);
      int edges;
      int held_high;
      int stopped;
      int silent;
      edges = 0;
      for (int i = 0; i <= last; i++)
        if (captured_ns[lane][i] > cut_ns[lane])
          edges++;
      check(edges < cut_cycles[lane], $sformatf("lane %0d: code word at tx_wclk edge %0d after its reset at %0.3f ns",
                                                lane, edges, cut_ns[lane]));
      check(captured_ns[lane][last] >= cut_ns[lane] - period_ns,
            $sformatf("lane %0d: went idle at %0.3f ns, before its reset at %0.3f ns", lane, captured_ns[lane][last],
                      cut_ns[lane]));
      held_high = 0;
      stopped = 0;
      silent = 0;
      edges = 0;
      for (int i = last + 1; i < captured[lane].size(); i++) begin
        if (captured_ns[lane][i] > cut_ns[lane])
          edges++;
        if (release_ns[lane] == 0) begin
          if (!captured_fclk[lane][i])
            stopped++;
        end else if (edges > 3 && captured_ns[lane][i] < release_ns[lane]) begin
          if (captured_fclk[lane][i] || captured_fclk_high[lane][i])
            held_high++;
        end else if (captured_ns[lane][i] > release_ns[lane] + 6.0 * period_ns) begin
          if (!captured_fclk[lane][i])
            silent++;
        end
      end
      check(stopped == 0, $sformatf("lane %0d: tx_fclk missed %0d edges in rst_core_n", lane, stopped));
      check(held_high == 0, $sformatf("lane %0d: tx_fclk not held low for %0d cycles of its reset", lane, held_high));
      check(silent == 0, $sformatf("lane %0d: tx_fclk missed %0d edges after its reset", lane, silent));
    endfunction

    // Every lane that the run did not cut sends the same number of words, and
    // the stop leaves the same number of words in flight in every run.
    function void check_length(int lane, int words);
      int kind;
      int extra;
      if (run_words < 0)
        run_words = words;
      check(words == run_words, $sformatf("lane %0d: %0d run words, another lane %0d", lane, words, run_words));
      if (stop_ns == 0 || begin_ns == 0)
        return;
      kind = int'(begin_by_trigger);
      extra = words - int'($floor((stop_ns - begin_ns) / period_ns + 0.5));
      if (drain_words[kind] == -1000)
        drain_words[kind] = extra;
      check(extra == drain_words[kind], $sformatf("lane %0d: %0d words beyond the stop's cycle, earlier %0d", lane,
                                                  extra, drain_words[kind]));
    endfunction

    // A run that met an update of first-word fields takes all of them from
    // before or all from after the update. Returns 1 for after.
    function bit check_lane_either(int lane, lane_cfg_t updated);
      int first;
      int last;
      bit after;
      codes_t wanted [$];
      after = 0;
      find_run(lane, first, last);
      if (first >= 0) begin
        expected_run(run_cfg[lane], last - first + 1, wanted);
        if (compare_words(lane, first, wanted, 0) != 0) begin
          run_cfg[lane] = updated;
          after = 1;
        end
      end
      check_lane(lane);
      return after;
    endfunction

    // The first word follows the start command or the trigger by a fixed delay
    function void check_markers();
      int length;
      int kind;
      int cycles;
      length = run_loop_length();
      check(marker_ns.size() > 0, "no marker in the run");
      if (marker_ns.size() > 0 && begin_ns > 0) begin
        kind = int'(begin_by_trigger);
        cycles = int'($floor((marker_ns[0] - begin_ns) / period_ns + 0.5));
        if (begin_latency[kind] < 0)
          begin_latency[kind] = cycles;
        check(cycles == begin_latency[kind], $sformatf("first marker %0d cycles after the %s, earlier %0d", cycles,
                                                       begin_by_trigger ? "trigger" : "start", begin_latency[kind]));
      end
      for (int i = 1; i < marker_cycle.size(); i++)
        check(marker_cycle[i] - marker_cycle[i - 1] == length,
              $sformatf("markers %0d cycles apart, loop length %0d", marker_cycle[i] - marker_cycle[i - 1], length));
    endfunction

    function void check_lanes();
      check_markers();
      for (int k = 0; k < 4; k++)
        check_lane(k);
    endfunction

    // Lanes idle and no marker over a window with no run
    function void check_idle(int cycles);
      foreach (captured[k]) begin
        check(captured[k].size() >= cycles - 2, $sformatf("lane %0d: %0d words in %0d cycles", k, captured[k].size(),
                                                          cycles));
        for (int i = 0; i < captured[k].size(); i++) begin
          check(is_idle(captured[k][i]), $sformatf("lane %0d: code word at %0.3f ns without a run", k,
                                                   captured_ns[k][i]));
          check(i == 0 || captured_fclk[k][i], $sformatf("lane %0d: no tx_fclk edge at %0.3f ns", k, captured_ns[k][i]));
        end
      end
      check(marker_ns.size() == 0, "marker without a run");
    endfunction

    function bit same_words(int lane, codes_t other [$], int count);
      if (last_run[lane].size() < count || other.size() < count)
        return 0;
      for (int i = 0; i < count; i++)
        if (last_run[lane][i] !== other[i])
          return 0;
      return 1;
    endfunction

    function bit codes_reach(int lane, int code);
      for (int i = 0; i < last_run[lane].size(); i++)
        for (int s = 0; s < SYMBOLS; s++)
          if (code_of(last_run[lane][i], s) == code)
            return 1;
      return 0;
    endfunction

    // DAC edge of the last run's first word, counted from the marker's clk_core edge
    function int nearest_edge(int lane);
      return int'($floor((last_first_ns[lane] - last_marker_ns) / period_ns + 0.5));
    endfunction

    // Lowest symbols per tx_wclk cycle over the lanes of the last run
    function real symbols_per_wclk();
      int first;
      int last;
      real lowest;
      real rate;
      lowest = SYMBOLS;
      for (int k = 0; k < 4; k++) begin
        find_run(k, first, last);
        if (first < 0)
          return 0;
        rate = SYMBOLS * real'(matched[k]) / real'(captured_cycle[k][last] - captured_cycle[k][first] + 1);
        if (rate < lowest)
          lowest = rate;
      end
      return lowest;
    endfunction
  endclass

endpackage
