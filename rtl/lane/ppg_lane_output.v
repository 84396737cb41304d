// Lane output register and forwarded clock.
module ppg_lane_output #(
  parameter FCLK_DELAY_STAGES = 2
) (
  input          tx_wclk,
  input          rst_n,
  input          scan_mode,
  input  [671:0] codes,
  output [671:0] tx_data,
  output         tx_fclk
);

  // OUTPUT REGISTER
  reg [671:0] data_q;

  always @(posedge tx_wclk) begin
    data_q <= codes;
  end

  assign tx_data = data_q;

  // FORWARDED CLOCK
  reg  enable_q;
  wire gated_clk;

  always @(posedge tx_wclk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= 1'b1;
    end
  end

  ppg_clock_gate u_fclk_gate (
    .clk         (tx_wclk),
    .enable      (enable_q),
    .test_enable (scan_mode),
    .gclk        (gated_clk)
  );

  // The delay matches the output flops' clock-to-output so tx_fclk stays centred on tx_data.
  ppg_clock_delay #(
    .STAGES (FCLK_DELAY_STAGES)
  ) u_fclk_delay (
    .clk_in  (gated_clk),
    .clk_out (tx_fclk)
  );

endmodule
