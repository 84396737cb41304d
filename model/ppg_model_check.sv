`timescale 1ns / 1ps

module ppg_model_check;

  import ppg_model_pkg::*;

  int checks;
  int failures;
  string vectors_path;
  word_t vectors [35];

  task automatic expect_equal(string what, longint got, longint want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("MODEL FAIL %s: got %0h, want %0h", what, got, want);
    end
  endtask

  // PRBS PERIODS
  task automatic check_periods();
    state_t seed;
    state_t state;
    bit unused;
    longint steps;
    gf2_matrix power;
    gf2_matrix identity;
    for (int poly = 0; poly < 4; poly++) begin
      seed = state_t'(1);
      state = prbs_step(poly, seed, unused);
      steps = 1;
      while (state != seed && steps <= poly_period(poly)) begin
        state = prbs_step(poly, state, unused);
        steps++;
      end
      expect_equal($sformatf("period of poly %0d", poly), steps, poly_period(poly));
    end
    identity = new();
    identity.set_identity(31);
    power = step_power(4, poly_period(4));
    expect_equal("PRBS31 matrix to the period is identity", power.equals(identity), 1);
    power = step_power(4, 1);
    expect_equal("PRBS31 step is not identity", power.equals(identity), 0);
  endtask

  // JUMP AGAINST STEPPING
  task automatic check_jumps();
    state_t seed;
    state_t stepped;
    longint offsets [6] = '{0, 1, 2, 97, 1000, 4999};
    for (int poly = 0; poly < 5; poly++) begin
      seed = state_t'($urandom) & length_mask(poly);
      if (seed == 0)
        seed = 1;
      foreach (offsets[n]) begin
        stepped = prbs_advance(poly, seed, offsets[n]);
        expect_equal($sformatf("jump poly %0d offset %0d", poly, offsets[n]),
                     seed_jump(poly, 32'(seed), 32'(offsets[n])), stepped);
      end
      expect_equal($sformatf("poly %0d offset period-1 then one step", poly),
                   prbs_advance(poly, seed_jump(poly, 32'(seed), 32'(poly_period(poly) - 1)), 1), seed);
    end
  endtask

  // KNOWN ANSWERS
  task automatic check_vectors();
    longint offsets [5];
    state_t seed;
    state_t state;
    word_t word;
    bit out;
    for (int poly = 0; poly < 5; poly++) begin
      seed = 31'h4D2B5E17 & length_mask(poly);
      state = seed;
      for (int w = 0; w < 2; w++) begin
        for (int j = 0; j < WORD_BITS; j++) begin
          state = prbs_step(poly, state, out);
          word[j] = out;
        end
        expect_equal($sformatf("poly %0d word %0d low bits", poly, w), longint'(word[63:0]), longint'(vectors[7*poly+w][63:0]));
        expect_equal($sformatf("poly %0d word %0d high bits", poly, w), longint'(word[191:128]), longint'(vectors[7*poly+w][191:128]));
      end
      offsets[0] = 0;
      offsets[1] = 1;
      offsets[2] = poly_period(poly) - 1;
      offsets[3] = 64'hFFFF_FFFF;
      offsets[4] = 12345;
      foreach (offsets[n])
        expect_equal($sformatf("poly %0d jump %0d", poly, n),
                     seed_jump(poly, 32'(seed), 32'(offsets[n])), longint'(vectors[7*poly+2+n]));
    end
  endtask

  // LANE TASKS
  function automatic lane_cfg_t constant_cfg(int level, bit gray, bit invert);
    lane_cfg_t cfg;
    cfg = DEFAULT_CFG;
    cfg.control = {1'b0, 1'b0, 1'b0, gray, invert, 2'(level), 2'd2};
    return cfg;
  endfunction

  // Codes of a run of the given length, one output word per input word
  task automatic run_lane(lane_model lane, int words, word_t data [$], output codes_t codes [$]);
    codes_t out;
    codes = {};
    for (int i = 0; i <= words; i++) begin
      out = lane.push(i < words, i == 0, (i < data.size()) ? data[i] : '0);
      if (i > 0)
        codes.push_back(out);
    end
  endtask

  // MAPPER
  task automatic check_mapper();
    lane_model lane;
    codes_t codes [$];
    word_t none [$];
    int level;
    int gray_of [4] = '{0, 1, 3, 2};
    for (int pair = 0; pair < 4; pair++)
      for (int gray = 0; gray < 2; gray++)
        for (int invert = 0; invert < 2; invert++) begin
          lane = new(4);
          lane.load(constant_cfg(pair, gray, invert));
          run_lane(lane, 2, none, codes);
          level = gray ? gray_of[pair] : pair;
          if (invert)
            level = 3 - level;
          expect_equal($sformatf("constant %0d gray %0d invert %0d", pair, gray, invert),
                       code_of(codes[1], 40), 64 + 16 * (2 * level - 3));
        end
  endtask

  // PRECODER
  task automatic check_precoder();
    lane_model plain;
    lane_model coded;
    lane_cfg_t cfg;
    codes_t plain_codes [$];
    codes_t coded_codes [$];
    word_t none [$];
    int previous;
    int level;
    int want;
    cfg = DEFAULT_CFG;
    cfg.poly = 3;
    cfg.seed = 31'h1234;
    plain = new(4);
    plain.load(cfg);
    cfg.control[6] = 1;
    coded = new(4);
    coded.load(cfg);
    run_lane(plain, 4, none, plain_codes);
    run_lane(coded, 4, none, coded_codes);
    previous = 0;
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SYMBOLS; s++) begin
        level = (code_of(coded_codes[i], s) - 16) / 32;
        want = (code_of(plain_codes[i], s) - 16) / 32;
        expect_equal($sformatf("precoded word %0d symbol %0d decodes", i, s), (level + previous) % 4, want);
        previous = level;
      end
  endtask

  // ROTATOR
  task automatic check_rotator(bit sweep, int rotate, int step);
    lane_model plain;
    lane_model rotated;
    lane_cfg_t cfg;
    codes_t plain_codes [$];
    codes_t rotated_codes [$];
    word_t none [$];
    int rotation;
    int n;
    int want;
    cfg = DEFAULT_CFG;
    cfg.poly = 1;
    cfg.seed = 31'h155;
    cfg.coef = coef_pack(0, 16, 0, 0, 0);
    plain = new(4);
    plain.load(cfg);
    cfg.control[7] = sweep;
    cfg.rotate = 7'(rotate);
    cfg.step = 7'(step);
    rotated = new(4);
    rotated.load(cfg);
    run_lane(plain, 8, none, plain_codes);
    run_lane(rotated, 8, none, rotated_codes);
    rotation = rotate;
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < SYMBOLS; s++) begin
        n = SYMBOLS * i + s - rotation;
        want = (n < 0) ? 16 : code_of(plain_codes[n / SYMBOLS], n % SYMBOLS);
        expect_equal($sformatf("sweep %0d rotate %0d step %0d word %0d symbol %0d", sweep, rotate, step, i, s),
                     code_of(rotated_codes[i], s), want);
      end
      if (sweep)
        rotation = (rotation + step) % SYMBOLS;
    end
  endtask

  // FIR
  task automatic check_fir();
    lane_model lane;
    lane_cfg_t cfg;
    codes_t codes [$];
    word_t data [$];
    int want;
    cfg = constant_cfg(2, 0, 0);
    cfg.coef = coef_pack(31, 31, 31, 31, 31);
    lane = new(4);
    lane.load(cfg);
    run_lane(lane, 3, data, codes);
    expect_equal("FIR saturates at 127", code_of(codes[1], 50), 127);
    cfg.coef = coef_pack(-32, -32, -32, -32, -32);
    lane = new(4);
    lane.load(cfg);
    run_lane(lane, 3, data, codes);
    expect_equal("FIR saturates at 0", code_of(codes[1], 50), 0);

    // Store symbols 0 3 2 1 repeating, one tap at a time
    cfg = DEFAULT_CFG;
    cfg.control = 9'h001;
    data = {};
    for (int w = 0; w < 3; w++)
      data.push_back({48{4'b1001, 4'b1100}});
    for (int tap = 0; tap < 4; tap++) begin
      cfg.coef = 30'(5) << (6 * tap);
      lane = new(4);
      lane.load(cfg);
      run_lane(lane, 3, data, codes);
      for (int s = 0; s < SYMBOLS; s++) begin
        int position;
        int levels [4] = '{0, 3, 2, 1};
        position = SYMBOLS + s + ((tap == 0) ? 1 : 1 - tap);
        want = 64 + 5 * (2 * levels[position % 4] - 3);
        expect_equal($sformatf("tap %0d symbol %0d", tap, s), code_of(codes[1], s), want);
      end
    end

    // Run edges: pre-cursor of the last symbol and post-cursors of the first see level 0
    cfg.coef = coef_pack(7, 0, 0, 0, 0);
    lane = new(4);
    lane.load(cfg);
    run_lane(lane, 3, data, codes);
    expect_equal("pre-cursor after the run", code_of(codes[2], 95), 64 - 21);
    cfg.coef = coef_pack(0, 0, 0, 7, 0);
    lane = new(4);
    lane.load(cfg);
    run_lane(lane, 3, data, codes);
    expect_equal("post-cursor before the run", code_of(codes[0], 1), 64 - 21);
    expect_equal("idle after the run", is_idle(lane.push(0, 0, '0)), 1);
  endtask

  // REGISTER FILE
  task automatic check_registers();
    register_model regs;
    logic [31:0] lane_status [4];
    access_t access;
    regs = new(4);
    foreach (lane_status[k])
      lane_status[k] = 0;
    expect_equal("ID", regs.read(REG_ID, lane_status).data, 32'h5050_4704);
    expect_equal("hole read", regs.read(12'h038, lane_status).resp, SLVERR);
    expect_equal("past lane 3", regs.read(12'h200, lane_status).resp, SLVERR);
    expect_equal("lane hole", regs.read(12'h118, lane_status).resp, SLVERR);
    expect_equal("status write", regs.write(REG_STATUS, 0), SLVERR);
    expect_equal("byte strobe", regs.write(REG_POLY, 1, 4'h1), SLVERR);
    expect_equal("poly 5", regs.write(REG_POLY, 5), SLVERR);
    expect_equal("two commands", regs.write(REG_RUN_CMD, 3), SLVERR);
    expect_equal("zero seed", regs.write(REG_SEED0, 32'h80), SLVERR);
    expect_equal("seed above PRBS7", regs.write(REG_SEED0, 32'h81), OKAY);
    foreach (regs.not_ready[k])
      regs.not_ready[k] = 0;
    expect_equal("rotate 96", regs.write(lane_address(2, LANE_ROTATE), 96), SLVERR);
    expect_equal("rotate 95", regs.write(lane_address(2, LANE_ROTATE), 95), OKAY);
    expect_equal("lane 1 update without seeds", regs.write(lane_address(1, LANE_UPDATE), 1), SLVERR);
    expect_equal("lane 0 update", regs.write(lane_address(0, LANE_UPDATE), 1), OKAY);
    expect_equal("jump while pending", regs.write(REG_JUMP, 1), SLVERR);
    regs.pending[0] = 0;
    expect_equal("jump", regs.write(REG_JUMP, 1), OKAY);
    expect_equal("update while jumping", regs.write(lane_address(0, LANE_UPDATE), 0), SLVERR);
    expect_equal("unchanged update while jumping", regs.write(lane_address(0, LANE_UPDATE), 1), OKAY);
    regs.jump_done();
    expect_equal("seeds valid", regs.read(REG_STATUS, lane_status).data, 32'h8);
    expect_equal("poly clears seeds valid", regs.write(REG_POLY, 0), OKAY);
    expect_equal("status", regs.read(REG_STATUS, lane_status).data, 32'h0);
    expect_equal("coef write", regs.write(lane_address(3, LANE_COEF), 32'hFFFF_FFFF), OKAY);
    expect_equal("coef read back", regs.read(lane_address(3, LANE_COEF), lane_status).data, 32'h00FF_FFFF);
    regs.loop_start = 1020;
    regs.loop_end = 3;
    expect_equal("wrapped loop length", regs.loop_length(), 8);
    expect_equal("wrapped replay address", regs.replay_address(5), 1);
    access = regs.read(REG_RUN_CMD, lane_status);
    expect_equal("command reads zero", access.data, 0);

    // seed checks only for a PRBS lane, copies at the update
    expect_equal("lane 2 store source", regs.write(lane_address(2, LANE_CFG), 32'h21), OKAY);
    expect_equal("lane 2 update without seeds", regs.write(lane_address(2, LANE_UPDATE), 1), OKAY);
    expect_equal("lane 0 seed copy", regs.lane_cfg(0).seed, 31'h81);
    expect_equal("poly to PRBS31", regs.write(REG_POLY, 4), OKAY);
    expect_equal("lane 0 keeps its polynomial", regs.lane_cfg(0).poly, 0);
    expect_equal("seed zero over PRBS7", regs.write(REG_SEED0, 32'h100), OKAY);
    expect_equal("poly to PRBS7", regs.write(REG_POLY, 0), OKAY);
    regs.pending[0] = 0;
    expect_equal("PRBS lane 0 update with a zero seed", regs.write(lane_address(0, LANE_UPDATE), 0), SLVERR);
    expect_equal("lane 0 constant source", regs.write(lane_address(0, LANE_CFG), 32'h22), OKAY);
    expect_equal("constant lane 0 update with a zero seed", regs.write(lane_address(0, LANE_UPDATE), 0), OKAY);
    expect_equal("lane 0 zero seed copied", regs.lane_cfg(0).seed, 31'h100);
  endtask

  initial begin
    checks = 0;
    failures = 0;
    if (!$value$plusargs("vectors=%s", vectors_path))
      vectors_path = "tests/cases/prbs_vectors.hex";
    $readmemh(vectors_path, vectors);
    check_periods();
    check_jumps();
    check_vectors();
    check_mapper();
    check_precoder();
    check_rotator(0, 0, 0);
    check_rotator(0, 37, 0);
    check_rotator(0, 95, 0);
    check_rotator(1, 50, 95);
    check_rotator(1, 0, 1);
    check_rotator(1, 10, 33);
    check_fir();
    check_registers();
    $display("model checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL");
    $finish;
  end

endmodule
