// Broadcast register placed above one lane.
module ppg_broadcast (
  input              clk,
  input      [191:0] word_data,
  input              word_run,
  input              word_first,
  output reg [191:0] pat_data,
  output reg         pat_run,
  output reg         pat_first
);

  // These copies have no reset because the read register already clears the
  // run bit, and they follow it one cycle later.
  always @(posedge clk) begin
    pat_data  <= word_data;
    pat_run   <= word_run;
    pat_first <= word_first;
  end

endmodule
