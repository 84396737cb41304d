`timescale 1ns / 1ps

package ppg_lane_bench_pkg;

  import ppg_model_pkg::*;

  // A word driven after clk_core edge n reaches the read register at tx_wclk
  // edge n + 4 (input register, buffer write, two synchronizer flops) when
  // tx_wclk rises between two clk_core edges, and its codes stand in the output
  // register nine edges later, or ten with the one-word adjustment.
  localparam int READ_DELAY = 4;
  localparam int LATENCY = READ_DELAY + 9;
  localparam int RESET_SETTLE = 6;      // tx_wclk edges from a reset to the idle code
  localparam int RELEASE_SETTLE = 8;    // edges from a release to a ready lane
  localparam int PROMPT_CLEAR = 20;     // idle words around a change of inversion or coefficients

  // RESET ACTIONS
  localparam int NO_RESET = 0;
  localparam int ASSERT_CORE = 1;
  localparam int ASSERT_WCLK = 2;
  localparam int RELEASE = 3;

  // EXPECTATIONS
  localparam byte UNJUDGED = 0;
  localparam byte EXACT = 1;
  localparam byte EXACT_OR_IDLE = 2;

  // One broadcast word, with the bench actions taken at its clk_core edge
  typedef struct {
    bit run;
    bit first;
    word_t data;
    bit update;         // update handshake begins
    lane_cfg_t cfg;     // fields of that update, or the fields during rst_core_n
    int reset;
  } entry_t;

  // The model clears its rotator history at a first word before it forms the
  // output of the word ahead. That is right only when the word ahead is idle,
  // as it always is at the top, so the output of a run word just before a
  // first is formed again here from the history kept before the push.
  class lane_stream extends lane_model;
    function new(int taps);
      super.new(taps);
    endfunction

    function codes_t push_word(bit run, bit first, word_t data);
      byte kept_last [SYMBOLS];
      byte kept_before [SYMBOLS];
      byte started_last [SYMBOLS];
      byte started_before [SYMBOLS];
      logic [29:0] kept_coef;
      logic [29:0] started_coef;
      bit restart;
      codes_t out;
      restart = run && first && live_last;
      kept_last = rotated_last;
      kept_before = rotated_before;
      kept_coef = coef_last;
      out = push(run, first, data);
      if (!restart)
        return out;
      started_last = rotated_last;
      started_before = rotated_before;
      started_coef = coef_last;
      rotated_last = kept_last;
      rotated_before = kept_before;
      coef_last = kept_coef;
      out = fir_word(started_last);
      rotated_last = started_last;
      rotated_before = started_before;
      coef_last = started_coef;
      return out;
    endfunction
  endclass

  class lane_bench;
    string test_name;
    int taps;
    int checks;
    int failures;

    // by clk_core edge
    entry_t driven [$];

    // one epoch from each reset release
    int reset_edge [$];
    int release_edge [$];
    bit own_reset [$];                 // rst_wclk_n, which also holds tx_fclk
    lane_cfg_t release_cfg [$];

    // by tx_wclk edge, sampled on the falling edge
    codes_t out [$];
    bit fclk [$];
    bit waiting [$];
    bit slip [$];
    int distance [$];
    bit ready [$];
    bit acknowledged [$];

    byte kind [];
    codes_t want [];
    int source_edge [];                // clk_core edge of the word behind want, else -1
    int words_checked;
    int run_words_checked;

    function new(string test_name, int taps);
      this.test_name = test_name;
      this.taps = taps;
      checks = 0;
      failures = 0;
      words_checked = 0;
      run_words_checked = 0;
    endfunction

    function void check(bit ok, string message);
      checks++;
      if (!ok) begin
        failures++;
        if (failures <= 40)
          $display("ERROR %0.3f ns [%s]: %s", $realtime, test_name, message);
      end
    endfunction

    function int epochs();
      return release_edge.size();
    endfunction

    // last clk_core edge of an epoch, where the next reset is asserted
    function int epoch_end(int e);
      if (e + 1 < epochs())
        return reset_edge[e + 1];
      return driven.size();
    endfunction

    // Inversion and the coefficients act within a word of the shadow load,
    // which no port shows, so the bench changes them only between runs.
    function bit prompt_change(lane_cfg_t old_cfg, lane_cfg_t new_cfg);
      return cfg_invert(old_cfg) != cfg_invert(new_cfg) || old_cfg.coef != new_cfg.coef;
    endfunction

    function void expect_word(int cycle, byte how, codes_t word, int from);
      if (cycle < 0 || cycle >= kind.size())
        return;
      kind[cycle] = how;
      want[cycle] = word;
      source_edge[cycle] = from;
    endfunction

    // OUTPUT OF ONE EPOCH
    // Words are placed in datapath slots. An adjustment that turns on at a
    // first word leaves an idle slot ahead of it, and one that turns off
    // drops the word ahead of it.
    function void expect_epoch(int e);
      int begin_edge;
      int end_edge;
      int slots;
      int slot;
      int load;
      bit adjust;
      bit last_adjust;
      bit started;
      lane_cfg_t shadow;
      lane_cfg_t previous;
      bit slot_run [];
      bit slot_first [];
      word_t slot_data [];
      int slot_source [];
      int load_slot [$];
      lane_cfg_t load_cfg [$];
      lane_stream model;
      codes_t word;
      int cycle;

      begin_edge = release_edge[e] + RELEASE_SETTLE;
      end_edge = epoch_end(e);
      for (int n = reset_edge[e]; n < begin_edge && n < driven.size(); n++)
        check(!driven[n].first && !driven[n].update,
              $sformatf("bench: first word or update at clk_core edge %0d, inside a reset", n));

      slots = end_edge - begin_edge + 2;
      slot_run = new[slots];
      slot_first = new[slots];
      slot_data = new[slots];
      slot_source = new[slots];
      for (int k = 0; k < slots; k++) begin
        slot_run[k] = 0;
        slot_first[k] = 0;
        slot_data[k] = '0;
        slot_source[k] = -1;
      end

      shadow = release_cfg[e];
      previous = shadow;
      adjust = 0;
      started = 0;
      for (int n = begin_edge; n < end_edge; n++) begin
        if (driven[n].update && prompt_change(shadow, driven[n].cfg))
          for (int j = n - PROMPT_CLEAR; j <= n + PROMPT_CLEAR; j++)
            check(j < 0 || j >= driven.size() || !driven[j].run,
                  $sformatf("bench: inversion or coefficients change at clk_core edge %0d, near run words", n));
        if (driven[n].update) begin
          load_slot.push_back(n - begin_edge + int'(adjust));
          load_cfg.push_back(driven[n].cfg);
          shadow = driven[n].cfg;
        end
        if (driven[n].first) begin
          last_adjust = adjust;
          adjust = cfg_adjust(shadow);
          if (n > begin_edge && driven[n - 1].run)
            report_junction(n, previous, shadow, last_adjust, adjust, !started);
          previous = shadow;
          started = 1;
        end
        slot = n - begin_edge + int'(adjust);
        slot_run[slot] = driven[n].run;
        slot_first[slot] = driven[n].first;
        slot_data[slot] = driven[n].data;
        slot_source[slot] = n;
      end

      model = new(taps);
      model.load(release_cfg[e]);
      load = 0;
      for (int k = 0; k < slots; k++) begin
        while (load < load_slot.size() && load_slot[load] <= k) begin
          model.load(load_cfg[load]);
          load++;
        end
        word = model.push_word(slot_run[k], slot_first[k], slot_data[k]);
        if (k == 0)
          continue;
        cycle = begin_edge + k - 1 + LATENCY;
        if (cycle <= end_edge || e + 1 == epochs())
          expect_word(cycle, EXACT, word, slot_source[k - 1]);
        else if (cycle <= end_edge + RESET_SETTLE)
          expect_word(cycle, EXACT_OR_IDLE, word, slot_source[k - 1]);
      end

      // idle before the first slot's output and after the reset's settling
      for (int m = release_edge[e] + RELEASE_SETTLE; m < begin_edge + LATENCY; m++)
        expect_word(m, EXACT, idle_word(), -1);
      if (e + 1 < epochs())
        for (int m = end_edge + RESET_SETTLE + 1; m < release_edge[e + 1] + RELEASE_SETTLE; m++)
          expect_word(m, EXACT, idle_word(), -1);
    endfunction

    // Words around a first that follows a run word directly
    int junction_edge [$];
    string junction_text [$];

    function void report_junction(int cycle, lane_cfg_t old_cfg, lane_cfg_t new_cfg, bit adjust_before,
                                  bit adjust_after, bit dropped);
      string text;
      text = $sformatf("adjustment %0d to %0d, sweep %0d step %0d to sweep %0d step %0d", adjust_before,
                       adjust_after, cfg_sweep(old_cfg), old_cfg.step, cfg_sweep(new_cfg), new_cfg.step);
      if (dropped)
        text = {"dropped while waiting, ", text};
      junction_edge.push_back(cycle);
      junction_text.push_back(text);
    endfunction

    function void judge_junctions();
      int differ;
      foreach (junction_edge[j]) begin
        differ = 0;
        for (int m = junction_edge[j] - 3 + LATENCY; m <= junction_edge[j] + 4 + LATENCY; m++)
          if (m < out.size() && out[m] !== want[m])
            differ++;
        $display("- first at clk_core edge %0d right after a run word, %s: %0d of 8 words around it differ",
                 junction_edge[j], junction_text[j], differ);
      end
    endfunction

    // STATUS OF ONE EPOCH
    function void judge_status(int e);
      int from;
      int to;
      int first_edge;
      int start_distance;
      from = release_edge[e] + RELEASE_SETTLE;
      to = epoch_end(e) - 1;
      if (to > out.size() - 1)
        to = out.size() - 1;
      first_edge = -1;
      for (int n = from; n < epoch_end(e) && first_edge < 0; n++)
        if (driven[n].first)
          first_edge = n;
      start_distance = distance[from];
      check(start_distance >= 1 && start_distance <= 3,
            $sformatf("start distance %0d after the release at clk_core edge %0d", start_distance,
                      release_edge[e]));
      for (int m = from; m <= to; m++) begin
        check(ready[m], $sformatf("not ready at tx_wclk edge %0d", m));
        check(!slip[m], $sformatf("slip at tx_wclk edge %0d", m));
        check(distance[m] == start_distance, $sformatf("start distance %0d at tx_wclk edge %0d, was %0d",
                                                       distance[m], m, start_distance));
        check(fclk[m], $sformatf("no tx_fclk edge at tx_wclk edge %0d", m));
        check(acknowledged[m], $sformatf("cfg_ack differs from cfg_update at tx_wclk edge %0d", m));
        check(waiting[m] == (first_edge < 0 || m < first_edge + READ_DELAY),
              $sformatf("waiting %0d at tx_wclk edge %0d, first word driven at clk_core edge %0d", waiting[m], m,
                        first_edge));
      end
      $display("- release at clk_core edge %0d: start distance %0d, first word at edge %0d", release_edge[e],
               start_distance, first_edge);

      if (e == 0)
        return;
      for (int m = reset_edge[e] + 4; m <= release_edge[e] && m < out.size(); m++) begin
        check(!ready[m], $sformatf("ready at tx_wclk edge %0d, inside the reset", m));
        check(waiting[m], $sformatf("not waiting at tx_wclk edge %0d, inside the reset", m));
        if (own_reset[e])
          check(!fclk[m], $sformatf("tx_fclk edge at tx_wclk edge %0d, inside rst_wclk_n", m));
      end
    endfunction

    // OUTPUT WORDS
    function void judge_words();
      int symbol;
      int errors;
      errors = 0;
      for (int m = 0; m < out.size(); m++) begin
        if (kind[m] == UNJUDGED)
          continue;
        if (out[m] === want[m] || (kind[m] == EXACT_OR_IDLE && is_idle(out[m]))) begin
          words_checked++;
          if (!is_idle(want[m]))
            run_words_checked++;
          continue;
        end
        if (source_edge[m] < 0)
          check(0, $sformatf("tx_wclk edge %0d is not the idle code", m));
        else
          check(0, $sformatf("tx_wclk edge %0d differs from the word driven at clk_core edge %0d", m,
                             source_edge[m]));
        errors++;
        if (errors <= 8) begin
          symbol = 0;
          while (symbol < SYMBOLS && out[m][7*symbol +: 7] === want[m][7*symbol +: 7])
            symbol++;
          $display("  symbol %0d is %0d, want %0d%s", symbol, out[m][7*symbol +: 7], want[m][7*symbol +: 7],
                   is_idle(want[m]) ? " (idle)" : "");
        end
      end
    endfunction

    function void judge();
      kind = new[out.size()];
      want = new[out.size()];
      source_edge = new[out.size()];
      foreach (kind[m]) begin
        kind[m] = UNJUDGED;
        source_edge[m] = -1;
      end
      check(epochs() > 0, "bench: no reset release");
      for (int e = 0; e < epochs(); e++)
        expect_epoch(e);
      judge_words();
      judge_junctions();
      for (int e = 0; e < epochs(); e++)
        judge_status(e);
      check(run_words_checked > 0, "no run word was checked");
      $display("- %0d output words checked, %0d of them run words", words_checked, run_words_checked);
    endfunction
  endclass

endpackage
