// Shadow and active configuration of a lane on tx_wclk.
module ppg_lane_config #(
  parameter FIR_TAPS = 4
) (
  input                     clk,
  input                     rst_n,
  input  [2:0]              cfg_poly,
  input  [30:0]             cfg_seed,
  input  [1:0]              cfg_source,
  input  [1:0]              cfg_level,
  input                     cfg_invert,
  input                     cfg_gray,
  input                     cfg_precode,
  input                     cfg_sweep,
  input  [6:0]              cfg_rotate,
  input  [6:0]              cfg_step,
  input  [6*FIR_TAPS-1:0]   cfg_coef,
  input                     cfg_adjust,
  input                     cfg_update,
  output                    cfg_ack,
  output                    ready,
  input                     first,
  output [30:0]             seed,
  output                    adjust,
  output                    invert,
  output [6*FIR_TAPS-1:0]   coef,
  output [2:0]              poly,
  output [1:0]              source,
  output [1:0]              level,
  output                    gray,
  output                    precode,
  output                    sweep,
  output [6:0]              rotate,
  output [6:0]              step
);

  // UPDATE HANDSHAKE
  wire update_sync;
  reg  ack_q;
  reg  ready_q;
  wire load;

  ppg_sync2 #(
    .WIDTH (1)
  ) u_update_sync (
    .clk (clk),
    .d   (cfg_update),
    .q   (update_sync)
  );

  // The acknowledge follows the synchronized toggle even in reset, so it matches after release.
  always @(posedge clk) begin
    ack_q <= update_sync;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Shadows also load on the first edge after reset, before ready rises.
  assign load = !ready_q || (update_sync != ack_q);

  // SHADOW REGISTERS
  reg [2:0]            shadow_poly_q;
  reg [30:0]           shadow_seed_q;
  reg [1:0]            shadow_source_q;
  reg [1:0]            shadow_level_q;
  reg                  shadow_invert_q;
  reg                  shadow_gray_q;
  reg                  shadow_precode_q;
  reg                  shadow_sweep_q;
  reg [6:0]            shadow_rotate_q;
  reg [6:0]            shadow_step_q;
  reg [6*FIR_TAPS-1:0] shadow_coef_q;
  reg                  shadow_adjust_q;

  always @(posedge clk) begin
    if (load) begin
      shadow_poly_q    <= cfg_poly;
      shadow_seed_q    <= cfg_seed;
      shadow_source_q  <= cfg_source;
      shadow_level_q   <= cfg_level;
      shadow_invert_q  <= cfg_invert;
      shadow_gray_q    <= cfg_gray;
      shadow_precode_q <= cfg_precode;
      shadow_sweep_q   <= cfg_sweep;
      shadow_rotate_q  <= cfg_rotate;
      shadow_step_q    <= cfg_step;
      shadow_coef_q    <= cfg_coef;
      shadow_adjust_q  <= cfg_adjust;
    end
  end

  // ACTIVE REGISTERS
  reg [2:0] active_poly_q;
  reg [1:0] active_source_q;
  reg [1:0] active_level_q;
  reg       active_gray_q;
  reg       active_precode_q;
  reg       active_sweep_q;
  reg [6:0] active_rotate_q;
  reg [6:0] active_step_q;

  always @(posedge clk) begin
    if (first) begin
      active_poly_q    <= shadow_poly_q;
      active_source_q  <= shadow_source_q;
      active_level_q   <= shadow_level_q;
      active_gray_q    <= shadow_gray_q;
      active_precode_q <= shadow_precode_q;
      active_sweep_q   <= shadow_sweep_q;
      active_rotate_q  <= shadow_rotate_q;
      active_step_q    <= shadow_step_q;
    end
  end

  assign cfg_ack = ack_q;
  assign ready   = ready_q;
  assign seed    = shadow_seed_q;
  assign adjust  = shadow_adjust_q;
  assign invert  = shadow_invert_q;
  assign coef    = shadow_coef_q;
  assign poly    = active_poly_q;
  assign source  = active_source_q;
  assign level   = active_level_q;
  assign gray    = active_gray_q;
  assign precode = active_precode_q;
  assign sweep   = active_sweep_q;
  assign rotate  = active_rotate_q;
  assign step    = active_step_q;

endmodule
