`timescale 1ns / 1ps

module ppg_tb;

  import ppg_model_pkg::*;
  import ppg_bench_pkg::*;

  localparam int START_PS = 3000;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int RESET_CYCLES = 40;     // 16 clk_axi cycles and margin
  localparam int DRAIN_CYCLES = 48;
  localparam int POLL_LIMIT = 400;

  // CLOCKS
  real period_ns;
  int period_ps;
  int high_ps;
  logic clk_core;
  logic [3:0] tx_wclk;
  int phase_ps [4];        // tx_wclk rising edge after the clk_core rising edge
  int shift_ps [4];        // one-off delay of a lane's next rising edge
  bit wclk_held [4];

  // PORTS
  logic rst_core_n;
  logic rst_axi_n;
  logic [3:0] rst_wclk_n;
  logic trigger_in;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  wire clk_axi_out;
  wire marker_out;
  wire axi_awvalid;
  wire axi_awready;
  wire [11:0] axi_awaddr;
  wire axi_wvalid;
  wire axi_wready;
  wire [31:0] axi_wdata;
  wire [3:0] axi_wstrb;
  wire axi_bvalid;
  wire axi_bready;
  wire [1:0] axi_bresp;
  wire axi_arvalid;
  wire axi_arready;
  wire [11:0] axi_araddr;
  wire axi_rvalid;
  wire axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [3:0] tx_fclk;
  wire [671:0] tx_data0;
  wire [671:0] tx_data1;
  wire [671:0] tx_data2;
  wire [671:0] tx_data3;
  wire [671:0] tx_data [4];

  assign tx_data[0] = tx_data0;
  assign tx_data[1] = tx_data1;
  assign tx_data[2] = tx_data2;
  assign tx_data[3] = tx_data3;

  ppg_top dut (
    .clk_core    (clk_core),
    .clk_axi_out (clk_axi_out),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rst_wclk0_n (rst_wclk_n[0]),
    .rst_wclk1_n (rst_wclk_n[1]),
    .rst_wclk2_n (rst_wclk_n[2]),
    .rst_wclk3_n (rst_wclk_n[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .trigger_in  (trigger_in),
    .marker_out  (marker_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tx_wclk0    (tx_wclk[0]),
    .tx_wclk1    (tx_wclk[1]),
    .tx_wclk2    (tx_wclk[2]),
    .tx_wclk3    (tx_wclk[3]),
    .tx_fclk0    (tx_fclk[0]),
    .tx_fclk1    (tx_fclk[1]),
    .tx_fclk2    (tx_fclk[2]),
    .tx_fclk3    (tx_fclk[3]),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_data2    (tx_data2),
    .tx_data3    (tx_data3)
  );

  ppg_axi_master u_axi (
    .clk     (clk_axi_out),
    .reset_n (rst_axi_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  string test_name;
  scoreboard sb;

  function automatic real ns(int picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // CLOCK GENERATORS
  task automatic core_clock();
    clk_core = 0;
    #(ns(START_PS));
    forever begin
      clk_core = 1;
      #(ns(high_ps));
      clk_core = 0;
      #(ns(period_ps - high_ps));
    end
  endtask

  task automatic word_clock(int lane);
    tx_wclk[lane] = 0;
    #(ns(START_PS + phase_ps[lane]));
    forever begin
      tx_wclk[lane] = 1;
      #(ns(high_ps));
      tx_wclk[lane] = 0;
      #(ns(period_ps - high_ps));
      if (shift_ps[lane] != 0) begin
        #(ns(shift_ps[lane]));
        shift_ps[lane] = 0;
      end
      while (wclk_held[lane])
        #(ns(period_ps));
    end
  endtask

  // MONITORS
  // Words are taken mid-cycle on the falling edge of tx_wclk, each with a note of
  // whether tx_fclk rose for it, which the DAC needs to take the word.
  int wclk_count [4];
  realtime wclk_rise_ns [4];
  realtime fclk_rise_ns [4];
  int window_errors [4];
  bit fclk_rose [4];
  bit fclk_high [4];
  int core_count;
  realtime core_rise_ns;

  for (genvar k = 0; k < 4; k++) begin : g_lane_monitor
    always @(posedge tx_wclk[k]) begin
      wclk_count[k]++;
      wclk_rise_ns[k] = $realtime;
      #(0.25 * period_ns);
      fclk_high[k] = tx_fclk[k];
    end

    always @(posedge tx_fclk[k]) begin
      fclk_rose[k] = 1;
      fclk_rise_ns[k] = $realtime;
    end

    // The tx_data window is timed as setup multicycle 0 and hold -1 against
    // tx_fclk, which holds only if every word changes with the rising tx_fclk
    // edge that the same tx_wclk edge makes. A held tx_fclk is not judged.
    always @(tx_data[k]) begin
      if ($realtime - fclk_rise_ns[k] < 0.75 * period_ns && $realtime != fclk_rise_ns[k])
        window_errors[k]++;
    end

    always @(negedge tx_wclk[k]) begin
      if (sb != null && sb.capturing) begin
        sb.captured[k].push_back(tx_data[k]);
        sb.captured_ns[k].push_back(wclk_rise_ns[k]);
        sb.captured_cycle[k].push_back(wclk_count[k]);
        sb.captured_fclk[k].push_back(fclk_rose[k]);
        sb.captured_fclk_high[k].push_back(fclk_high[k]);
      end
      fclk_rose[k] = 0;
    end
  end

  always @(posedge clk_core) begin
    core_count++;
    core_rise_ns = $realtime;
  end

  always @(negedge clk_core) begin
    if (sb != null && sb.capturing && marker_out === 1'b1) begin
      sb.marker_cycle.push_back(core_count);
      sb.marker_ns.push_back(core_rise_ns);
    end
  end

  // clk_axi_out rises with clk_core every two cycles. The release of rst_core_n
  // may stretch one cycle to three, depending on the divider's phase before.
  realtime axi_rise_ns;
  realtime core_release_ns;
  int core_releases;
  int axi_long_gaps;
  int axi_bad_gaps;

  always @(posedge rst_core_n) begin
    core_releases++;
    core_release_ns = $realtime;
  end

  always @(posedge clk_axi_out) begin
    realtime now;
    real cycles;
    now = $realtime;
    #(0.1 * period_ns);
    cycles = (now - axi_rise_ns) / period_ns;
    if (core_rise_ns != now)
      axi_bad_gaps++;
    else if (cycles > 2.99 && cycles < 3.01 && now - core_release_ns < 10.0 * period_ns)
      axi_long_gaps++;
    else if (axi_rise_ns > 0 && (cycles < 1.99 || cycles > 2.01))
      axi_bad_gaps++;
    axi_rise_ns = now;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0.1f ns in %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish();
    sb.check(u_axi.protocol_errors == 0, $sformatf("%0d AXI response stability errors", u_axi.protocol_errors));
    sb.check(axi_bad_gaps == 0, $sformatf("%0d clk_axi_out edges off the clk_core grid", axi_bad_gaps));
    for (int k = 0; k < 4; k++)
      sb.check(window_errors[k] == 0, $sformatf("lane %0d: %0d tx_data changes away from a rising tx_fclk edge",
                                                k, window_errors[k]));
    sb.check(axi_long_gaps <= core_releases, $sformatf("%0d long clk_axi_out cycles after %0d rst_core_n releases",
                                                      axi_long_gaps, core_releases));
    $display("checks %0d, failures %0d", sb.checks, sb.failures);
    if (sb.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  // clear of every sampling point
  task automatic after_core_edge();
    @(posedge clk_core);
    #(0.3 * period_ns);
  endtask

  // REGISTER ACCESS
  // One process per AXI channel makes the accesses. Verilator inlines a task
  // at every call site, and this keeps each call site small.
  bit write_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_resp;
  bit read_pending;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0] read_resp;

  always begin
    wait (write_pending);
    u_axi.write(write_address, write_data, write_resp, write_strobe);
    write_pending = 0;
  end

  always begin
    wait (read_pending);
    u_axi.read(read_address, read_data, read_resp);
    read_pending = 0;
  end

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] resp);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1;
    wait (!write_pending);
    resp = write_resp;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    read_address = address;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] want;
    logic [1:0] got;
    want = sb.model_write(address, data, strobe);
    axi_write(address, data, strobe, got);
    sb.judge_write(address, data, strobe, want, got);
  endtask

  task automatic reg_expect(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    sb.judge_read(address, data, resp);
  endtask

  task automatic check_registers();
    for (int address = 0; address <= REG_STORE_CMD; address += 4)
      if (address != REG_STATUS || !sb.regs.jump_busy)
        reg_expect(12'(address));
    for (int k = 0; k < 4; k++)
      for (int offset = 0; offset < LANE_STATUS; offset += 4)
        reg_expect(lane_address(k, 12'(offset)));
  endtask

  // LANE STATUS
  task automatic read_lane_status(int lane, output logic [31:0] status);
    logic [1:0] resp;
    axi_read(lane_address(lane, LANE_STATUS), status, resp);
    sb.check(resp === OKAY, $sformatf("lane %0d status read: response %0d", lane, resp));
  endtask

  task automatic check_lane_status(int lane);
    logic [31:0] status;
    logic [1:0] resp;
    axi_read(lane_address(lane, LANE_STATUS), status, resp);
    sb.judge_lane_status(lane, status, resp);
  endtask

  // poll a LANE_STATUS bit low
  task automatic poll_lane(int lane, int bit_index, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_lane_status(lane, status);
      polls++;
    end while (status[bit_index] && polls < POLL_LIMIT);
    sb.check(!status[bit_index], $sformatf("lane %0d status bit %0d never fell", lane, bit_index));
  endtask

  task automatic wait_lane_ready(int lane);
    logic [31:0] status;
    poll_lane(lane, 1, status);
    sb.check(!status[0], $sformatf("lane %0d update pending after its reset", lane));
    sb.regs.not_ready[lane] = 0;
    sb.regs.pending[lane] = 0;
  endtask

  task automatic wait_update(int lane);
    logic [31:0] status;
    poll_lane(lane, 0, status);
    sb.regs.pending[lane] = 0;
  endtask

  // CONFIGURATION TASKS
  task automatic toggle_update(int lane);
    reg_write(lane_address(lane, LANE_UPDATE), 32'(!sb.regs.update[lane]));
    if (sb.regs.pending[lane])
      wait_update(lane);
  endtask

  task automatic configure_lane(int lane, logic [8:0] control, int rotate = 0, int step = 0,
                                logic [29:0] coef = 30'h400);
    reg_write(lane_address(lane, LANE_CFG), 32'(control));
    reg_write(lane_address(lane, LANE_ROTATE), 32'(rotate));
    reg_write(lane_address(lane, LANE_STEP), 32'(step));
    reg_write(lane_address(lane, LANE_COEF), 32'(coef));
    toggle_update(lane);
  endtask

  // Every field of a lane, for the refusals while its update is pending or it is not ready
  task automatic write_lane_fields(int lane, int rotate);
    reg_write(lane_address(lane, LANE_CFG), 32'(control_word(2, 1)));
    reg_write(lane_address(lane, LANE_ROTATE), rotate);
    reg_write(lane_address(lane, LANE_STEP), 7);
    reg_write(lane_address(lane, LANE_COEF), 32'(coef_pack(1, 9, 2, 0, 0)));
  endtask

  function automatic logic [8:0] control_word(int source, int level = 0, bit invert = 0, bit gray = 0,
                                             bit precode = 0, bit sweep = 0, bit adjust = 0);
    return {adjust, sweep, precode, gray, invert, 2'(level), 2'(source)};
  endfunction

  function automatic logic [30:0] random_seed(int poly);
    logic [30:0] seed;
    do
      seed = 31'($urandom);
    while (seed_is_zero(poly, 32'(seed)));
    return seed;
  endfunction

  task automatic wait_jump(output int cycles);
    logic [31:0] status;
    logic [1:0] resp;
    int start;
    int polls;
    start = core_count;
    polls = 0;
    do begin
      axi_read(REG_STATUS, status, resp);
      polls++;
    end while (status[2] && polls < 4 * POLL_LIMIT);
    cycles = core_count - start;
    sb.check(!status[2], "seed jump never ended");
    sb.regs.jump_done();
    reg_expect(REG_STATUS);
  endtask

  task automatic set_seeds(int poly, logic [30:0] seed, logic [31:0] offset1, logic [31:0] offset2,
                           logic [31:0] offset3);
    int cycles;
    reg_write(REG_POLY, poly);
    reg_write(REG_SEED0, 32'(seed));
    reg_write(REG_OFFSET1, offset1);
    reg_write(REG_OFFSET1 + 12'h4, offset2);
    reg_write(REG_OFFSET1 + 12'h8, offset3);
    reg_write(REG_JUMP, 1);
    wait_jump(cycles);
    check_seeds();
  endtask

  task automatic check_seeds();
    for (int k = 0; k < 3; k++)
      reg_expect(REG_SEED1 + 12'(4 * k));
  endtask

  task automatic stage_word(word_t word);
    for (int n = 0; n < 6; n++)
      reg_write(REG_STAGE0 + 12'(4 * n), word[32*n +: 32]);
  endtask

  task automatic store_word(int address, word_t word);
    stage_word(word);
    reg_write(REG_STORE_CMD, 32'h8000_0000 | 32'(address));
  endtask

  function automatic word_t random_word();
    word_t word;
    for (int n = 0; n < 6; n++)
      word[32*n +: 32] = $urandom;
    return word;
  endfunction

  task automatic fill_store(int first, int count);
    for (int i = 0; i < count; i++)
      store_word((first + i) % STORE_WORDS, random_word());
  endtask

  task automatic set_loop(int first, int last);
    reg_write(REG_LOOP_START, first);
    reg_write(REG_LOOP_END, last);
    for (int i = 0; i < sb.regs.loop_length(); i++)
      sb.check(sb.regs.store_known[sb.regs.replay_address(i)], "loop covers a store word never written");
  endtask

  // RUNS
  // clk_core edge that took the last address or data
  function automatic realtime accept_edge_ns();
    return u_axi.accepted_ns - 0.25 * period_ns;
  endfunction

  task automatic start_run();
    sb.begin_capture();
    reg_write(REG_RUN_CMD, RUN_START);
    sb.begin_ns = accept_edge_ns();
  endtask

  task automatic stop_run();
    reg_write(REG_RUN_CMD, RUN_STOP);
    sb.stop_ns = accept_edge_ns();
    wait_core(DRAIN_CYCLES);
  endtask

  task automatic check_status();
    for (int k = 0; k < 4; k++)
      check_lane_status(k);
    reg_expect(REG_STATUS);
  endtask

  task automatic run_words(int words);
    start_run();
    wait_core(words);
    stop_run();
    sb.check_lanes();
    check_status();
  endtask

  task automatic watch_idle(int cycles);
    sb.begin_capture();
    wait_core(cycles);
    sb.check_idle(cycles);
  endtask

  task automatic trigger_at_next_edge();
    trigger_in = 1;
    @(posedge clk_core);
    sb.begin_ns = $realtime;
    sb.begin_by_trigger = 1;
    #(0.45 * period_ns);
    trigger_in = 0;
  endtask

  task automatic pulse_trigger();
    @(posedge clk_core);
    #(0.55 * period_ns);
    trigger_at_next_edge();
  endtask

  // trigger at the clk_core edge offset cycles after the one accepting the next write
  task automatic trigger_after_write(int offset);
    @(u_axi.write_accepting);
    if (offset > 0) begin
      repeat (offset)
        @(posedge clk_core);
      #(0.55 * period_ns);
    end
    trigger_at_next_edge();
  endtask

  // BRING-UP
  task automatic reset_all();
    logic [31:0] id;
    logic [1:0] resp;
    int taps;
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_wclk_n = 0;
    wait_core(RESET_CYCLES);
    after_core_edge();
    rst_core_n = 1;
    rst_axi_n = 1;
    rst_wclk_n = 4'hF;
    axi_read(REG_ID, id, resp);
    sb.check(resp === OKAY && id[31:8] == 24'h505047, $sformatf("ID %08h, response %0d", id, resp));
    taps = int'(id[7:0]);
    sb.check(taps >= 3 && taps <= 5, $sformatf("FIR_TAPS %0d in ID", taps));
    if (taps < 3 || taps > 5)
      taps = 4;
    sb.start_model(taps);
    for (int k = 0; k < 4; k++)
      wait_lane_ready(k);
    check_registers();
    for (int k = 0; k < 4; k++)
      check_lane_status(k);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real figure;
    fill_store(740, 64);
    set_loop(740, 803);
    set_seeds(4, random_seed(4), 32'd1, 32'h7FFF_FFFE, 32'd12345);
    configure_lane(0, control_word(1, 0, 0, 1));
    configure_lane(1, control_word(1, 0, 0, 1, 1, 1), 5, 7, coef_pack(-3, 14, -4, 2, 0));
    configure_lane(2, control_word(0, 0, 0, 1));
    configure_lane(3, control_word(0, 0, 1, 1, 1), 17, 0, coef_pack(-2, 15, -5, 1, 0));
    start_run();
    $display("FIGURE workload_start_ns %0d", int'($realtime));
    wait_core(3000);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    stop_run();
    sb.check_lanes();
    check_status();
    for (int k = 0; k < 4; k++)
      sb.check(sb.last_run[k].size() >= 2900, $sformatf("lane %0d: only %0d words in the workload", k,
                                                         sb.last_run[k].size()));
    figure = sb.symbols_per_wclk();
    if (figure == real'(SYMBOLS))
      $display("FIGURE symbols_per_wclk %0d", SYMBOLS);
    else
      $display("FIGURE symbols_per_wclk %0.3f", figure);
  endtask

  // TEST: PATTERN SOURCES, POLYNOMIALS AND MAPPER
  task automatic test_patterns();
    for (int poly = 0; poly < 5; poly++) begin
      set_seeds(poly, random_seed(poly), $urandom, $urandom, $urandom);
      configure_lane(0, control_word(0));
      configure_lane(1, control_word(0, 0, 0, 1, 1));
      configure_lane(2, control_word(0, 0, 1, 1));
      configure_lane(3, control_word(0, 0, 1, 0, 1));
      run_words(40);
    end

    fill_store(600, 12);
    set_loop(600, 611);
    configure_lane(0, control_word(1));
    configure_lane(1, control_word(1, 0, 0, 1, 1));
    configure_lane(2, control_word(2, 2, 0, 1));
    configure_lane(3, control_word(2, 1, 1));
    run_words(60);

    configure_lane(0, control_word(1, 0, 1, 1));
    configure_lane(1, control_word(2, 0, 0, 1, 1));
    configure_lane(2, control_word(2, 3));
    configure_lane(3, control_word(2, 0, 1, 0, 1));
    run_words(30);

    configure_lane(0, control_word(2, 1, 0, 1, 1));
    configure_lane(1, control_word(1, 0, 1));
    configure_lane(2, control_word(1, 0, 0, 0, 1));
    configure_lane(3, control_word(0, 0, 1, 1, 1));
    run_words(30);
  endtask

  // UPDATE AGAINST A RUN'S FIRST WORD
  // The trigger moves one cycle a try, so the update's shadow load falls on
  // either side of the first word, and every run takes the first-word fields
  // whole, old or new.
  task automatic update_against_first(int lane);
    lane_cfg_t updated;
    int after;
    bit invert;
    after = 0;
    invert = sb.regs.control[lane][4];
    for (int delay = 0; delay < 8; delay++) begin
      reg_write(lane_address(lane, LANE_CFG), 32'(control_word(0, 0, invert, 1, delay % 2, 1)));
      reg_write(lane_address(lane, LANE_ROTATE), (17 * delay + 5) % 96);
      reg_write(REG_RUN_CMD, RUN_ARM);
      sb.begin_capture();
      fork
        trigger_after_write(delay);
      join_none
      reg_write(lane_address(lane, LANE_STEP), 5 * delay + 3);
      reg_write(lane_address(lane, LANE_UPDATE), 32'(!sb.regs.update[lane]));
      updated = sb.shadow[lane];
      sb.regs.trigger();
      wait_core(30);
      stop_run();
      wait_update(lane);
      sb.check_markers();
      for (int k = 0; k < 4; k++)
        if (k == lane)
          after += int'(sb.check_lane_either(k, updated));
        else
          sb.check_lane(k);
    end
    sb.check(after > 0 && after < 8, $sformatf("lane %0d: %0d of 8 runs took the update, so the tries miss the race",
                                               lane, after));
  endtask

  // TEST: STATIC AND SWEPT ROTATION
  task automatic test_rotation();
    set_seeds(3, random_seed(3), $urandom, $urandom, $urandom);
    configure_lane(0, control_word(0, 0, 0, 1), 1);
    configure_lane(1, control_word(0, 0, 0, 1), 47);
    configure_lane(2, control_word(0, 0, 0, 1), 95, 0, coef_pack(-4, 13, -6, 3, 1));
    configure_lane(3, control_word(0, 0, 0, 1, 1), 64);
    run_words(50);

    configure_lane(0, control_word(0, 0, 0, 1, 0, 1), 0, 1);
    configure_lane(1, control_word(0, 0, 0, 1, 0, 1), 10, 33);
    configure_lane(2, control_word(0, 0, 0, 1, 0, 1), 50, 95, coef_pack(-4, 13, -6, 3, 1));
    configure_lane(3, control_word(0, 0, 1, 1, 1, 1), 95, 95);
    run_words(200);

    // refused and reserved values
    reg_write(lane_address(1, LANE_ROTATE), 96);
    reg_write(lane_address(1, LANE_STEP), 96);
    reg_write(lane_address(2, LANE_ROTATE), 127);
    reg_write(lane_address(2, LANE_STEP), 32'hFF);
    reg_expect(lane_address(1, LANE_ROTATE));
    reg_expect(lane_address(1, LANE_STEP));
    reg_expect(lane_address(2, LANE_ROTATE));
    reg_expect(lane_address(2, LANE_STEP));
    reg_write(lane_address(3, LANE_STEP), 32'h80 + 5);
    reg_expect(lane_address(3, LANE_STEP));
    toggle_update(3);
    run_words(60);

    for (int k = 0; k < 4; k++)
      update_against_first(k);
    check_status();
  endtask

  // TEST: FIR LIMITS AND MID-RUN UPDATES
  task automatic test_fir();
    realtime update_ns;
    realtime settled_ns;
    lane_cfg_t updated [4];
    set_seeds(4, random_seed(4), $urandom, $urandom, $urandom);
    configure_lane(0, control_word(2, 3), 0, 0, coef_pack(31, 31, 31, 31, 31));
    configure_lane(1, control_word(2, 3), 0, 0, coef_pack(-32, -32, -32, -32, -32));
    configure_lane(2, control_word(0, 0, 0, 1), 0, 0, coef_pack(-32, 31, -32, 31, -32));
    configure_lane(3, control_word(0, 0, 0, 1, 1), 33, 0, 30'h3FFF_FFFF);
    reg_expect(lane_address(3, LANE_COEF));
    run_words(80);
    sb.check(sb.codes_reach(0, 127), "lane 0 never reached code 127");
    sb.check(sb.codes_reach(1, 0), "lane 1 never reached code 0");
    sb.check(sb.codes_reach(2, 0) && sb.codes_reach(2, 127), "lane 2 did not reach both limits");

    // mid-run inversion and coefficients
    start_run();
    wait_core(60);
    reg_write(lane_address(2, LANE_CFG), 32'(control_word(0, 0, 1, 1)));
    reg_write(lane_address(3, LANE_COEF), 32'(coef_pack(5, 20, -7, 3, 2)));
    after_core_edge();
    update_ns = $realtime;
    reg_write(lane_address(2, LANE_UPDATE), 32'(!sb.regs.update[2]));
    reg_write(lane_address(3, LANE_UPDATE), 32'(!sb.regs.update[3]));
    wait_update(2);
    wait_update(3);
    settled_ns = $realtime + (sb.latency_cycles + 4) * period_ns;
    updated = sb.shadow;
    wait_core(60);
    stop_run();
    sb.check_markers();
    sb.check_lane(0);
    sb.check_lane(1);
    sb.check_lane(2, 1, updated[2], update_ns, settled_ns);
    sb.check_lane(3, 2, updated[3], update_ns, settled_ns);
    check_status();
    run_words(40);
  endtask

  // TEST: SEED JUMP
  task automatic test_seeds();
    logic [31:0] period;
    logic [31:0] status;
    int cycles;
    for (int poly = 0; poly < 5; poly++) begin
      period = 32'(poly_period(poly));
      set_seeds(poly, random_seed(poly), 32'd1, period - 1, 32'hFFFF_FFFF);
      reg_write(REG_OFFSET1, 0);
      reg_write(REG_OFFSET1 + 12'h4, period);
      reg_write(REG_OFFSET1 + 12'h8, $urandom);
      reg_write(REG_JUMP, 1);
      sb.check(sb.regs.jump_busy, "jump refused");

      // refusals while the jump is busy
      reg_write(lane_address(0, LANE_UPDATE), 32'(!sb.regs.update[0]));
      reg_write(REG_JUMP, 1);
      reg_write(REG_POLY, 0);
      reg_write(REG_SEED0, 1);
      reg_write(REG_OFFSET1, 7);
      reg_write(REG_RUN_CMD, RUN_START);
      reg_expect(REG_STATUS);
      reg_expect(REG_SEED1);
      wait_jump(cycles);
      sb.check(cycles < 2200, $sformatf("seed jump took %0d cycles", cycles));
      check_seeds();
    end

    // lanes run at their offsets
    configure_lane(0, control_word(0));
    configure_lane(1, control_word(0));
    configure_lane(2, control_word(0));
    configure_lane(3, control_word(0));
    run_words(30);

    // seeds valid cleared by writes
    reg_write(REG_POLY, 4);
    reg_expect(REG_STATUS);
    reg_write(lane_address(1, LANE_UPDATE), 32'(!sb.regs.update[1]));
    set_seeds(4, random_seed(4), 5, 6, 7);
    reg_write(REG_SEED0, 32'(random_seed(4)));
    reg_expect(REG_STATUS);
    reg_write(REG_JUMP, 1);
    wait_jump(cycles);
    reg_write(REG_OFFSET1 + 12'h8, 9);
    reg_expect(REG_STATUS);
    reg_write(lane_address(3, LANE_UPDATE), 32'(!sb.regs.update[3]));
    reg_write(lane_address(3, LANE_CFG), 32'(control_word(2, 1)));
    toggle_update(3);

    // zero seeds
    reg_write(REG_SEED0, 0);
    reg_write(REG_SEED0, 32'h8000_0000);
    reg_write(REG_SEED0, 32'h80);
    reg_write(REG_POLY, 0);
    reg_write(REG_SEED0, 32'h80);
    reg_write(REG_SEED0, 32'h81);
    reg_write(REG_POLY, 4);
    reg_write(REG_SEED0, 32'h100);
    reg_write(REG_POLY, 0);
    reg_expect(REG_SEED0);
    reg_write(lane_address(0, LANE_UPDATE), 32'(!sb.regs.update[0]));
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(1)));
    toggle_update(0);
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(0)));
    reg_write(lane_address(0, LANE_UPDATE), 32'(!sb.regs.update[0]));
    reg_write(REG_JUMP, 1);
    wait_jump(cycles);
    check_seeds();
    reg_write(lane_address(2, LANE_UPDATE), 32'(!sb.regs.update[2]));
    reg_write(REG_SEED0, 32'h5);
    toggle_update(0);

    // Lane 1's clock is held so that its update stays pending while a jump is refused.
    set_seeds(1, random_seed(1), 3, 4, 5);
    wclk_held[1] = 1;
    reg_write(lane_address(1, LANE_UPDATE), 32'(!sb.regs.update[1]));
    reg_write(REG_JUMP, 1);
    write_lane_fields(1, 12);
    reg_write(lane_address(1, LANE_UPDATE), 32'(sb.regs.update[1]));
    reg_write(lane_address(1, LANE_UPDATE), 32'(!sb.regs.update[1]));
    read_lane_status(1, status);
    sb.check(status[0], "lane 1 update not pending while its clock is held");
    wclk_held[1] = 0;
    wait_update(1);
    reset_lane(1);
    reg_write(REG_JUMP, 1);
    wait_jump(cycles);
    configure_lane(1, control_word(0, 0, 0, 1), 3);
    run_words(30);
  endtask

  // STOP AGAINST TRIGGER
  // The trigger moves one cycle a try across the stop's cycle. Before it the
  // run starts and stops, and from it on the stop wins and no run starts.
  task automatic stop_against_trigger();
    int words [8];
    int first;
    int last;
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(REG_RUN_CMD, RUN_ARM);
      sb.begin_capture();
      fork
        trigger_after_write(offset);
      join_none
      stop_run();
      sb.find_run(0, first, last);
      words[offset] = (first < 0) ? 0 : last - first + 1;
      if (sb.marker_ns.size() > 0)
        sb.check_lanes();
      else
        sb.check_idle(DRAIN_CYCLES);
      reg_expect(REG_STATUS);
    end
    sb.check(words[0] > 0 && words[7] == 0, $sformatf("trigger offsets do not straddle the stop: %p", words));
    for (int offset = 1; offset < 8; offset++)
      sb.check(words[offset] <= words[offset - 1], $sformatf("a later trigger gave a longer run: %p", words));
  endtask

  // TEST: AXI ERRORS, RUN CONTROL, STORE AND LOOP
  task automatic test_axi();
    logic [11:0] holes [$];
    logic [11:0] read_only [$];
    logic [31:0] data;
    logic [31:0] previous;
    logic [1:0] resp;
    word_t old_word;
    word_t new_word;

    holes = '{12'h038, 12'h03C, 12'h05C, 12'h060, 12'h0FC, 12'h118, 12'h13C, 12'h158, 12'h1FC, 12'h200, 12'h400,
              12'hFFC};
    read_only = '{REG_ID, REG_STATUS, REG_SEED1, REG_SEED1 + 12'h4, REG_SEED1 + 12'h8, 12'h114, 12'h154, 12'h194,
                  12'h1D4};
    foreach (holes[i]) begin
      reg_write(holes[i], 32'h1);
      reg_expect(holes[i]);
    end
    foreach (read_only[i])
      reg_write(read_only[i], 32'h0);
    reg_expect(REG_ID);
    reg_expect(REG_SEED1);

    // partial strobes
    reg_write(REG_POLY, 2, 4'h1);
    reg_write(REG_SEED0, 32'h55, 4'h7);
    reg_write(REG_LOOP_START, 5, 4'h0);
    reg_write(REG_STAGE0 + 12'h8, 32'hDEAD_BEEF, 4'hE);
    reg_write(lane_address(2, LANE_CFG), 32'h1, 4'h3);
    reg_write(lane_address(1, LANE_UPDATE), 32'h1, 4'h1);
    reg_write(REG_RUN_CMD, RUN_START, 4'h1);
    check_registers();

    // bad values and reserved bits
    reg_write(REG_POLY, 5);
    reg_write(REG_POLY, 7);
    reg_write(REG_POLY, 32'hFFFF_FFF9);
    reg_write(REG_POLY + 12'h1, 3);
    reg_write(REG_RUN_CMD, 0);
    reg_write(REG_RUN_CMD, 3);
    reg_write(REG_RUN_CMD, 6);
    reg_write(REG_RUN_CMD, 7);
    reg_write(REG_JUMP, 0);
    reg_write(REG_JUMP, 2);
    reg_write(lane_address(0, LANE_CFG), 32'h23);
    reg_write(lane_address(0, LANE_CFG), 32'hFFFF_FE20);
    reg_write(lane_address(1, LANE_ROTATE), 96);
    reg_write(lane_address(1, LANE_STEP), 127);
    reg_write(lane_address(3, LANE_COEF), 32'hC000_0000 | 32'(coef_pack(1, 2, 3, 4, 5)));
    reg_write(REG_STAGE0, 32'h1234_5678);
    reg_write(REG_OFFSET1 + 12'h4, 32'hFFFF_FFFF);
    reg_write(REG_LOOP_END, 32'hFFFF_FC07);
    check_registers();

    // store round trip
    fill_store(1020, 12);
    for (int i = 0; i < 12; i += 5) begin
      stage_word('0);
      reg_write(REG_STORE_CMD, 32'((1020 + i) % STORE_WORDS));
      check_registers();
    end

    // wrapping loop and refusals while running
    set_loop(1020, 3);
    set_seeds(1, random_seed(1), 11, 12, 13);
    configure_lane(0, control_word(1));
    configure_lane(1, control_word(1, 0, 0, 1, 1));
    configure_lane(2, control_word(2, 1));
    configure_lane(3, control_word(2, 2, 1, 1));
    start_run();
    reg_expect(REG_STATUS);
    reg_write(REG_RUN_CMD, RUN_START);
    reg_write(REG_RUN_CMD, RUN_ARM);
    reg_write(REG_JUMP, 1);
    reg_write(REG_LOOP_START, 0);
    reg_write(REG_LOOP_END, 0);
    old_word = sb.regs.store[1021];
    reg_write(REG_STAGE0, 32'hA5A5_A5A5);
    reg_write(REG_STORE_CMD, 32'h8000_0000 | 1021);
    reg_write(REG_STORE_CMD, 1022);
    sb.check(sb.regs.store[1021] == old_word, "model changed the store while running");
    reg_expect(REG_STAGE0);
    wait_core(100);
    stop_run();
    sb.check_lanes();
    check_status();
    reg_write(REG_STORE_CMD, 1021);
    reg_expect(REG_STAGE0);
    reg_expect(REG_STAGE0 + 12'h14);

    // arm, trigger and stop
    reg_write(REG_RUN_CMD, RUN_ARM);
    reg_expect(REG_STATUS);
    reg_write(REG_RUN_CMD, RUN_ARM);
    reg_write(REG_RUN_CMD, RUN_START);
    reg_write(REG_LOOP_END, 4);
    reg_write(REG_STORE_CMD, 1020);
    reg_write(REG_RUN_CMD, RUN_STOP);
    reg_expect(REG_STATUS);
    watch_idle(40);
    pulse_trigger();
    watch_idle(40);
    reg_write(REG_RUN_CMD, RUN_ARM);
    sb.begin_capture();
    pulse_trigger();
    sb.regs.trigger();
    wait_core(4);
    reg_expect(REG_STATUS);
    wait_core(60);
    stop_run();
    sb.check_lanes();
    check_status();

    // commit and trigger in one cycle, armed
    new_word = random_word();
    stage_word(new_word);
    reg_write(REG_RUN_CMD, RUN_ARM);
    sb.begin_capture();
    fork
      trigger_after_write(0);
    join_none
    reg_write(REG_STORE_CMD, 32'h8000_0000 | 1020);
    sb.regs.trigger();
    wait_core(50);
    stop_run();
    sb.check_lanes();
    check_status();
    reg_write(REG_STORE_CMD, 1020);
    reg_expect(REG_STAGE0);

    // commit and trigger in one cycle, not armed
    stage_word(new_word);
    sb.begin_capture();
    fork
      trigger_after_write(0);
    join_none
    reg_write(REG_STORE_CMD, 32'h8000_0000 | 1020);
    watch_idle(40);
    reg_expect(REG_STATUS);

    // start right after a commit
    store_word(1020, random_word());
    run_words(30);
    stop_against_trigger();

    // read and write of one register
    previous = sb.regs.offset[1];
    fork
      reg_write(REG_OFFSET1, 32'h0BAD_F00D);
      begin
        axi_read(REG_OFFSET1, data, resp);
        sb.check(resp === OKAY && (data === previous || data === 32'h0BAD_F00D),
                 $sformatf("read beside a write: %08h, response %0d", data, resp));
      end
    join
    reg_expect(REG_OFFSET1);
  endtask

  // TEST: REPEATED RUNS AND A MID-RUN POLYNOMIAL CHANGE
  task automatic test_repeat();
    codes_t first_run [4][$];
    realtime start_ns;
    realtime first_latency [4];
    realtime latency;
    int shorter;
    fill_store(300, 20);
    set_loop(300, 319);
    set_seeds(2, random_seed(2), 77, 1000, 5);
    configure_lane(0, control_word(0, 0, 0, 1, 1, 1), 7, 11, coef_pack(-5, 20, -6, 2, 1));
    configure_lane(1, control_word(1, 0, 1, 1, 1, 1), 90, 95, coef_pack(3, 18, -4, -2, 0));
    configure_lane(2, control_word(0, 0, 1, 0, 1), 48, 0, coef_pack(-7, 25, 4, -3, 0));
    configure_lane(3, control_word(1, 0, 0, 0, 1, 1), 1, 33);
    run_words(120);
    for (int k = 0; k < 4; k++) begin
      first_run[k] = sb.last_run[k];
      first_latency[k] = sb.last_first_ns[k] - sb.last_marker_ns;
    end
    run_words(120);

    // The stop lands only to the AXI cycle, so two runs may differ in their last word.
    for (int k = 0; k < 4; k++) begin
      shorter = (sb.last_run[k].size() < first_run[k].size()) ? sb.last_run[k].size() : first_run[k].size();
      sb.check(sb.last_run[k].size() <= first_run[k].size() + 1 && first_run[k].size() <= sb.last_run[k].size() + 1,
               $sformatf("lane %0d: %0d words, then %0d", k, first_run[k].size(), sb.last_run[k].size()));
      sb.check(sb.same_words(k, first_run[k], shorter - 1), $sformatf("lane %0d: runs programmed alike differ", k));
      latency = sb.last_first_ns[k] - sb.last_marker_ns;
      sb.check(latency - first_latency[k] < 0.0005 && first_latency[k] - latency < 0.0005,
               $sformatf("lane %0d: latency %0.3f ns, then %0.3f ns", k, first_latency[k], latency));
    end

    // Mid-run POLY, SEED0 and first-word fields reach a lane at its next run only.
    // A PRBS lane other than lane 0 can't update until a jump makes the seeds
    // valid again, and a lane of another source can.
    start_run();
    wait_core(50);
    reg_write(REG_POLY, 4);
    reg_write(REG_SEED0, 32'(random_seed(4)));
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(0)));
    reg_write(lane_address(0, LANE_ROTATE), 30);
    reg_write(lane_address(0, LANE_STEP), 2);
    reg_write(lane_address(0, LANE_UPDATE), 32'(!sb.regs.update[0]));
    reg_write(lane_address(2, LANE_UPDATE), 32'(!sb.regs.update[2]));
    reg_write(lane_address(1, LANE_UPDATE), 32'(!sb.regs.update[1]));
    reg_write(lane_address(2, LANE_CFG), 32'(control_word(2, 2, 1)));
    reg_write(lane_address(2, LANE_ROTATE), 3);
    reg_write(lane_address(2, LANE_UPDATE), 32'(!sb.regs.update[2]));
    wait_update(0);
    wait_update(1);
    wait_update(2);
    wait_core(50);
    stop_run();
    sb.check_lanes();
    check_status();
    run_words(60);

    // Stop and start written back to back bring a first word as near the last
    // run word as the slave allows. Lane 0 turns the one-word adjustment on and
    // changes its sweep step at that first word.
    configure_lane(0, control_word(0, 0, 0, 1, 0, 1), 7, 11);
    start_run();
    wait_core(60);
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(0, 0, 0, 1, 0, 1, 1)));
    reg_write(lane_address(0, LANE_STEP), 50);
    toggle_update(0);
    wait_core(20);
    stop_then_start(start_ns);
    wait_core(80);
    stop_run();
    sb.drop_earlier_run(start_ns);
    sb.check_lanes();
    check_status();
  endtask

  task automatic stop_then_start(output realtime start_ns);
    logic [1:0] want_stop;
    logic [1:0] want_start;
    logic [1:0] got_stop;
    logic [1:0] got_start;
    want_stop = sb.model_write(REG_RUN_CMD, RUN_STOP, 4'hF);
    want_start = sb.model_write(REG_RUN_CMD, RUN_START, 4'hF);
    u_axi.write_pair(REG_RUN_CMD, RUN_STOP, RUN_START, got_stop, got_start);
    sb.judge_write(REG_RUN_CMD, RUN_STOP, 4'hF, want_stop, got_stop);
    sb.judge_write(REG_RUN_CMD, RUN_START, 4'hF, want_start, got_start);
    start_ns = accept_edge_ns();
  endtask

  // RESET TASKS
  // reset pulse clear of clock edges
  task automatic pulse_reset(ref logic reset_n, output realtime assert_ns, output realtime release_ns);
    #(0.137 * period_ns);
    reset_n = 0;
    assert_ns = $realtime;
    wait_core(RESET_CYCLES);
    #(0.61 * period_ns);
    reset_n = 1;
    release_ns = $realtime;
  endtask

  // lane reset outside a run
  task automatic reset_lane(int lane);
    #(0.2 * period_ns);
    rst_wclk_n[lane] = 0;
    sb.regs.not_ready[lane] = 1;
    wait_core(RESET_CYCLES);
    rst_wclk_n[lane] = 1;
    sb.shadow[lane] = sb.regs.lane_cfg(lane);
    sb.waiting[lane] = 1;
    sb.slip_expected[lane] = 0;
    wait_lane_ready(lane);
  endtask

  // non-default registers, lane 2 updated twice
  task automatic configure_busy();
    fill_store(500, 8);
    set_loop(500, 507);
    set_seeds(3, random_seed(3), 1, 2, 3);
    configure_lane(0, control_word(1, 0, 0, 1), 9);
    configure_lane(1, control_word(0, 0, 1, 1, 1), 20, 0, coef_pack(-3, 17, -5, 2, 0));
    configure_lane(2, control_word(0, 0, 0, 0, 0, 1), 0, 5);
    configure_lane(2, control_word(0, 0, 1, 0, 0, 1), 0, 9);
    configure_lane(3, control_word(2, 1, 0, 1), 0, 0, coef_pack(2, 20, 0, 0, 0));
    reg_write(REG_STAGE0 + 12'h4, 32'h1357_9BDF);
  endtask

  // TEST: rst_core_n ALONE
  // The register model resets as the reset asserts, so an access presented
  // during the reset is judged against the reset state.
  task automatic model_core_reset();
    sb.reset_core();
    wait_core(8);
  endtask

  // A response already shown when the reset came is kept, and any other is SLVERR.
  function automatic void judge_in_flight(string kind, bit shown, logic [1:0] resp, int responses);
    sb.check(responses == 1, $sformatf("%0d responses to one %s in flight at rst_core_n", responses, kind));
    sb.check(resp === (shown ? OKAY : SLVERR), $sformatf("%s in flight at rst_core_n: response %0d, shown before %0d",
                                                          kind, resp, shown));
  endfunction

  task automatic test_reset_core();
    realtime assert_ns;
    realtime release_ns;
    logic [1:0] resp;
    logic [31:0] data;
    int responses;
    bit shown;

    configure_busy();
    start_run();
    wait_core(200);

    // reset mid-run with accesses pending
    responses = u_axi.read_responses;
    fork
      u_axi.read(REG_LOOP_END, data, resp, 1);
      begin
        @(u_axi.read_accepting);
        @(posedge clk_core);
        pulse_reset(rst_core_n, assert_ns, release_ns);
      end
      begin
        @(negedge rst_core_n);
        shown = axi_rvalid;
        model_core_reset();
        reg_write(lane_address(2, LANE_CFG), 32'(control_word(2, 3)));
        sb.check(u_axi.accepted_ns > release_ns, "write accepted while rst_core_n was asserted");
        sb.check(u_axi.accepted_ns < release_ns + 12.0 * period_ns, "first write after rst_core_n accepted late");
        reg_write(REG_LOOP_START, 500);
      end
    join
    u_axi.take_read_response(data, resp);
    wait_core(20);
    judge_in_flight("read", shown, resp, u_axi.read_responses - responses);

    // The lanes leave reset after the register file, so they reload the reset
    // polynomial and seeds, and a POLY or SEED0 write reaches no lane without
    // an update.
    reg_write(REG_POLY, 3);
    reg_write(REG_SEED0, 32'h6D);

    // lanes idle, registers reset
    sb.cut_ns = '{default: assert_ns};
    sb.cut_cycles = '{default: 6};
    stop_run();
    sb.check_lanes();
    for (int k = 0; k < 4; k++)
      wait_lane_ready(k);
    check_registers();
    check_status();
    reg_write(REG_STORE_CMD, 501);
    reg_expect(REG_STAGE0);
    set_loop(500, 507);
    watch_idle(30);

    // reset configuration on every lane
    run_words(60);
    for (int k = 1; k < 4; k++)
      sb.check(sb.same_words(k, sb.last_run[0], sb.last_run[0].size()),
               $sformatf("lane %0d differs from lane 0 on the reset configuration", k));

    // write in flight at a reset
    responses = u_axi.write_responses;
    fork
      u_axi.write(REG_STAGE0 + 12'h4, 32'h0246_8ACE, resp, 4'hF, 1);
      begin
        @(u_axi.write_accepting);
        @(posedge clk_core);
        pulse_reset(rst_core_n, assert_ns, release_ns);
      end
      begin
        @(negedge rst_core_n);
        shown = axi_bvalid;
        model_core_reset();
        reg_expect(REG_STATUS);
        sb.check(u_axi.accepted_ns > release_ns, "read accepted while rst_core_n was asserted");
      end
    join
    u_axi.take_write_response(resp);
    wait_core(20);
    judge_in_flight("write", shown, resp, u_axi.write_responses - responses);
    for (int k = 0; k < 4; k++)
      wait_lane_ready(k);
    check_registers();

    // store write in flight at a reset; the word it addressed is left
    // unspecified and is never read again
    responses = u_axi.write_responses;
    fork
      u_axi.write(REG_STORE_CMD, 32'h8000_0384, resp, 4'hF, 1);
      begin
        @(u_axi.write_accepting);
        @(posedge clk_core);
        pulse_reset(rst_core_n, assert_ns, release_ns);
      end
      begin
        @(negedge rst_core_n);
        shown = axi_bvalid;
        model_core_reset();
      end
    join
    u_axi.take_write_response(resp);
    wait_core(20);
    sb.check(!shown, "store write answered before it reached the SRAMs");
    judge_in_flight("store write", shown, resp, u_axi.write_responses - responses);
    for (int k = 0; k < 4; k++)
      wait_lane_ready(k);
    check_registers();
    check_release_timing();
  endtask

  // LANE READY AFTER A RELEASE
  // A lane's tx_wclk side sees either of its resets three tx_wclk cycles after
  // its reset input rises. The lanes' rst_core_n input rises one clk_core cycle
  // after the register file leaves reset, and the register file takes its
  // first access at the next clk_axi edge. An rst_wclkK_n released one
  // clk_core cycle after a clk_axi edge stands at the same point of both
  // grids, so the lane must show ready the same number of clk_axi cycles
  // after the first access in both cases. One status read a pulse, each a
  // cycle later than the last, finds that cycle exactly.
  localparam int READY_CYCLES = 12;
  int ready_seen [2][4][READY_CYCLES];    // by reset kind, lane and clk_axi cycle; -1 not read
  realtime write_edge_ns;
  realtime read_edge_ns;

  // The first access is a write of the lane's rotation, refused while the lane
  // is not ready. The status read goes with it, or offset cycles after it.
  task automatic access_after_release(int lane, int offset, output logic [31:0] status);
    fork
      reg_write(lane_address(lane, LANE_ROTATE), 7);
      begin
        @(u_axi.write_accepting);
        @(posedge clk_axi_out);
        write_edge_ns = $realtime;
      end
      begin
        if (offset > 0) begin
          @(u_axi.write_accepting);
          repeat (offset - 1)
            @(posedge clk_axi_out);
        end
        fork
          read_lane_status(lane, status);
          begin
            @(u_axi.read_accepting);
            @(posedge clk_axi_out);
            read_edge_ns = $realtime;
          end
        join
      end
    join
  endtask

  function automatic int axi_cycles(realtime from_ns, realtime to_ns);
    return int'($floor((to_ns - from_ns) / (2.0 * period_ns) + 0.5));
  endfunction

  // Returns the status read's clk_axi cycle, counted from the first access.
  task automatic release_core(int lane, int offset, output int cycle, output bit ready);
    realtime assert_ns;
    realtime release_ns;
    logic [31:0] status;
    fork
      pulse_reset(rst_core_n, assert_ns, release_ns);
      begin
        @(negedge rst_core_n);
        sb.reset_core();
        access_after_release(lane, offset, status);
      end
    join
    sb.check(write_edge_ns > release_ns && write_edge_ns < release_ns + 12.0 * period_ns,
             $sformatf("first access %0.3f ns after the release of rst_core_n", write_edge_ns - release_ns));
    cycle = axi_cycles(write_edge_ns, read_edge_ns);
    ready = !status[1];
    for (int k = 0; k < 4; k++)
      wait_lane_ready(k);
  endtask

  // rst_wclkK_n is released one clk_core cycle after a clk_axi edge, as the lanes' rst_core_n is.
  task automatic release_wclk(int lane, int offset, output int cycle, output bit ready);
    realtime reference_ns;
    logic [31:0] status;
    #(0.2 * period_ns);
    rst_wclk_n[lane] = 0;
    sb.regs.not_ready[lane] = 1;
    wait_core(RESET_CYCLES);
    @(posedge clk_axi_out);
    reference_ns = $realtime;
    fork
      begin
        @(posedge clk_core);
        #0.001;
        rst_wclk_n[lane] = 1;
      end
      access_after_release(lane, offset, status);
    join
    sb.check(axi_cycles(reference_ns, write_edge_ns) == 1,
             $sformatf("lane %0d: first access %0d clk_axi cycles after the edge ahead of its release", lane,
                       axi_cycles(reference_ns, write_edge_ns)));
    cycle = axi_cycles(write_edge_ns, read_edge_ns);
    ready = !status[1];
    sb.shadow[lane] = sb.regs.lane_cfg(lane);
    sb.waiting[lane] = 1;
    sb.slip_expected[lane] = 0;
    wait_lane_ready(lane);
  endtask

  // first clk_axi cycle that reads ready, where the cycle before read not ready
  function automatic int first_ready(int kind, int lane);
    for (int cycle = 1; cycle < READY_CYCLES; cycle++)
      if (ready_seen[kind][lane][cycle] == 1)
        return (ready_seen[kind][lane][cycle - 1] == 0) ? cycle : -1;
    return -1;
  endfunction

  task automatic check_release_timing();
    int cycle;
    bit ready;
    int after_core;
    int after_wclk;
    foreach (ready_seen[kind, lane, index])
      ready_seen[kind][lane][index] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int kind = 0; kind < 2; kind++) begin
        ready = 0;
        for (int offset = 0; offset < READY_CYCLES && !ready; offset++) begin
          if (kind == 0)
            release_core(lane, offset, cycle, ready);
          else
            release_wclk(lane, offset, cycle, ready);
          if (cycle >= 0 && cycle < READY_CYCLES)
            ready_seen[kind][lane][cycle] = int'(ready);
        end
      end
      after_core = first_ready(0, lane);
      after_wclk = first_ready(1, lane);
      $display("- lane %0d ready %0d clk_axi cycles after the first access after rst_core_n, %0d after rst_wclk%0d_n",
               lane, after_core, after_wclk, lane);
      sb.check(after_core > 0 && after_wclk > 0, $sformatf("lane %0d: status reads missed the ready cycle", lane));
      sb.check(after_core == after_wclk,
               $sformatf("lane %0d ready %0d clk_axi cycles after the first access after rst_core_n, %0d after rst_wclk%0d_n",
                         lane, after_core, after_wclk, lane));
    end
  endtask

  // TEST: rst_axi_n ALONE
  task automatic test_reset_axi();
    realtime assert_ns;
    realtime release_ns;
    logic [1:0] resp;
    logic [31:0] data;
    int writes;
    int reads;
    configure_busy();
    start_run();
    wait_core(150);

    // held responses dropped by the reset
    void'(sb.model_write(REG_STAGE0 + 12'h8, 32'h2468_ACE0, 4'hF));
    u_axi.write(REG_STAGE0 + 12'h8, 32'h2468_ACE0, resp, 4'hF, 1);
    u_axi.read(REG_LOOP_START, data, resp, 1);
    wait_core(12);
    writes = u_axi.write_responses;
    reads = u_axi.read_responses;
    fork
      pulse_reset(rst_axi_n, assert_ns, release_ns);
      begin
        @(negedge rst_axi_n);
        wait (rst_axi_n === 1'b1);
        fork
          reg_expect(REG_STAGE0 + 12'h8);
          reg_write(lane_address(1, LANE_ROTATE), 44);
        join
        sb.check(u_axi.accepted_ns < release_ns + 12.0 * period_ns, "first access after rst_axi_n accepted late");
      end
    join
    wait_core(8);
    sb.check(u_axi.write_responses == writes + 1, "write responses around rst_axi_n");
    sb.check(u_axi.read_responses == reads + 1, "read responses around rst_axi_n");
    wait_core(200);
    stop_run();
    sb.check_lanes();
    check_status();
    check_registers();
    reg_write(REG_STORE_CMD, 503);
    reg_expect(REG_STAGE0);
    toggle_update(1);
    run_words(40);
  endtask

  // TEST: EACH rst_wclkK_n ALONE
  task automatic lane_reset_in_run(int lane);
    logic [31:0] status;
    realtime release_ns;

    // A field written without an update is loaded at the release.
    reg_write(lane_address(lane, LANE_ROTATE), 40 + lane);
    #(0.29 * period_ns);
    rst_wclk_n[lane] = 0;
    sb.cut_ns[lane] = $realtime;
    sb.cut_cycles[lane] = 3;
    wait_core(16);
    sb.regs.not_ready[lane] = 1;
    read_lane_status(lane, status);
    sb.check(status[1], $sformatf("lane %0d ready while in reset", lane));
    write_lane_fields(lane, 50 + lane);
    reg_write(lane_address(lane, LANE_UPDATE), 32'(!sb.regs.update[lane]));
    #(0.41 * period_ns);
    rst_wclk_n[lane] = 1;
    release_ns = $realtime;
    sb.release_ns[lane] = release_ns;

    // first access once ready
    poll_lane(lane, 1, status);
    sb.regs.not_ready[lane] = 0;
    sb.shadow[lane] = sb.regs.lane_cfg(lane);
    reg_write(lane_address(lane, LANE_ROTATE), 60 + lane);
    sb.check(!status[0] && status[2] && !status[3], $sformatf("lane %0d status %02h after its reset", lane, status));
    sb.check($realtime - release_ns < 60 * period_ns, $sformatf("lane %0d ready late after its reset", lane));
    sb.waiting[lane] = 1;
  endtask

  // A new polynomial, SEED0 and jump before the lane resets must not reach the
  // lanes, which reload the copies taken at their last update.
  task automatic test_reset_wclk();
    configure_busy();
    toggle_update(2);
    set_seeds(1, random_seed(1), 40, 50, 60);
    for (int pair = 0; pair < 2; pair++) begin
      start_run();
      wait_core(80);
      lane_reset_in_run(pair);
      wait_core(60);
      lane_reset_in_run(pair + 2);
      wait_core(60);
      stop_run();
      sb.check_lanes();
      check_status();
    end
    run_words(50);
    check_registers();
  endtask

  // TEST: tx_wclk PHASES, ALIGNMENT AND SLIP
  task automatic check_straddle(int apart);
    sb.check(sb.nearest_edge(1) == sb.nearest_edge(0) + apart,
             $sformatf("lanes 0 and 1 at DAC edges %0d and %0d, want %0d apart", sb.nearest_edge(0),
                       sb.nearest_edge(1), apart));
  endtask

  task automatic test_phase();
    logic [31:0] status;
    set_seeds(4, random_seed(4), 32'd192, 32'd0, 32'd5000);
    configure_lane(0, control_word(0, 0, 0, 1, 1, 1), 5, 33);
    configure_lane(1, control_word(0, 0, 0, 1));
    configure_lane(2, control_word(0, 0, 0, 1), 0, 0, coef_pack(-4, 18, -5, 0, 0));
    configure_lane(3, control_word(0, 0, 0, 1, 1));
    run_words(40);

    // Lane 0's clock leads the clk_core edge that lane 1's trails, so lane 0 sends each word
    // one DAC edge early.
    check_straddle(1);

    // one-word adjustment on lane 0, kept until an update takes it off
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(0, 0, 0, 1, 1, 1, 1)));
    toggle_update(0);
    check_lane_status(0);
    run_words(40);
    check_straddle(0);
    reg_write(lane_address(0, LANE_CFG), 32'(control_word(0, 0, 0, 1, 1, 1)));
    run_words(40);
    check_straddle(0);

    // long run near the sampling edge
    run_words(1500);

    // A phase step of one cycle stays within the distance tolerance, and a second one is a slip.
    shift_ps[3] = period_ps;
    wait_core(40);
    check_lane_status(3);
    shift_ps[3] = period_ps;
    wait_core(40);
    sb.slip_expected[3] = 1;
    check_lane_status(3);
    reset_lane(3);
    toggle_update(0);
    run_words(40);
    check_straddle(1);
  endtask

  // MAIN
  function automatic void set_phases();
    case (test_name)
      "phase": begin
        phase_ps[0] = 20;
        phase_ps[1] = period_ps - 17;
        phase_ps[2] = 1;
        phase_ps[3] = period_ps / 2;
      end
      "reset_wclk", "reset_core": begin
        phase_ps[0] = period_ps / 3;
        phase_ps[1] = period_ps - 40;
        phase_ps[2] = 60;
        phase_ps[3] = 2 * period_ps / 3;
      end
      default: begin
        for (int k = 0; k < 4; k++)
          phase_ps[k] = period_ps * (2 * k + 1) / 8;
      end
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.857;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    sb = new(test_name, period_ns);
    write_pending = 0;
    read_pending = 0;
    core_count = 0;
    core_releases = 0;
    axi_long_gaps = 0;
    axi_bad_gaps = 0;
    axi_rise_ns = 0;
    core_release_ns = 0;
    trigger_in = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    rst_core_n = 0;
    rst_axi_n = 0;
    rst_wclk_n = 0;
    for (int k = 0; k < 4; k++) begin
      shift_ps[k] = 0;
      wclk_held[k] = 0;
      wclk_count[k] = 0;
      fclk_rose[k] = 0;
    end
    set_phases();
    fork
      core_clock();
      word_clock(0);
      word_clock(1);
      word_clock(2);
      word_clock(3);
    join_none
    reset_all();
    case (test_name)
      "workload": test_workload();
      "patterns": test_patterns();
      "rotation": test_rotation();
      "fir": test_fir();
      "seeds": test_seeds();
      "axi": test_axi();
      "repeat": test_repeat();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_wclk": test_reset_wclk();
      "phase": test_phase();
      default: sb.check(0, $sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
