// Divide-by-two register clock and its scan bypass.
module ppg_clocks (
  input  clk_core,
  input  reset_n,
  input  scan_mode,
  output clk_axi
);

  reg divider;
  reg released;

  wire release_cycle;

  // DIVIDER
  // The divider runs through every reset so that clk_axi logic sees its clock.
  // It is held low for one cycle as reset ends, which gives it a known phase
  // without stopping clk_axi.
  assign release_cycle = reset_n & ~released;

  always @(posedge clk_core) begin
    released <= reset_n;
    divider  <= ~divider & ~release_cycle;
  end

  // SCAN BYPASS
  ppg_clock_mux u_axi_mux (
    .clk0    (divider),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_axi)
  );

endmodule
