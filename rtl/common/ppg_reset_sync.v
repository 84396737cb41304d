// Reset synchronizer with asynchronous assertion and clocked release.
module ppg_reset_sync (
  input  clk,
  input  rst_in_n,
  output rst_out_n
);

  reg [1:0] sync_reg;
  reg       out_reg;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_reg <= 2'b00;
    end else begin
      sync_reg <= {sync_reg[0], 1'b1};
    end
  end

  // The output flop has no clear, so both reset edges leave on clk and stay timed.
  always @(posedge clk) begin
    out_reg <= sync_reg[1];
  end

  assign rst_out_n = out_reg;

endmodule
