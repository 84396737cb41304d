// Lane input register on clk_core.
module ppg_lane_input (
  input          clk_core,
  input          rst_n,
  input  [191:0] pat_data,
  input          pat_run,
  input          pat_first,
  output [191:0] word_data,
  output         word_run,
  output         word_first
);

  reg [191:0] data_q;
  reg         run_q;
  reg         first_q;

  always @(posedge clk_core) begin
    data_q <= pat_data;
  end

  // SIDEBAND
  always @(posedge clk_core) begin
    if (!rst_n) begin
      run_q   <= 1'b0;
      first_q <= 1'b0;
    end else begin
      run_q   <= pat_run;
      first_q <= pat_first;
    end
  end

  assign word_data  = data_q;
  assign word_run   = run_q;
  assign word_first = first_q;

endmodule
