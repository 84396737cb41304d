`timescale 1ns / 1ps
`include "ppg_defines.vh"

module ppg_lane_tb;

  import ppg_model_pkg::*;
  import ppg_lane_bench_pkg::*;

  localparam int TAPS = `PPG_FIR_TAPS;
  localparam int START_PS = 2000;
  localparam real WATCHDOG_NS = 20000.0;
  localparam int RESET_CYCLES = 24;     // at least 16 of each clock
  localparam int ACK_LIMIT = 16;        // clk_axi cycles

  // CLOCKS
  real period_ns;
  int period_ps;
  int high_ps;
  int phase_ps;                          // tx_wclk rising edge after the clk_core rising edge
  logic clk_core;
  logic clk_axi;
  logic tx_wclk;

  // PORTS
  logic rst_core_n;
  logic rst_wclk_n;
  logic [191:0] pat_data;
  logic pat_run;
  logic pat_first;
  logic [2:0] cfg_poly;
  logic [30:0] cfg_seed;
  logic [1:0] cfg_source;
  logic [1:0] cfg_level;
  logic cfg_invert;
  logic cfg_gray;
  logic cfg_precode;
  logic cfg_sweep;
  logic [6:0] cfg_rotate;
  logic [6:0] cfg_step;
  logic [6*TAPS-1:0] cfg_coef;
  logic cfg_adjust;
  logic cfg_update;
  wire cfg_ack;
  wire sts_ready;
  wire sts_waiting;
  wire sts_slip;
  wire [2:0] sts_distance;
  logic scan_en;
  logic scan_mode;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire tx_fclk;
  wire [671:0] tx_data;

  ppg_lane dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_wclk_n   (rst_wclk_n),
    .pat_data     (pat_data),
    .pat_run      (pat_run),
    .pat_first    (pat_first),
    .cfg_poly     (cfg_poly),
    .cfg_seed     (cfg_seed),
    .cfg_source   (cfg_source),
    .cfg_level    (cfg_level),
    .cfg_invert   (cfg_invert),
    .cfg_gray     (cfg_gray),
    .cfg_precode  (cfg_precode),
    .cfg_sweep    (cfg_sweep),
    .cfg_rotate   (cfg_rotate),
    .cfg_step     (cfg_step),
    .cfg_coef     (cfg_coef),
    .cfg_adjust   (cfg_adjust),
    .cfg_update   (cfg_update),
    .cfg_ack      (cfg_ack),
    .sts_ready    (sts_ready),
    .sts_waiting  (sts_waiting),
    .sts_slip     (sts_slip),
    .sts_distance (sts_distance),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tx_wclk      (tx_wclk),
    .tx_fclk      (tx_fclk),
    .tx_data      (tx_data)
  );

  string test_name;
  lane_bench bench;

  function automatic real ns(int picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // CLOCK GENERATORS
  // clk_axi is clk_core divided by two and rises with it, as on the block.
  task automatic core_clock();
    clk_core = 0;
    clk_axi = 0;
    #(ns(START_PS));
    forever begin
      clk_core = 1;
      clk_axi = !clk_axi;
      #(ns(high_ps));
      clk_core = 0;
      #(ns(period_ps - high_ps));
    end
  endtask

  task automatic word_clock();
    tx_wclk = 0;
    #(ns(START_PS + phase_ps));
    forever begin
      tx_wclk = 1;
      #(ns(high_ps));
      tx_wclk = 0;
      #(ns(period_ps - high_ps));
    end
  endtask

  // CONFIGURATION
  lane_cfg_t presented;
  bit update_busy = 0;
  lane_cfg_t update_cfg;

  task automatic present(lane_cfg_t cfg);
    presented = cfg;
    cfg_poly = cfg.poly;
    cfg_seed = cfg.seed;
    cfg_source = cfg.control[1:0];
    cfg_level = cfg.control[3:2];
    cfg_invert = cfg.control[4];
    cfg_gray = cfg.control[5];
    cfg_precode = cfg.control[6];
    cfg_sweep = cfg.control[7];
    cfg_adjust = cfg.control[8];
    cfg_rotate = cfg.rotate;
    cfg_step = cfg.step;
    cfg_coef = cfg.coef[6*TAPS-1:0];
  endtask

  // The fields settle one clk_axi cycle before the toggle, and stay until the acknowledge.
  task automatic update_handshake();
    int cycles;
    forever begin
      wait (update_busy);
      @(posedge clk_axi);
      present(update_cfg);
      @(posedge clk_axi);
      cfg_update = !cfg_update;
      cycles = 0;
      while (cfg_ack !== cfg_update && cycles < ACK_LIMIT) begin
        @(posedge clk_axi);
        cycles++;
      end
      bench.check(cfg_ack === cfg_update, $sformatf("no acknowledge %0d clk_axi cycles after the update toggle",
                                                    cycles));
      update_busy = 0;
    end
  endtask

  // BROADCAST DRIVER
  // One script entry per clk_core edge, idle words once the script runs out.
  entry_t script [$];

  function automatic entry_t idle_entry();
    entry_t entry;
    entry.run = 0;
    entry.first = 0;
    entry.data = '0;
    entry.update = 0;
    entry.cfg = DEFAULT_CFG;
    entry.reset = NO_RESET;
    return entry;
  endfunction

  always @(posedge clk_core) begin
    entry_t entry;
    int cycle;
    entry = (script.size() > 0) ? script.pop_front() : idle_entry();
    cycle = bench.driven.size();
    pat_data <= entry.data;
    pat_run <= entry.run;
    pat_first <= entry.first;
    bench.driven.push_back(entry);
    if (entry.first || entry.update || entry.reset != NO_RESET)
      bench.check(!update_busy, $sformatf("bench: clk_core edge %0d needs the last update finished", cycle));
    if (entry.update) begin
      update_cfg = entry.cfg;
      update_busy = 1;
    end
    if (entry.reset != NO_RESET) begin
      #(0.25 * period_ns);
      case (entry.reset)
        ASSERT_CORE: begin
          rst_core_n = 0;
          present(entry.cfg);
          cfg_update = 0;
        end
        ASSERT_WCLK: rst_wclk_n = 0;
        default: begin
          rst_core_n = 1;
          rst_wclk_n = 1;
        end
      endcase
      if (entry.reset == RELEASE) begin
        bench.release_edge.push_back(cycle);
        bench.release_cfg.push_back(presented);
      end else begin
        bench.reset_edge.push_back(cycle);
        bench.own_reset.push_back(entry.reset == ASSERT_WCLK);
      end
    end
  end

  // OUTPUT MONITOR
  int wclk_edges = 0;
  bit fclk_rose = 0;

  always @(posedge tx_wclk)
    wclk_edges++;

  always @(posedge tx_fclk)
    fclk_rose = 1;

  always @(negedge tx_wclk) begin
    if (wclk_edges > 0 && bench != null) begin
      bench.out.push_back(tx_data);
      bench.fclk.push_back(fclk_rose);
      bench.waiting.push_back(sts_waiting === 1'b1);
      bench.slip.push_back(sts_slip !== 1'b0);
      bench.distance.push_back(int'(sts_distance));
      bench.ready.push_back(sts_ready === 1'b1);
      bench.acknowledged.push_back(update_busy || cfg_ack === cfg_update);
    end
    fclk_rose = 0;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.1f ns in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // SCRIPT
  bit update_next = 0;
  lane_cfg_t next_cfg;

  function automatic void push_word(bit run, bit first);
    entry_t entry;
    entry = idle_entry();
    entry.run = run;
    entry.first = first;
    for (int n = 0; n < 6; n++)
      entry.data[32*n +: 32] = $urandom;
    if (update_next) begin
      entry.update = 1;
      entry.cfg = next_cfg;
      update_next = 0;
    end
    script.push_back(entry);
  endfunction

  function automatic void idle(int words);
    repeat (words)
      push_word(0, 0);
  endfunction

  // A run's first word, then words - 1 more
  function automatic void run(int words);
    push_word(1, 1);
    repeat (words - 1)
      push_word(1, 0);
  endfunction

  function automatic void more(int words);
    repeat (words)
      push_word(1, 0);
  endfunction

  function automatic void update(lane_cfg_t cfg);
    next_cfg = cfg;
    update_next = 1;
  endfunction

  // A run of the old setting, with the new one loaded while it lasts
  function automatic void run_then(int words, lane_cfg_t cfg);
    run(8);
    update(cfg);
    more(words - 8);
  endfunction

  // The reset pulse leaves run words going, which the lane drops until its next first word.
  function automatic void reset_pulse(int action, lane_cfg_t fields = DEFAULT_CFG);
    push_word(1, 0);
    script[script.size() - 1].reset = action;
    script[script.size() - 1].cfg = fields;
    more(RESET_CYCLES - 1);
    push_word(1, 0);
    script[script.size() - 1].reset = RELEASE;
  endfunction

  function automatic lane_cfg_t setting(int poly, logic [8:0] control, int rotate, int step,
                                        logic [29:0] coef = coef_pack(-3, 17, -5, 0, 0));
    lane_cfg_t cfg;
    logic [30:0] seed;
    do
      seed = 31'($urandom);
    while (seed_is_zero(poly, 32'(seed)));
    cfg.poly = 3'(poly);
    cfg.seed = seed;
    cfg.control = control;
    cfg.rotate = 7'(rotate);
    cfg.step = 7'(step);
    cfg.coef = coef;
    return cfg;
  endfunction

  function automatic logic [8:0] control_word(int source, int level = 0, bit invert = 0, bit gray = 0,
                                             bit precode = 0, bit sweep = 0, bit adjust = 0);
    return {adjust, sweep, precode, gray, invert, 2'(level), 2'(source)};
  endfunction

  task automatic play();
    wait (script.size() == 0 && !update_busy);
  endtask

  // TEST: RUNS BACK TO BACK
  // Each first word follows the last word of the run before it, and the
  // sweep step or sweep bit changes there.
  function automatic void test_back_to_back();
    idle(20);
    run_then(40, setting(4, control_word(0, 0, 0, 1, 0, 1), 7, 50));
    run_then(40, setting(4, control_word(1, 0, 0, 1, 1), 30, 0));
    run_then(30, setting(0, control_word(0, 0, 0, 1, 0, 1), 95, 95));
    run_then(30, setting(0, control_word(2, 2, 0, 1, 1, 1), 0, 1));
    run(1);
    run(30);
    idle(24);
    update(setting(2, control_word(0, 0, 1), 0, 0, coef_pack(4, 19, -6, 0, 0)));
    idle(24);
    run_then(30, setting(2, control_word(1, 0, 1, 1, 0, 1), 60, 33, coef_pack(4, 19, -6, 0, 0)));
    run(20);
    idle(30);
  endfunction

  // TEST: ONE-WORD ADJUSTMENT AT RUNS BACK TO BACK
  function automatic void test_adjust();
    idle(20);
    run_then(40, setting(3, control_word(0, 0, 0, 1, 0, 1, 1), 60, 50));
    run_then(40, setting(3, control_word(1, 0, 0, 1, 1, 1, 1), 90, 3));
    run_then(40, setting(1, control_word(0, 0, 0, 1), 17, 0));
    run_then(30, setting(4, control_word(0, 0, 0, 1, 0, 1, 1), 0, 20));
    run(1);
    run(30);
    idle(24);
    update(setting(4, control_word(0, 0, 1, 1), 5, 0, coef_pack(-6, 23, 2, 0, 0)));
    idle(24);
    run_then(30, setting(0, control_word(0, 0, 1, 1, 1, 1, 1), 95, 95, coef_pack(-6, 23, 2, 0, 0)));
    run(20);
    idle(30);
  endfunction

  // TEST: RESETS IN MID-RUN
  // After each reset the run goes on without a first word, then a first word
  // follows a run word. rst_core_n brings the reset fields and update bit, as
  // the register file's own reset does.
  function automatic void test_restart();
    idle(20);
    run(30);
    update(setting(1, control_word(0, 0, 0, 1, 0, 1, 1), 40, 7));
    more(30);
    reset_pulse(ASSERT_WCLK);
    more(20);
    run(40);
    reset_pulse(ASSERT_CORE);
    more(20);
    run_then(30, setting(2, control_word(0, 0, 0, 1, 1, 1, 1), 12, 33, DEFAULT_CFG.coef));
    run(30);
    idle(30);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "back_to_back";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.857;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    bench = new(test_name, TAPS);

    rst_core_n = 0;
    rst_wclk_n = 0;
    pat_data = '0;
    pat_run = 0;
    pat_first = 0;
    cfg_update = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    bench.reset_edge.push_back(0);
    bench.own_reset.push_back(1);

    case (test_name)
      "back_to_back": begin
        phase_ps = int'(0.35 * period_ps);
        present(setting(4, control_word(0, 0, 0, 1, 0, 1), 5, 11));
      end
      "adjust": begin
        phase_ps = int'(0.8 * period_ps);
        present(setting(3, control_word(0, 0, 0, 1, 0, 1), 3, 11));
      end
      "restart": begin
        phase_ps = int'(0.55 * period_ps);
        present(setting(1, control_word(0, 0, 0, 1, 0, 1, 1), 40, 7));
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    fork
      core_clock();
      word_clock();
      update_handshake();
    join_none

    more(RESET_CYCLES);
    script[script.size() - 1].reset = RELEASE;
    idle(RELEASE_SETTLE);
    case (test_name)
      "back_to_back": test_back_to_back();
      "adjust": test_adjust();
      default: test_restart();
    endcase
    play();
    repeat (LATENCY + 4)
      @(posedge tx_wclk);

    bench.judge();
    $display("checks %0d, failures %0d", bench.checks, bench.failures);
    if (bench.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
