// Global and lane registers with their refusal rules.
`include "ppg_defines.vh"

module ppg_regfile #(
  parameter FIR_TAPS = `PPG_FIR_TAPS
) (
  input                       clk,
  input                       reset_n,

  // AXI slave side
  input                       write_exec,
  input      [9:0]            write_address,
  input      [31:0]           write_data,
  input                       write_strobe_ok,
  output                      write_error,
  output                      write_wait,
  output                      command_busy,
  output reg                  store_busy,
  input      [9:0]            read_address,
  output reg [31:0]           read_data,
  output reg                  read_error,

  // Run control, clk_core
  output reg                  run_request,
  output reg [2:0]            run_command,
  input                       run_done,
  input                       running,
  input                       armed,

  // Seed jump, clk_core
  output reg                  jump_request,
  input                       jump_done,
  output reg [2:0]            poly,
  output reg [30:0]           seed0,
  output reg [31:0]           offset1,
  output reg [31:0]           offset2,
  output reg [31:0]           offset3,
  input      [30:0]           seed1,
  input      [30:0]           seed2,
  input      [30:0]           seed3,

  // Pattern store, clk_core
  output reg                  store_request,
  output reg [9:0]            store_address,
  output reg                  store_write,
  input                       store_done,
  output reg [9:0]            loop_start,
  output reg [9:0]            loop_end,
  output     [5:0]            stage_write,
  input      [191:0]          stage_data,

  // Lane configuration, four lanes side by side
  output     [7:0]            lane_source,
  output     [7:0]            lane_level,
  output     [3:0]            lane_invert,
  output     [3:0]            lane_gray,
  output     [3:0]            lane_precode,
  output     [3:0]            lane_sweep,
  output     [3:0]            lane_adjust,
  output     [27:0]           lane_rotate,
  output     [27:0]           lane_step,
  output     [24*FIR_TAPS-1:0] lane_coef,
  output     [11:0]           lane_poly,
  output     [123:0]          lane_seed,
  output     [3:0]            lane_update,

  // Lane status, tx_wclk
  input      [3:0]            lane_ack_async,
  input      [3:0]            lane_ready_async,
  input      [3:0]            lane_waiting_async,
  input      [3:0]            lane_slip_async,
  input      [11:0]           lane_distance_async
);

  localparam [31:0] ID_VALUE = 32'h5050_4700 + FIR_TAPS;
  localparam        COEF_BITS = 6 * FIR_TAPS;

  // Main cursor 16, every other tap 0
  localparam [COEF_BITS-1:0] COEF_RESET = 16 << 6;

  // GLOBAL REGISTER INDEX, ADDRESS BITS [7:2]
  localparam [5:0] REG_ID         = 6'h00;
  localparam [5:0] REG_RUN_CMD    = 6'h01;
  localparam [5:0] REG_STATUS     = 6'h02;
  localparam [5:0] REG_POLY       = 6'h03;
  localparam [5:0] REG_SEED0      = 6'h04;
  localparam [5:0] REG_OFFSET1    = 6'h05;
  localparam [5:0] REG_OFFSET2    = 6'h06;
  localparam [5:0] REG_OFFSET3    = 6'h07;
  localparam [5:0] REG_JUMP       = 6'h08;
  localparam [5:0] REG_SEED1      = 6'h09;
  localparam [5:0] REG_SEED2      = 6'h0a;
  localparam [5:0] REG_SEED3      = 6'h0b;
  localparam [5:0] REG_LOOP_START = 6'h0c;
  localparam [5:0] REG_LOOP_END   = 6'h0d;
  localparam [5:0] REG_STAGE0     = 6'h10;
  localparam [5:0] REG_STAGE1     = 6'h11;
  localparam [5:0] REG_STAGE2     = 6'h12;
  localparam [5:0] REG_STAGE3     = 6'h13;
  localparam [5:0] REG_STAGE4     = 6'h14;
  localparam [5:0] REG_STAGE5     = 6'h15;
  localparam [5:0] REG_STORE_CMD  = 6'h16;

  // LANE REGISTER INDEX, ADDRESS BITS [5:2]
  localparam [3:0] REG_LANE_CFG    = 4'h0;
  localparam [3:0] REG_ROTATE      = 4'h1;
  localparam [3:0] REG_STEP        = 4'h2;
  localparam [3:0] REG_COEF        = 4'h3;
  localparam [3:0] REG_UPDATE      = 4'h4;
  localparam [3:0] REG_LANE_STATUS = 4'h5;

  // LANE FIELDS
  reg [35:0]            lane_config;
  reg [27:0]            rotate;
  reg [27:0]            step;
  reg [4*COEF_BITS-1:0] coef;
  reg [3:0]             update;
  reg [11:0]            poly_copy;
  reg [123:0]           seed_copy;

  // LANE STATUS
  wire [3:0]  lane_ack;
  wire [3:0]  lane_ready;
  wire [3:0]  lane_waiting;
  wire [3:0]  lane_slip;
  wire [11:0] lane_distance;

  // COMMAND STATE
  reg run_busy;
  reg seeds_requested;

  wire [30:0] poly_mask;
  wire        jump_busy;
  wire        seeds_valid;
  wire        run_or_armed;
  wire [3:0]  update_pending;
  wire [3:0]  lane_blocked;
  wire [3:0]  lane_seed_zero;
  wire        any_pending;
  wire        seed0_zero;

  wire [123:0] seeds_by_lane;

  wire        write_global;
  wire        write_lane;
  wire [5:0]  write_index;
  wire [1:0]  write_lane_number;
  wire [3:0]  write_lane_index;
  wire        write_ok;
  reg         write_defined;
  reg         write_refused;
  reg         write_command;

  wire        read_global;
  wire        read_lane;
  wire [5:0]  read_index;
  wire [1:0]  read_lane_number;
  wire [3:0]  read_lane_index;

  wire [2:0]  run_bits;
  wire        run_one_hot;
  wire        write_seed_zero;
  wire        write_rotate_high;
  wire        write_update_change;
  wire        write_lane_prbs;
  wire        write_lane_seed_zero;

  // POLYNOMIAL LENGTH MASK
  assign poly_mask = (poly == 3'd0) ? 31'h0000_007f :
                     (poly == 3'd1) ? 31'h0000_01ff :
                     (poly == 3'd2) ? 31'h0000_1fff :
                     (poly == 3'd3) ? 31'h0000_7fff :
                                      31'h7fff_ffff;

  // STATE SEEN BY THE REFUSALS
  assign jump_busy      = jump_request ^ jump_done;
  assign seeds_valid    = seeds_requested & ~jump_busy;
  assign run_or_armed   = running | armed;
  assign update_pending = update ^ lane_ack;
  assign lane_blocked   = update_pending | ~lane_ready;
  assign any_pending    = |update_pending;
  assign seed0_zero     = ~|(seed0 & poly_mask);

  // A jump leaves the bits above the polynomial length at zero, and a POLY
  // write clears seeds valid, so lanes 1 to 3 need no mask here.
  assign lane_seed_zero[0] = seed0_zero;
  assign lane_seed_zero[1] = ~|seed1;
  assign lane_seed_zero[2] = ~|seed2;
  assign lane_seed_zero[3] = ~|seed3;

  // SEED1 to SEED3 are clk_core registers, so their copies below are taken
  // over a timed clk_core to clk_axi path. A jump can't change them while an
  // update is accepted, because an update is refused while a jump is busy.
  assign seeds_by_lane = {seed3, seed2, seed1, seed0};

  // WRITE DECODE
  // Global registers sit at 0x000 to 0x0FF and lane K at 0x100 + 0x40*K.
  assign write_global      = write_address[9:6] == 4'd0;
  assign write_lane        = write_address[9:6] == 4'd1;
  assign write_index       = write_address[5:0];
  assign write_lane_number = write_address[5:4];
  assign write_lane_index  = write_address[3:0];

  assign run_bits             = write_data[2:0];
  assign run_one_hot          = (run_bits == 3'b001) | (run_bits == 3'b010) | (run_bits == 3'b100);
  assign write_seed_zero      = ~|(write_data[30:0] & poly_mask);
  assign write_rotate_high    = write_data[6:0] > 7'd95;
  assign write_update_change  = write_data[0] ^ update[write_lane_number];
  assign write_lane_prbs      = lane_config[9*write_lane_number+:2] == 2'd0;
  assign write_lane_seed_zero = lane_seed_zero[write_lane_number];

  always @(*) begin
    write_defined = 1'b0;
    write_refused = 1'b0;
    write_command = 1'b0;
    if (write_global) begin
      case (write_index)
        REG_RUN_CMD: begin
          write_defined = 1'b1;
          write_refused = ~run_one_hot | (~run_bits[2] & (run_or_armed | jump_busy));
          write_command = 1'b1;
        end
        REG_POLY: begin
          write_defined = 1'b1;
          write_refused = (write_data[2:0] > 3'd4) | jump_busy;
        end
        REG_SEED0: begin
          write_defined = 1'b1;
          write_refused = write_seed_zero | jump_busy;
        end
        REG_OFFSET1, REG_OFFSET2, REG_OFFSET3: begin
          write_defined = 1'b1;
          write_refused = jump_busy;
        end
        REG_JUMP: begin
          write_defined = 1'b1;
          write_refused = ~write_data[0] | run_or_armed | jump_busy | any_pending;
        end
        REG_LOOP_START, REG_LOOP_END: begin
          write_defined = 1'b1;
          write_refused = run_or_armed;
        end
        REG_STAGE0, REG_STAGE1, REG_STAGE2, REG_STAGE3, REG_STAGE4, REG_STAGE5: begin
          write_defined = 1'b1;
        end
        REG_STORE_CMD: begin
          write_defined = 1'b1;
          write_refused = run_or_armed;
          write_command = 1'b1;
        end
        default: begin
          write_defined = 1'b0;
        end
      endcase
    end else if (write_lane) begin
      case (write_lane_index)
        REG_LANE_CFG: begin
          write_defined = 1'b1;
          write_refused = (write_data[1:0] == 2'd3) | lane_blocked[write_lane_number];
        end
        REG_ROTATE, REG_STEP: begin
          write_defined = 1'b1;
          write_refused = write_rotate_high | lane_blocked[write_lane_number];
        end
        REG_COEF: begin
          write_defined = 1'b1;
          write_refused = lane_blocked[write_lane_number];
        end
        REG_UPDATE: begin
          write_defined = 1'b1;
          write_refused = write_update_change
                        & (lane_blocked[write_lane_number]
                           | jump_busy
                           | (write_lane_prbs
                              & (write_lane_seed_zero
                                 | ((write_lane_number != 2'd0) & ~seeds_valid))));
        end
        default: begin
          write_defined = 1'b0;
        end
      endcase
    end
  end

  assign write_error = ~write_strobe_ok | ~write_defined | write_refused;

  assign write_ok   = write_exec & ~write_error;
  assign write_wait = write_command & ~write_error;

  // COMMANDS AND GLOBAL FIELDS
  always @(posedge clk) begin
    if (!reset_n) begin
      poly            <= 3'd0;
      seed0           <= 31'd1;
      offset1         <= 32'd0;
      offset2         <= 32'd0;
      offset3         <= 32'd0;
      loop_start      <= 10'd0;
      loop_end        <= 10'd0;
      run_request     <= 1'b0;
      run_command     <= 3'd0;
      jump_request    <= 1'b0;
      store_request   <= 1'b0;
      store_address   <= 10'd0;
      store_write     <= 1'b0;
      seeds_requested <= 1'b0;
    end else if (write_ok & write_global) begin
      case (write_index)
        REG_RUN_CMD: begin
          run_request <= ~run_request;
          run_command <= run_bits;
        end
        REG_POLY: begin
          poly            <= write_data[2:0];
          seeds_requested <= 1'b0;
        end
        REG_SEED0: begin
          seed0           <= write_data[30:0];
          seeds_requested <= 1'b0;
        end
        REG_OFFSET1: begin
          offset1         <= write_data;
          seeds_requested <= 1'b0;
        end
        REG_OFFSET2: begin
          offset2         <= write_data;
          seeds_requested <= 1'b0;
        end
        REG_OFFSET3: begin
          offset3         <= write_data;
          seeds_requested <= 1'b0;
        end
        REG_JUMP: begin
          jump_request    <= ~jump_request;
          seeds_requested <= 1'b1;
        end
        REG_LOOP_START: begin
          loop_start <= write_data[9:0];
        end
        REG_LOOP_END: begin
          loop_end <= write_data[9:0];
        end
        REG_STORE_CMD: begin
          store_request <= ~store_request;
          store_address <= write_data[9:0];
          store_write   <= write_data[31];
        end
        default: begin
        end
      endcase
    end
  end

  // Staging lives in clk_core; this strobe holds for one clk_axi cycle.
  assign stage_write[0] = write_ok & write_global & (write_index == REG_STAGE0);
  assign stage_write[1] = write_ok & write_global & (write_index == REG_STAGE1);
  assign stage_write[2] = write_ok & write_global & (write_index == REG_STAGE2);
  assign stage_write[3] = write_ok & write_global & (write_index == REG_STAGE3);
  assign stage_write[4] = write_ok & write_global & (write_index == REG_STAGE4);
  assign stage_write[5] = write_ok & write_global & (write_index == REG_STAGE5);

  // COMMAND COMPLETION
  // The slave holds the write response until the clk_core side has answered.
  always @(posedge clk) begin
    if (!reset_n) begin
      run_busy   <= 1'b0;
      store_busy <= 1'b0;
    end else begin
      if (write_ok & write_global & (write_index == REG_RUN_CMD)) begin
        run_busy <= 1'b1;
      end else if (run_request == run_done) begin
        run_busy <= 1'b0;
      end
      if (write_ok & write_global & (write_index == REG_STORE_CMD)) begin
        store_busy <= 1'b1;
      end else if (store_request == store_done) begin
        store_busy <= 1'b0;
      end
    end
  end

  assign command_busy = run_busy | store_busy;

  // LANE FIELDS
  integer lane;

  always @(posedge clk) begin
    if (!reset_n) begin
      lane_config <= {4{9'h020}};
      rotate      <= 28'd0;
      step        <= 28'd0;
      coef        <= {4{COEF_RESET}};
      update      <= 4'd0;
      poly_copy   <= 12'd0;
      seed_copy   <= {4{31'd1}};
    end else if (write_ok & write_lane) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (write_lane_number == lane[1:0]) begin
          case (write_lane_index)
            REG_LANE_CFG: begin
              lane_config[9*lane+:9] <= write_data[8:0];
            end
            REG_ROTATE: begin
              rotate[7*lane+:7] <= write_data[6:0];
            end
            REG_STEP: begin
              step[7*lane+:7] <= write_data[6:0];
            end
            REG_COEF: begin
              coef[COEF_BITS*lane+:COEF_BITS] <= write_data[COEF_BITS-1:0];
            end
            REG_UPDATE: begin
              update[lane] <= write_data[0];
              if (write_update_change) begin
                poly_copy[3*lane+:3]   <= poly;
                seed_copy[31*lane+:31] <= seeds_by_lane[31*lane+:31];
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign lane_source  = {lane_config[28:27], lane_config[19:18], lane_config[10:9], lane_config[1:0]};
  assign lane_level   = {lane_config[30:29], lane_config[21:20], lane_config[12:11], lane_config[3:2]};
  assign lane_invert  = {lane_config[31], lane_config[22], lane_config[13], lane_config[4]};
  assign lane_gray    = {lane_config[32], lane_config[23], lane_config[14], lane_config[5]};
  assign lane_precode = {lane_config[33], lane_config[24], lane_config[15], lane_config[6]};
  assign lane_sweep   = {lane_config[34], lane_config[25], lane_config[16], lane_config[7]};
  assign lane_adjust  = {lane_config[35], lane_config[26], lane_config[17], lane_config[8]};
  assign lane_rotate  = rotate;
  assign lane_step    = step;
  assign lane_coef    = coef;
  assign lane_poly    = poly_copy;
  assign lane_seed    = seed_copy;
  assign lane_update  = update;

  // LANE STATUS SYNCHRONIZERS
  ppg_sync2 #(.WIDTH(7)) u_status_sync0 (
    .clk (clk),
    .d   ({lane_distance_async[2:0], lane_slip_async[0], lane_waiting_async[0], lane_ready_async[0], lane_ack_async[0]}),
    .q   ({lane_distance[2:0], lane_slip[0], lane_waiting[0], lane_ready[0], lane_ack[0]})
  );

  ppg_sync2 #(.WIDTH(7)) u_status_sync1 (
    .clk (clk),
    .d   ({lane_distance_async[5:3], lane_slip_async[1], lane_waiting_async[1], lane_ready_async[1], lane_ack_async[1]}),
    .q   ({lane_distance[5:3], lane_slip[1], lane_waiting[1], lane_ready[1], lane_ack[1]})
  );

  ppg_sync2 #(.WIDTH(7)) u_status_sync2 (
    .clk (clk),
    .d   ({lane_distance_async[8:6], lane_slip_async[2], lane_waiting_async[2], lane_ready_async[2], lane_ack_async[2]}),
    .q   ({lane_distance[8:6], lane_slip[2], lane_waiting[2], lane_ready[2], lane_ack[2]})
  );

  ppg_sync2 #(.WIDTH(7)) u_status_sync3 (
    .clk (clk),
    .d   ({lane_distance_async[11:9], lane_slip_async[3], lane_waiting_async[3], lane_ready_async[3], lane_ack_async[3]}),
    .q   ({lane_distance[11:9], lane_slip[3], lane_waiting[3], lane_ready[3], lane_ack[3]})
  );

  // READ DECODE
  assign read_global      = read_address[9:6] == 4'd0;
  assign read_lane        = read_address[9:6] == 4'd1;
  assign read_index       = read_address[5:0];
  assign read_lane_number = read_address[5:4];
  assign read_lane_index  = read_address[3:0];

  always @(*) begin
    read_data  = 32'd0;
    read_error = 1'b0;
    if (read_global) begin
      case (read_index)
        REG_ID: begin
          read_data = ID_VALUE;
        end
        REG_RUN_CMD, REG_JUMP, REG_STORE_CMD: begin
          read_data = 32'd0;
        end
        REG_STATUS: begin
          read_data[0] = running;
          read_data[1] = armed;
          read_data[2] = jump_busy;
          read_data[3] = seeds_valid;
        end
        REG_POLY: begin
          read_data[2:0] = poly;
        end
        REG_SEED0: begin
          read_data[30:0] = seed0;
        end
        REG_OFFSET1: begin
          read_data = offset1;
        end
        REG_OFFSET2: begin
          read_data = offset2;
        end
        REG_OFFSET3: begin
          read_data = offset3;
        end
        REG_SEED1: begin
          read_data[30:0] = seed1;
        end
        REG_SEED2: begin
          read_data[30:0] = seed2;
        end
        REG_SEED3: begin
          read_data[30:0] = seed3;
        end
        REG_LOOP_START: begin
          read_data[9:0] = loop_start;
        end
        REG_LOOP_END: begin
          read_data[9:0] = loop_end;
        end
        REG_STAGE0: begin
          read_data = stage_data[31:0];
        end
        REG_STAGE1: begin
          read_data = stage_data[63:32];
        end
        REG_STAGE2: begin
          read_data = stage_data[95:64];
        end
        REG_STAGE3: begin
          read_data = stage_data[127:96];
        end
        REG_STAGE4: begin
          read_data = stage_data[159:128];
        end
        REG_STAGE5: begin
          read_data = stage_data[191:160];
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end else if (read_lane) begin
      case (read_lane_index)
        REG_LANE_CFG: begin
          read_data[8:0] = lane_config[9*read_lane_number+:9];
        end
        REG_ROTATE: begin
          read_data[6:0] = rotate[7*read_lane_number+:7];
        end
        REG_STEP: begin
          read_data[6:0] = step[7*read_lane_number+:7];
        end
        REG_COEF: begin
          read_data[COEF_BITS-1:0] = coef[COEF_BITS*read_lane_number+:COEF_BITS];
        end
        REG_UPDATE: begin
          read_data[0] = update[read_lane_number];
        end
        REG_LANE_STATUS: begin
          read_data[0]   = update_pending[read_lane_number];
          read_data[1]   = ~lane_ready[read_lane_number];
          read_data[2]   = lane_waiting[read_lane_number];
          read_data[3]   = lane_slip[read_lane_number];
          read_data[6:4] = lane_distance[3*read_lane_number+:3];
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end else begin
      read_error = 1'b1;
    end
  end

endmodule
