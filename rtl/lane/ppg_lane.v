// One lane of the pattern generator, from the broadcast word to the DAC codes.
`include "ppg_defines.vh"

module ppg_lane #(
  parameter FIR_TAPS = `PPG_FIR_TAPS
) (
  input                   clk_core,
  input                   rst_core_n,
  input                   rst_wclk_n,
  input  [191:0]          pat_data,
  input                   pat_run,
  input                   pat_first,
  input  [2:0]            cfg_poly,
  input  [30:0]           cfg_seed,
  input  [1:0]            cfg_source,
  input  [1:0]            cfg_level,
  input                   cfg_invert,
  input                   cfg_gray,
  input                   cfg_precode,
  input                   cfg_sweep,
  input  [6:0]            cfg_rotate,
  input  [6:0]            cfg_step,
  input  [6*FIR_TAPS-1:0] cfg_coef,
  input                   cfg_adjust,
  input                   cfg_update,
  output                  cfg_ack,
  output                  sts_ready,
  output                  sts_waiting,
  output                  sts_slip,
  output [2:0]            sts_distance,
  // Scan enable and scan inputs are connected when the chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [3:0]            scan_out,
  input                   tx_wclk,
  output                  tx_fclk,
  output [671:0]          tx_data
);

  // RESET SYNCHRONIZERS
  wire core_rst_core_n;
  wire core_rst_wclk_n;
  wire wclk_rst_core_n;
  wire wclk_rst_wclk_n;
  wire core_rst_n;
  wire wclk_rst_n;

  ppg_reset_sync u_core_sync_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_core_n)
  );

  ppg_reset_sync u_core_sync_rst_wclk (
    .clk       (clk_core),
    .rst_in_n  (rst_wclk_n),
    .rst_out_n (core_rst_wclk_n)
  );

  ppg_reset_sync u_wclk_sync_rst_core (
    .clk       (tx_wclk),
    .rst_in_n  (rst_core_n),
    .rst_out_n (wclk_rst_core_n)
  );

  ppg_reset_sync u_wclk_sync_rst_wclk (
    .clk       (tx_wclk),
    .rst_in_n  (rst_wclk_n),
    .rst_out_n (wclk_rst_wclk_n)
  );

  assign core_rst_n = core_rst_core_n & core_rst_wclk_n;
  assign wclk_rst_n = wclk_rst_core_n & wclk_rst_wclk_n;

  // INPUT AND ELASTIC BUFFER
  wire [191:0] input_data;
  wire         input_run;
  wire         input_first;
  wire [191:0] word_data;
  wire         word_run;
  wire         word_first;
  wire         next_first;
  wire         adjust;

  ppg_lane_input u_input (
    .clk_core   (clk_core),
    .rst_n      (core_rst_n),
    .pat_data   (pat_data),
    .pat_run    (pat_run),
    .pat_first  (pat_first),
    .word_data  (input_data),
    .word_run   (input_run),
    .word_first (input_first)
  );

  ppg_elastic_buffer u_buffer (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .write_data  (input_data),
    .write_run   (input_run),
    .write_first (input_first),
    .tx_wclk     (tx_wclk),
    .wclk_rst_n  (wclk_rst_n),
    .adjust      (adjust),
    .word_data   (word_data),
    .word_run    (word_run),
    .word_first  (word_first),
    .next_first  (next_first),
    .waiting     (sts_waiting),
    .slip        (sts_slip),
    .distance    (sts_distance)
  );

  // CONFIGURATION
  wire [30:0]           seed;
  wire                  invert;
  wire [6*FIR_TAPS-1:0] coef;
  wire [2:0]            poly;
  wire [1:0]            source;
  wire [1:0]            level;
  wire                  gray;
  wire                  precode;
  wire                  sweep;
  wire [6:0]            rotate;
  wire [6:0]            step;

  ppg_lane_config #(
    .FIR_TAPS (FIR_TAPS)
  ) u_config (
    .clk         (tx_wclk),
    .rst_n       (wclk_rst_n),
    .cfg_poly    (cfg_poly),
    .cfg_seed    (cfg_seed),
    .cfg_source  (cfg_source),
    .cfg_level   (cfg_level),
    .cfg_invert  (cfg_invert),
    .cfg_gray    (cfg_gray),
    .cfg_precode (cfg_precode),
    .cfg_sweep   (cfg_sweep),
    .cfg_rotate  (cfg_rotate),
    .cfg_step    (cfg_step),
    .cfg_coef    (cfg_coef),
    .cfg_adjust  (cfg_adjust),
    .cfg_update  (cfg_update),
    .cfg_ack     (cfg_ack),
    .ready       (sts_ready),
    .first       (next_first),
    .seed        (seed),
    .adjust      (adjust),
    .invert      (invert),
    .coef        (coef),
    .poly        (poly),
    .source      (source),
    .level       (level),
    .gray        (gray),
    .precode     (precode),
    .sweep       (sweep),
    .rotate      (rotate),
    .step        (step)
  );

  // PRBS AND MAPPER
  wire [191:0] prbs_bits;
  wire [191:0] symbols;
  wire         symbols_run;
  wire         symbols_first;
  wire         pending_first;

  ppg_prbs u_prbs (
    .clk  (tx_wclk),
    .load (next_first),
    .seed (seed),
    .poly (poly),
    .bits (prbs_bits)
  );

  ppg_mapper u_mapper (
    .clk           (tx_wclk),
    .rst_n         (wclk_rst_n),
    .word_data     (word_data),
    .word_run      (word_run),
    .word_first    (word_first),
    .prbs_bits     (prbs_bits),
    .source        (source),
    .level         (level),
    .gray          (gray),
    .precode       (precode),
    .invert        (invert),
    .symbols       (symbols),
    .symbols_run   (symbols_run),
    .symbols_first (symbols_first),
    .pending_first (pending_first)
  );

  // ROTATOR AND FIR
  wire [191:0] rotated;
  wire         rotated_run;
  wire         rotated_first;
  wire [671:0] codes;

  ppg_rotator u_rotator (
    .clk           (tx_wclk),
    .rst_n         (wclk_rst_n),
    .symbols       (symbols),
    .symbols_run   (symbols_run),
    .symbols_first (symbols_first),
    .pending_first (pending_first),
    .rotate        (rotate),
    .step          (step),
    .sweep         (sweep),
    .rotated       (rotated),
    .rotated_run   (rotated_run),
    .rotated_first (rotated_first)
  );

  ppg_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk           (tx_wclk),
    .rst_n         (wclk_rst_n),
    .rotated       (rotated),
    .rotated_run   (rotated_run),
    .rotated_first (rotated_first),
    .coef          (coef),
    .codes         (codes)
  );

  // OUTPUT
  // The forwarded clock runs whenever the lane's own word-clock reset is released.
  ppg_lane_output u_output (
    .tx_wclk   (tx_wclk),
    .rst_n     (wclk_rst_wclk_n),
    .scan_mode (scan_mode),
    .codes     (codes),
    .tx_data   (tx_data),
    .tx_fclk   (tx_fclk)
  );

  assign scan_out = 4'b0000;

endmodule
