// Buffer chain that delays a clock by a fixed number of cells.
module ppg_clock_delay #(
  parameter STAGES = 4
) (
  input  clk_in,
  output clk_out
);

  wire [STAGES:0] chain;

  assign chain[0] = clk_in;

  genvar i;
  generate
    for (i = 0; i < STAGES; i = i + 1) begin : g_stage
      BUFx2_ASAP7_75t_L u_buf (
        .A (chain[i]),
        .Y (chain[i+1])
      );
    end
  endgenerate

  assign clk_out = chain[STAGES];

endmodule
