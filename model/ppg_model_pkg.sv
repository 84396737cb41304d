`timescale 1ns / 1ps

package ppg_model_pkg;

  // SIZES
  localparam int SYMBOLS = 96;
  localparam int WORD_BITS = 192;
  localparam int CODE_BITS = 672;
  localparam int STORE_WORDS = 1024;
  localparam int IDLE_CODE = 64;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [CODE_BITS-1:0] codes_t;
  typedef logic [30:0] state_t;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RUN_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_POLY = 12'h00C;
  localparam logic [11:0] REG_SEED0 = 12'h010;
  localparam logic [11:0] REG_OFFSET1 = 12'h014;
  localparam logic [11:0] REG_JUMP = 12'h020;
  localparam logic [11:0] REG_SEED1 = 12'h024;
  localparam logic [11:0] REG_LOOP_START = 12'h030;
  localparam logic [11:0] REG_LOOP_END = 12'h034;
  localparam logic [11:0] REG_STAGE0 = 12'h040;
  localparam logic [11:0] REG_STORE_CMD = 12'h058;
  localparam logic [11:0] REG_LANE0 = 12'h100;
  localparam logic [11:0] LANE_STRIDE = 12'h040;
  localparam logic [11:0] LANE_CFG = 12'h00;
  localparam logic [11:0] LANE_ROTATE = 12'h04;
  localparam logic [11:0] LANE_STEP = 12'h08;
  localparam logic [11:0] LANE_COEF = 12'h0C;
  localparam logic [11:0] LANE_UPDATE = 12'h10;
  localparam logic [11:0] LANE_STATUS = 12'h14;

  localparam logic [31:0] RUN_START = 32'h1;
  localparam logic [31:0] RUN_ARM = 32'h2;
  localparam logic [31:0] RUN_STOP = 32'h4;

  function automatic logic [11:0] lane_address(int lane, logic [11:0] offset);
    return REG_LANE0 + LANE_STRIDE * 12'(lane) + offset;
  endfunction

  // LANE CONFIGURATION
  // Fields as the register file presents them to a lane, in register encoding.
  typedef struct packed {
    logic [2:0]  poly;
    logic [30:0] seed;
    logic [8:0]  control;  // LANE_CFG
    logic [6:0]  rotate;
    logic [6:0]  step;
    logic [29:0] coef;     // COEF
  } lane_cfg_t;

  localparam lane_cfg_t DEFAULT_CFG = '{poly: 3'd0, seed: 31'd1, control: 9'h020,
                                        rotate: 7'd0, step: 7'd0, coef: 30'h400};

  function automatic int cfg_source(lane_cfg_t cfg);
    return int'(cfg.control[1:0]);
  endfunction

  function automatic int cfg_level(lane_cfg_t cfg);
    return int'(cfg.control[3:2]);
  endfunction

  function automatic bit cfg_invert(lane_cfg_t cfg);
    return cfg.control[4];
  endfunction

  function automatic bit cfg_gray(lane_cfg_t cfg);
    return cfg.control[5];
  endfunction

  function automatic bit cfg_precode(lane_cfg_t cfg);
    return cfg.control[6];
  endfunction

  function automatic bit cfg_sweep(lane_cfg_t cfg);
    return cfg.control[7];
  endfunction

  function automatic bit cfg_adjust(lane_cfg_t cfg);
    return cfg.control[8];
  endfunction

  function automatic int coef_tap(logic [29:0] coef, int tap);
    logic signed [5:0] field;
    field = coef[6*tap +: 6];
    return int'(field);
  endfunction

  function automatic logic [29:0] coef_pack(int pre, int main, int post1, int post2, int post3);
    logic [5:0] f0, f1, f2, f3, f4;
    f0 = 6'(pre);
    f1 = 6'(main);
    f2 = 6'(post1);
    f3 = 6'(post2);
    f4 = 6'(post3);
    return {f4, f3, f2, f1, f0};
  endfunction

  // PRBS
  function automatic int poly_length(int poly);
    case (poly)
      0: return 7;
      1: return 9;
      2: return 13;
      3: return 15;
      default: return 31;
    endcase
  endfunction

  // State bit k holds x[t-1-k], so delay d of the recurrence is state bit d-1.
  function automatic state_t poly_taps(int poly);
    case (poly)
      0: return state_t'(1 << 6) | state_t'(1 << 5);
      1: return state_t'(1 << 8) | state_t'(1 << 4);
      2: return state_t'(1 << 12) | state_t'(1 << 11) | state_t'(1 << 1) | state_t'(1 << 0);
      3: return state_t'(1 << 14) | state_t'(1 << 13);
      default: return state_t'(1 << 30) | state_t'(1 << 27);
    endcase
  endfunction

  function automatic state_t length_mask(int poly);
    return state_t'((64'd1 << poly_length(poly)) - 64'd1);
  endfunction

  function automatic longint poly_period(int poly);
    return (64'd1 << poly_length(poly)) - 64'd1;
  endfunction

  function automatic bit seed_is_zero(int poly, logic [31:0] seed);
    return (seed[30:0] & length_mask(poly)) == '0;
  endfunction

  function automatic state_t prbs_step(int poly, state_t state, output bit out);
    out = ^(state & poly_taps(poly));
    return ((state << 1) | state_t'(out)) & length_mask(poly);
  endfunction

  function automatic state_t prbs_advance(int poly, state_t state, longint steps);
    bit unused;
    state_t result;
    result = state & length_mask(poly);
    for (longint i = 0; i < steps; i++)
      result = prbs_step(poly, result, unused);
    return result;
  endfunction

  // GF(2) JUMP
  // Row r of a matrix is the mask of state bits whose parity gives bit r.
  class gf2_matrix;
    state_t rows [31];

    function void set_identity(int length);
      foreach (rows[r])
        rows[r] = (r < length) ? state_t'(1) << r : '0;
    endfunction

    function void set_step(int poly);
      int length;
      length = poly_length(poly);
      foreach (rows[r])
        rows[r] = '0;
      rows[0] = poly_taps(poly);
      for (int r = 1; r < length; r++)
        rows[r] = state_t'(1) << (r - 1);
    endfunction

    function state_t apply(state_t state);
      state_t result;
      foreach (rows[r])
        result[r] = ^(rows[r] & state);
      return result;
    endfunction

    // this = left * right
    function void product(gf2_matrix left, gf2_matrix right);
      state_t result [31];
      foreach (result[r]) begin
        result[r] = '0;
        for (int k = 0; k < 31; k++)
          if (left.rows[r][k])
            result[r] ^= right.rows[k];
      end
      rows = result;
    endfunction

    function bit equals(gf2_matrix other);
      foreach (rows[r])
        if (rows[r] != other.rows[r])
          return 0;
      return 1;
    endfunction
  endclass

  function automatic gf2_matrix step_power(int poly, longint exponent);
    gf2_matrix result;
    gf2_matrix square;
    gf2_matrix scratch;
    result = new();
    square = new();
    scratch = new();
    result.set_identity(poly_length(poly));
    square.set_step(poly);
    while (exponent != 0) begin
      if (exponent[0]) begin
        scratch.product(square, result);
        result.rows = scratch.rows;
      end
      scratch.product(square, square);
      square.rows = scratch.rows;
      exponent = exponent >> 1;
    end
    return result;
  endfunction

  function automatic state_t seed_jump(int poly, logic [31:0] seed, logic [31:0] offset);
    gf2_matrix power;
    power = step_power(poly, longint'(offset));
    return power.apply(seed[30:0] & length_mask(poly));
  endfunction

  // MAPPER
  function automatic int gray_level(int pair);
    case (pair)
      0: return 0;
      1: return 1;
      3: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int dac_code(int sum);
    int code;
    code = sum + IDLE_CODE;
    if (code < 0)
      return 0;
    if (code > 127)
      return 127;
    return code;
  endfunction

  function automatic codes_t idle_word();
    codes_t word;
    for (int s = 0; s < SYMBOLS; s++)
      word[7*s +: 7] = 7'(IDLE_CODE);
    return word;
  endfunction

  function automatic bit is_idle(codes_t word);
    return word == idle_word();
  endfunction

  function automatic int code_of(codes_t word, int symbol);
    return int'(word[7*symbol +: 7]);
  endfunction

  // LANE DATAPATH
  // One input word goes in per push, and the output word of the input word
  // before it comes out, because the pre-cursor of symbol 95 is symbol 0 of
  // the next rotated word.
  class lane_model;
    int taps;
    lane_cfg_t shadow;
    lane_cfg_t active;
    bit invert;                        // for the next mapped word
    logic [29:0] coef;                 // for the next output word
    bit waiting;
    state_t state;
    int carry;
    int rotation;
    byte mapped_last [SYMBOLS];
    byte rotated_last [SYMBOLS];
    byte rotated_before [SYMBOLS];
    bit live_last;
    logic [29:0] coef_last;

    function new(int taps);
      this.taps = taps;
      shadow = DEFAULT_CFG;
      active = DEFAULT_CFG;
      invert = cfg_invert(DEFAULT_CFG);
      coef = DEFAULT_CFG.coef;
      reset();
    endfunction

    // lane reset, both sides
    function void reset();
      waiting = 1;
      live_last = 0;
      coef_last = coef;
      state = '0;
      carry = 0;
      rotation = 0;
      clear_history();
    endfunction

    function void clear_history();
      foreach (mapped_last[s]) begin
        mapped_last[s] = 0;
        rotated_last[s] = 0;
        rotated_before[s] = 0;
      end
    endfunction

    // shadow load
    function void load(lane_cfg_t cfg);
      shadow = cfg;
      apply_prompt();
    endfunction

    function void apply_prompt();
      invert = cfg_invert(shadow);
      coef = shadow.coef;
    endfunction

    function void start_run();
      active = shadow;
      apply_prompt();
      waiting = 0;
      state = shadow.seed & length_mask(int'(shadow.poly));
      carry = 0;
      rotation = int'(shadow.rotate);
      clear_history();
    endfunction

    function void map_word(bit live, word_t data, ref byte mapped [SYMBOLS]);
      bit [WORD_BITS-1:0] bits;
      int pair;
      int level;
      bit out;
      if (!live) begin
        foreach (mapped[s])
          mapped[s] = 0;
        return;
      end
      case (cfg_source(active))
        0: begin
          for (int j = 0; j < WORD_BITS; j++) begin
            state = prbs_step(int'(active.poly), state, out);
            bits[j] = out;
          end
        end
        1: bits = data;
        default: bits = '0;
      endcase
      for (int s = 0; s < SYMBOLS; s++) begin
        if (cfg_source(active) == 2)
          pair = cfg_level(active);
        else
          pair = {bits[2*s], bits[2*s+1]};
        level = cfg_gray(active) ? gray_level(pair) : pair;
        if (cfg_precode(active)) begin
          level = (level - carry + 4) % 4;
          carry = level;
        end
        if (invert)
          level = 3 - level;
        mapped[s] = byte'(level);
      end
    endfunction

    function int amplitude(byte level);
      return 2 * int'(level) - 3;
    endfunction

    // amplitude around the last rotated word, s from -96 to 191
    function int rotated_at(int s, ref byte current [SYMBOLS]);
      if (s < 0)
        return amplitude(rotated_before[s + SYMBOLS]);
      if (s >= SYMBOLS)
        return amplitude(current[s - SYMBOLS]);
      return amplitude(rotated_last[s]);
    endfunction

    function codes_t fir_word(ref byte current [SYMBOLS]);
      codes_t word;
      int sum;
      for (int s = 0; s < SYMBOLS; s++) begin
        sum = coef_tap(coef_last, 0) * rotated_at(s + 1, current);
        sum += coef_tap(coef_last, 1) * rotated_at(s, current);
        for (int j = 1; j <= taps - 2; j++)
          sum += coef_tap(coef_last, j + 1) * rotated_at(s - j, current);
        word[7*s +: 7] = 7'(dac_code(sum));
      end
      return word;
    endfunction

    function codes_t push(bit run, bit first, word_t data);
      byte mapped [SYMBOLS];
      byte rotated [SYMBOLS];
      codes_t out;
      bit live;
      if (run && first)
        start_run();
      live = run && !waiting;
      map_word(live, data, mapped);
      for (int s = 0; s < SYMBOLS; s++)
        rotated[s] = (s >= rotation) ? mapped[s - rotation] : mapped_last[SYMBOLS + s - rotation];
      out = live_last ? fir_word(rotated) : idle_word();
      if (cfg_sweep(active))
        rotation = (rotation + int'(active.step)) % SYMBOLS;
      mapped_last = mapped;
      rotated_before = rotated_last;
      rotated_last = rotated;
      live_last = live;
      coef_last = coef;
      return out;
    endfunction
  endclass

  // REGISTER FILE
  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] data;
  } access_t;

  class register_model;
    int taps;

    logic [2:0]  poly;
    logic [30:0] seed0;
    logic [31:0] offset [1:3];
    logic [30:0] seed [1:3];
    logic [9:0]  loop_start;
    logic [9:0]  loop_end;
    logic [31:0] stage [6];
    logic [8:0]  control [4];
    logic [6:0]  rotate [4];
    logic [6:0]  step [4];
    logic [29:0] coef [4];
    bit          update [4];
    logic [2:0]  lane_poly [4];    // copies taken at an accepted update
    logic [30:0] lane_seed [4];

    bit running;
    bit armed;
    bit jump_busy;
    bit seeds_valid;
    logic [30:0] jump_result [1:3];
    bit pending [4];
    bit not_ready [4];

    word_t store [STORE_WORDS];
    bit store_known [STORE_WORDS];

    bit update_lane [4];           // lanes whose update the last write requested

    function new(int taps);
      this.taps = taps;
      foreach (store_known[a])
        store_known[a] = 0;
      reset_core();
    endfunction

    function void reset_core();
      poly = 0;
      seed0 = 1;
      loop_start = 0;
      loop_end = 0;
      foreach (stage[n])
        stage[n] = 0;
      for (int k = 1; k <= 3; k++) begin
        offset[k] = 0;
        seed[k] = 1;
      end
      for (int k = 0; k < 4; k++) begin
        control[k] = 9'h020;
        rotate[k] = 0;
        step[k] = 0;
        coef[k] = 30'h400;
        update[k] = 0;
        lane_poly[k] = 0;
        lane_seed[k] = 1;
        pending[k] = 0;
        not_ready[k] = 1;
      end
      running = 0;
      armed = 0;
      jump_busy = 0;
      seeds_valid = 0;
    endfunction

    function logic [29:0] coef_mask();
      return 30'((64'd1 << (6 * taps)) - 1);
    endfunction

    function lane_cfg_t lane_cfg(int lane);
      lane_cfg_t cfg;
      cfg.poly = lane_poly[lane];
      cfg.seed = lane_seed[lane];
      cfg.control = control[lane];
      cfg.rotate = rotate[lane];
      cfg.step = step[lane];
      cfg.coef = coef[lane];
      return cfg;
    endfunction

    function logic [30:0] source_seed(int lane);
      return (lane == 0) ? seed0 : seed[lane];
    endfunction

    function word_t staged_word();
      word_t word;
      foreach (stage[n])
        word[32*n +: 32] = stage[n];
      return word;
    endfunction

    function bit any_pending();
      foreach (pending[k])
        if (pending[k])
          return 1;
      return 0;
    endfunction

    function bit lane_blocked(int lane);
      return pending[lane] || not_ready[lane];
    endfunction

    // lane of a lane register, else -1
    function int lane_of(logic [11:0] address);
      if (address >= REG_LANE0 && address < REG_LANE0 + 4 * LANE_STRIDE)
        return int'((address - REG_LANE0) / LANE_STRIDE);
      return -1;
    endfunction

    function bit defined(logic [11:0] address);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address <= REG_LOOP_END)
        return word_address != 12'h038 && word_address != 12'h03C;
      if (word_address >= REG_STAGE0 && word_address <= REG_STORE_CMD)
        return 1;
      if (lane_of(word_address) >= 0)
        return ((word_address - REG_LANE0) % LANE_STRIDE) <= LANE_STATUS;
      return 0;
    endfunction

    function bit read_only(logic [11:0] address);
      logic [11:0] word_address;
      word_address = {address[11:2], 2'b00};
      if (word_address == REG_ID || word_address == REG_STATUS)
        return 1;
      if (word_address >= REG_SEED1 && word_address <= REG_SEED1 + 12'h8)
        return 1;
      if (lane_of(word_address) >= 0)
        return ((word_address - REG_LANE0) % LANE_STRIDE) == LANE_STATUS;
      return 0;
    endfunction

    function logic [31:0] status_word();
      return {28'd0, seeds_valid, jump_busy, armed, running};
    endfunction

    function access_t read(logic [11:0] address, logic [31:0] lane_status [4]);
      access_t result;
      logic [11:0] word_address;
      int lane;
      logic [11:0] offset_in_lane;
      word_address = {address[11:2], 2'b00};
      result.resp = OKAY;
      result.data = 0;
      if (!defined(word_address)) begin
        result.resp = SLVERR;
        return result;
      end
      lane = lane_of(word_address);
      if (lane >= 0) begin
        offset_in_lane = (word_address - REG_LANE0) % LANE_STRIDE;
        case (offset_in_lane)
          LANE_CFG: result.data = 32'(control[lane]);
          LANE_ROTATE: result.data = 32'(rotate[lane]);
          LANE_STEP: result.data = 32'(step[lane]);
          LANE_COEF: result.data = 32'(coef[lane]);
          LANE_UPDATE: result.data = 32'(update[lane]);
          default: result.data = lane_status[lane];
        endcase
        return result;
      end
      if (word_address >= REG_STAGE0 && word_address < REG_STORE_CMD) begin
        result.data = stage[(word_address - REG_STAGE0) / 4];
        return result;
      end
      case (word_address)
        REG_ID: result.data = 32'h5050_4700 + 32'(taps);
        REG_STATUS: result.data = status_word();
        REG_POLY: result.data = 32'(poly);
        REG_SEED0: result.data = 32'(seed0);
        REG_OFFSET1: result.data = offset[1];
        REG_OFFSET1 + 12'h4: result.data = offset[2];
        REG_OFFSET1 + 12'h8: result.data = offset[3];
        REG_SEED1: result.data = 32'(seed[1]);
        REG_SEED1 + 12'h4: result.data = 32'(seed[2]);
        REG_SEED1 + 12'h8: result.data = 32'(seed[3]);
        REG_LOOP_START: result.data = 32'(loop_start);
        REG_LOOP_END: result.data = 32'(loop_end);
        default: result.data = 0;
      endcase
      return result;
    endfunction

    // decide and apply one write
    function logic [1:0] write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [11:0] word_address;
      int lane;
      int commands;
      logic [11:0] offset_in_lane;
      word_address = {address[11:2], 2'b00};
      foreach (update_lane[k])
        update_lane[k] = 0;
      if (strobe != 4'hF || !defined(word_address) || read_only(word_address))
        return SLVERR;
      lane = lane_of(word_address);
      if (lane >= 0) begin
        offset_in_lane = (word_address - REG_LANE0) % LANE_STRIDE;
        case (offset_in_lane)
          LANE_CFG: begin
            if (data[1:0] == 2'd3 || lane_blocked(lane))
              return SLVERR;
            control[lane] = data[8:0];
          end
          LANE_ROTATE: begin
            if (data[6:0] > 95 || lane_blocked(lane))
              return SLVERR;
            rotate[lane] = data[6:0];
          end
          LANE_STEP: begin
            if (data[6:0] > 95 || lane_blocked(lane))
              return SLVERR;
            step[lane] = data[6:0];
          end
          LANE_COEF: begin
            if (lane_blocked(lane))
              return SLVERR;
            coef[lane] = data[29:0] & coef_mask();
          end
          default: begin
            if (data[0] == update[lane])
              return OKAY;
            if (lane_blocked(lane) || jump_busy)
              return SLVERR;
            if (control[lane][1:0] == 2'd0 && seed_is_zero(int'(poly), 32'(source_seed(lane))))
              return SLVERR;
            if (control[lane][1:0] == 2'd0 && lane != 0 && !seeds_valid)
              return SLVERR;
            update[lane] = data[0];
            lane_poly[lane] = poly;
            lane_seed[lane] = source_seed(lane);
            pending[lane] = 1;
            update_lane[lane] = 1;
          end
        endcase
        return OKAY;
      end
      if (word_address >= REG_STAGE0 && word_address < REG_STORE_CMD) begin
        stage[(word_address - REG_STAGE0) / 4] = data;
        return OKAY;
      end
      case (word_address)
        REG_RUN_CMD: begin
          commands = int'(data[0]) + int'(data[1]) + int'(data[2]);
          if (commands != 1)
            return SLVERR;
          if (data[2]) begin
            running = 0;
            armed = 0;
          end else begin
            if (running || armed || jump_busy)
              return SLVERR;
            if (data[0])
              running = 1;
            else
              armed = 1;
          end
        end
        REG_POLY: begin
          if (data[2:0] > 4 || jump_busy)
            return SLVERR;
          poly = data[2:0];
          seeds_valid = 0;
        end
        REG_SEED0: begin
          if (seed_is_zero(int'(poly), data) || jump_busy)
            return SLVERR;
          seed0 = data[30:0];
          seeds_valid = 0;
        end
        REG_OFFSET1, REG_OFFSET1 + 12'h4, REG_OFFSET1 + 12'h8: begin
          if (jump_busy)
            return SLVERR;
          offset[(word_address - REG_OFFSET1) / 4 + 1] = data;
          seeds_valid = 0;
        end
        REG_JUMP: begin
          if (!data[0] || running || armed || jump_busy || any_pending())
            return SLVERR;
          for (int k = 1; k <= 3; k++)
            jump_result[k] = seed_jump(int'(poly), 32'(seed0), offset[k]);
          jump_busy = 1;
        end
        REG_LOOP_START: begin
          if (running || armed)
            return SLVERR;
          loop_start = data[9:0];
        end
        REG_LOOP_END: begin
          if (running || armed)
            return SLVERR;
          loop_end = data[9:0];
        end
        REG_STORE_CMD: begin
          if (running || armed)
            return SLVERR;
          if (data[31]) begin
            store[data[9:0]] = staged_word();
            store_known[data[9:0]] = 1;
          end else begin
            foreach (stage[n])
              stage[n] = store[data[9:0]][32*n +: 32];
          end
        end
        default: return SLVERR;
      endcase
      return OKAY;
    endfunction

    function void jump_done();
      jump_busy = 0;
      for (int k = 1; k <= 3; k++)
        seed[k] = jump_result[k];
      seeds_valid = 1;
    endfunction

    function void trigger();
      if (armed) begin
        armed = 0;
        running = 1;
      end
    endfunction

    // Replay address of run word i
    function int replay_address(longint index);
      int length;
      length = int'((loop_end - loop_start) % 1024) + 1;
      return int'((longint'(loop_start) + index % length) % 1024);
    endfunction

    function int loop_length();
      return int'(10'(loop_end - loop_start)) + 1;
    endfunction
  endclass

endpackage
