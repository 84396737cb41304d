// Top of the four-lane pattern generator.
`include "ppg_defines.vh"

module ppg_top (
  input          clk_core,
  output         clk_axi_out,
  input          rst_core_n,
  input          rst_axi_n,
  input          rst_wclk0_n,
  input          rst_wclk1_n,
  input          rst_wclk2_n,
  input          rst_wclk3_n,

  // AXI4-Lite, clk_axi
  input          axi_awvalid,
  output         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte offsets are ignored because every access is a full word.
  input  [11:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [11:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  // Events, clk_core
  input          trigger_in,
  output         marker_out,

  // Scan
  input          scan_en,
  input          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched after synthesis.
  input  [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [19:0]  scan_out,

  // Lanes
  input          tx_wclk0,
  input          tx_wclk1,
  input          tx_wclk2,
  input          tx_wclk3,
  output         tx_fclk0,
  output         tx_fclk1,
  output         tx_fclk2,
  output         tx_fclk3,
  output [671:0] tx_data0,
  output [671:0] tx_data1,
  output [671:0] tx_data2,
  output [671:0] tx_data3
);

  localparam FIR_TAPS  = `PPG_FIR_TAPS;
  localparam COEF_BITS = 6 * FIR_TAPS;

  // CLOCKS
  wire clk_axi;

  // RESETS
  wire core_reset_n;                    // rst_core_n in clk_core
  wire axi_core_reset_n;                // rst_core_n in clk_axi
  wire axi_reset_n;                     // rst_axi_n in clk_axi
  wire control_reset_n;                 // both copies of rst_core_n
  reg  lane_reset_n;                    // control_reset_n to the lanes

  // SLAVE TO REGISTER FILE
  wire        write_exec;
  wire [9:0]  write_address;
  wire [31:0] write_data;
  wire        write_strobe_ok;
  wire        write_error;
  wire        write_wait;
  wire        command_busy;
  wire        store_busy;
  wire [9:0]  read_address;
  wire [31:0] read_data;
  wire        read_error;

  // COMMANDS AND SETTINGS
  wire         run_request;
  wire [2:0]   run_command;
  wire         run_done;
  wire         running;
  wire         armed;
  wire         run_first;
  wire         jump_request;
  wire         jump_done;
  wire [2:0]   poly;
  wire [30:0]  seed0;
  wire [31:0]  offset1;
  wire [31:0]  offset2;
  wire [31:0]  offset3;
  wire [30:0]  seed1;
  wire [30:0]  seed2;
  wire [30:0]  seed3;
  wire         store_request;
  wire [9:0]   store_address;
  wire         store_write;
  wire         store_done;
  wire [9:0]   loop_start;
  wire [9:0]   loop_end;
  wire [5:0]   stage_write;
  wire [191:0] stage_data;

  // READ REGISTER
  wire [191:0] word_data;
  wire         word_run;
  wire         word_first;

  // LANE CONFIGURATION AND STATUS
  wire [7:0]            lane_source;
  wire [7:0]            lane_level;
  wire [3:0]            lane_invert;
  wire [3:0]            lane_gray;
  wire [3:0]            lane_precode;
  wire [3:0]            lane_sweep;
  wire [3:0]            lane_adjust;
  wire [27:0]           lane_rotate;
  wire [27:0]           lane_step;
  wire [4*COEF_BITS-1:0] lane_coef;
  wire [11:0]           lane_poly;
  wire [123:0]          lane_seed;
  wire [3:0]            lane_update;
  wire [3:0]            lane_ack;
  wire [3:0]            lane_ready;
  wire [3:0]            lane_waiting;
  wire [3:0]            lane_slip;
  wire [11:0]           lane_distance;

  // BROADCAST WORDS
  wire [191:0] pat_data0;
  wire [191:0] pat_data1;
  wire [191:0] pat_data2;
  wire [191:0] pat_data3;
  wire [3:0]   pat_run;
  wire [3:0]   pat_first;

  // CLOCK DIVIDER
  ppg_clocks u_clocks (
    .clk_core  (clk_core),
    .reset_n   (core_reset_n),
    .scan_mode (scan_mode),
    .clk_axi   (clk_axi)
  );

  assign clk_axi_out = clk_axi;

  // RESET SYNCHRONIZERS
  ppg_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_reset_n)
  );

  ppg_reset_sync u_axi_core_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_core_n),
    .rst_out_n (axi_core_reset_n)
  );

  ppg_reset_sync u_axi_reset (
    .clk       (clk_axi),
    .rst_in_n  (rst_axi_n),
    .rst_out_n (axi_reset_n)
  );

  // The register file and the clk_core units that read it leave reset together,
  // on the later of both copies. From X at power-on clk_axi has no edges until
  // the clk_core copy is released, so the clk_axi copy asserts only then.
  assign control_reset_n = axi_core_reset_n & core_reset_n;

  // The lanes leave their core reset only after the register file has reset,
  // so the shadow reload on release reads the reset fields. A flop, so that
  // the lanes' synchronizers see no glitch of the AND.
  always @(posedge clk_core) begin
    lane_reset_n <= control_reset_n;
  end

  // AXI SLAVE
  ppg_axi_slave u_axi (
    .clk             (clk_axi),
    .axi_reset_n     (axi_reset_n),
    .core_reset_n    (axi_core_reset_n),
    .regs_ready      (control_reset_n),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[11:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[11:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .write_exec      (write_exec),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe_ok (write_strobe_ok),
    .write_error     (write_error),
    .write_wait      (write_wait),
    .command_busy    (command_busy),
    .store_busy      (store_busy),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_error      (read_error)
  );

  // REGISTER FILE
  ppg_regfile u_regs (
    .clk                 (clk_axi),
    .reset_n             (control_reset_n),
    .write_exec          (write_exec),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe_ok     (write_strobe_ok),
    .write_error         (write_error),
    .write_wait          (write_wait),
    .command_busy        (command_busy),
    .store_busy          (store_busy),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_error          (read_error),
    .run_request         (run_request),
    .run_command         (run_command),
    .run_done            (run_done),
    .running             (running),
    .armed               (armed),
    .jump_request        (jump_request),
    .jump_done           (jump_done),
    .poly                (poly),
    .seed0               (seed0),
    .offset1             (offset1),
    .offset2             (offset2),
    .offset3             (offset3),
    .seed1               (seed1),
    .seed2               (seed2),
    .seed3               (seed3),
    .store_request       (store_request),
    .store_address       (store_address),
    .store_write         (store_write),
    .store_done          (store_done),
    .loop_start          (loop_start),
    .loop_end            (loop_end),
    .stage_write         (stage_write),
    .stage_data          (stage_data),
    .lane_source         (lane_source),
    .lane_level          (lane_level),
    .lane_invert         (lane_invert),
    .lane_gray           (lane_gray),
    .lane_precode        (lane_precode),
    .lane_sweep          (lane_sweep),
    .lane_adjust         (lane_adjust),
    .lane_rotate         (lane_rotate),
    .lane_step           (lane_step),
    .lane_coef           (lane_coef),
    .lane_poly           (lane_poly),
    .lane_seed           (lane_seed),
    .lane_update         (lane_update),
    .lane_ack_async      (lane_ack),
    .lane_ready_async    (lane_ready),
    .lane_waiting_async  (lane_waiting),
    .lane_slip_async     (lane_slip),
    .lane_distance_async (lane_distance)
  );

  // RUN CONTROL
  ppg_run_control u_run (
    .clk         (clk_core),
    .reset_n     (control_reset_n),
    .run_request (run_request),
    .run_command (run_command),
    .run_done    (run_done),
    .trigger_in  (trigger_in),
    .running     (running),
    .armed       (armed),
    .run_first   (run_first)
  );

  // PATTERN STORE
  ppg_pattern_store u_store (
    .clk              (clk_core),
    .reset_n          (control_reset_n),
    .running          (running),
    .run_first        (run_first),
    .loop_start       (loop_start),
    .loop_end         (loop_end),
    .store_request    (store_request),
    .store_address    (store_address),
    .store_write      (store_write),
    .store_done       (store_done),
    .stage_write      (stage_write),
    .stage_write_data (write_data),
    .stage_data       (stage_data),
    .word_data        (word_data),
    .word_run         (word_run),
    .word_first       (word_first),
    .marker_out       (marker_out)
  );

  // SEED JUMP
  ppg_seed_jump u_jump (
    .clk          (clk_core),
    .reset_n      (control_reset_n),
    .scan_mode    (scan_mode),
    .jump_request (jump_request),
    .jump_done    (jump_done),
    .poly         (poly),
    .seed0        (seed0),
    .offset1      (offset1),
    .offset2      (offset2),
    .offset3      (offset3),
    .seed1        (seed1),
    .seed2        (seed2),
    .seed3        (seed3)
  );

  // BROADCAST REGISTERS
  ppg_broadcast u_bcast0 (
    .clk        (clk_core),
    .word_data  (word_data),
    .word_run   (word_run),
    .word_first (word_first),
    .pat_data   (pat_data0),
    .pat_run    (pat_run[0]),
    .pat_first  (pat_first[0])
  );

  ppg_broadcast u_bcast1 (
    .clk        (clk_core),
    .word_data  (word_data),
    .word_run   (word_run),
    .word_first (word_first),
    .pat_data   (pat_data1),
    .pat_run    (pat_run[1]),
    .pat_first  (pat_first[1])
  );

  ppg_broadcast u_bcast2 (
    .clk        (clk_core),
    .word_data  (word_data),
    .word_run   (word_run),
    .word_first (word_first),
    .pat_data   (pat_data2),
    .pat_run    (pat_run[2]),
    .pat_first  (pat_first[2])
  );

  ppg_broadcast u_bcast3 (
    .clk        (clk_core),
    .word_data  (word_data),
    .word_run   (word_run),
    .word_first (word_first),
    .pat_data   (pat_data3),
    .pat_run    (pat_run[3]),
    .pat_first  (pat_first[3])
  );

  // LANES
  ppg_lane u_lane0 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_reset_n),
    .rst_wclk_n   (rst_wclk0_n),
    .pat_data     (pat_data0),
    .pat_run      (pat_run[0]),
    .pat_first    (pat_first[0]),
    .cfg_poly     (lane_poly[2:0]),
    .cfg_seed     (lane_seed[30:0]),
    .cfg_source   (lane_source[1:0]),
    .cfg_level    (lane_level[1:0]),
    .cfg_invert   (lane_invert[0]),
    .cfg_gray     (lane_gray[0]),
    .cfg_precode  (lane_precode[0]),
    .cfg_sweep    (lane_sweep[0]),
    .cfg_rotate   (lane_rotate[6:0]),
    .cfg_step     (lane_step[6:0]),
    .cfg_coef     (lane_coef[0*COEF_BITS+:COEF_BITS]),
    .cfg_adjust   (lane_adjust[0]),
    .cfg_update   (lane_update[0]),
    .cfg_ack      (lane_ack[0]),
    .sts_ready    (lane_ready[0]),
    .sts_waiting  (lane_waiting[0]),
    .sts_slip     (lane_slip[0]),
    .sts_distance (lane_distance[2:0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .tx_wclk      (tx_wclk0),
    .tx_fclk      (tx_fclk0),
    .tx_data      (tx_data0)
  );

  ppg_lane u_lane1 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_reset_n),
    .rst_wclk_n   (rst_wclk1_n),
    .pat_data     (pat_data1),
    .pat_run      (pat_run[1]),
    .pat_first    (pat_first[1]),
    .cfg_poly     (lane_poly[5:3]),
    .cfg_seed     (lane_seed[61:31]),
    .cfg_source   (lane_source[3:2]),
    .cfg_level    (lane_level[3:2]),
    .cfg_invert   (lane_invert[1]),
    .cfg_gray     (lane_gray[1]),
    .cfg_precode  (lane_precode[1]),
    .cfg_sweep    (lane_sweep[1]),
    .cfg_rotate   (lane_rotate[13:7]),
    .cfg_step     (lane_step[13:7]),
    .cfg_coef     (lane_coef[1*COEF_BITS+:COEF_BITS]),
    .cfg_adjust   (lane_adjust[1]),
    .cfg_update   (lane_update[1]),
    .cfg_ack      (lane_ack[1]),
    .sts_ready    (lane_ready[1]),
    .sts_waiting  (lane_waiting[1]),
    .sts_slip     (lane_slip[1]),
    .sts_distance (lane_distance[5:3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .tx_wclk      (tx_wclk1),
    .tx_fclk      (tx_fclk1),
    .tx_data      (tx_data1)
  );

  ppg_lane u_lane2 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_reset_n),
    .rst_wclk_n   (rst_wclk2_n),
    .pat_data     (pat_data2),
    .pat_run      (pat_run[2]),
    .pat_first    (pat_first[2]),
    .cfg_poly     (lane_poly[8:6]),
    .cfg_seed     (lane_seed[92:62]),
    .cfg_source   (lane_source[5:4]),
    .cfg_level    (lane_level[5:4]),
    .cfg_invert   (lane_invert[2]),
    .cfg_gray     (lane_gray[2]),
    .cfg_precode  (lane_precode[2]),
    .cfg_sweep    (lane_sweep[2]),
    .cfg_rotate   (lane_rotate[20:14]),
    .cfg_step     (lane_step[20:14]),
    .cfg_coef     (lane_coef[2*COEF_BITS+:COEF_BITS]),
    .cfg_adjust   (lane_adjust[2]),
    .cfg_update   (lane_update[2]),
    .cfg_ack      (lane_ack[2]),
    .sts_ready    (lane_ready[2]),
    .sts_waiting  (lane_waiting[2]),
    .sts_slip     (lane_slip[2]),
    .sts_distance (lane_distance[8:6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .tx_wclk      (tx_wclk2),
    .tx_fclk      (tx_fclk2),
    .tx_data      (tx_data2)
  );

  ppg_lane u_lane3 (
    .clk_core     (clk_core),
    .rst_core_n   (lane_reset_n),
    .rst_wclk_n   (rst_wclk3_n),
    .pat_data     (pat_data3),
    .pat_run      (pat_run[3]),
    .pat_first    (pat_first[3]),
    .cfg_poly     (lane_poly[11:9]),
    .cfg_seed     (lane_seed[123:93]),
    .cfg_source   (lane_source[7:6]),
    .cfg_level    (lane_level[7:6]),
    .cfg_invert   (lane_invert[3]),
    .cfg_gray     (lane_gray[3]),
    .cfg_precode  (lane_precode[3]),
    .cfg_sweep    (lane_sweep[3]),
    .cfg_rotate   (lane_rotate[27:21]),
    .cfg_step     (lane_step[27:21]),
    .cfg_coef     (lane_coef[3*COEF_BITS+:COEF_BITS]),
    .cfg_adjust   (lane_adjust[3]),
    .cfg_update   (lane_update[3]),
    .cfg_ack      (lane_ack[3]),
    .sts_ready    (lane_ready[3]),
    .sts_waiting  (lane_waiting[3]),
    .sts_slip     (lane_slip[3]),
    .sts_distance (lane_distance[11:9]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .tx_wclk      (tx_wclk3),
    .tx_fclk      (tx_fclk3),
    .tx_data      (tx_data3)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 read low until the flow stitches the top's own flops.
  assign scan_out[3:0] = 4'd0;

endmodule
