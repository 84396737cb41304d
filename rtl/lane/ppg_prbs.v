// PRBS generator advancing 192 bits per tx_wclk cycle.
module ppg_prbs (
  input          clk,
  input          load,
  input  [30:0]  seed,
  input  [2:0]   poly,
  output [191:0] bits
);

  // POLYNOMIAL TABLES
  // Feedback delays d of x[t] = XOR of x[t-d], as bit d-1.
  function [30:0] feedback;
    input integer index;
    begin
      case (index)
        0:       feedback = 31'h0000_0060;
        1:       feedback = 31'h0000_0110;
        2:       feedback = 31'h0000_1803;
        3:       feedback = 31'h0000_6000;
        default: feedback = 31'h4800_0000;
      endcase
    end
  endfunction

  function integer length;
    input integer index;
    begin
      case (index)
        0:       length = 7;
        1:       length = 9;
        2:       length = 13;
        3:       length = 15;
        default: length = 31;
      endcase
    end
  endfunction

  // Row j is word bit j as a mask over the state before the word.
  function [31*192-1:0] matrix;
    input integer index;
    reg [31*31-1:0] history;
    reg [30:0]      taps;
    reg [30:0]      row;
    integer         j;
    integer         d;
    begin
      taps = feedback(index);
      for (d = 0; d < 31; d = d + 1) begin
        history[31*d +: 31] = 31'd1 << d;
      end
      for (j = 0; j < 192; j = j + 1) begin
        row = 31'd0;
        for (d = 0; d < 31; d = d + 1) begin
          if (taps[d]) begin
            row = row ^ history[31*d +: 31];
          end
        end
        matrix[31*j +: 31] = row;
        history = {history[31*30-1:0], row};
      end
    end
  endfunction

  localparam [31*192-1:0] MATRIX7  = matrix(0);
  localparam [31*192-1:0] MATRIX9  = matrix(1);
  localparam [31*192-1:0] MATRIX13 = matrix(2);
  localparam [31*192-1:0] MATRIX15 = matrix(3);
  localparam [31*192-1:0] MATRIX31 = matrix(4);

  // WORD BITS
  reg  [30:0]  state_q;
  wire [4:0]   select;
  wire [191:0] bits7;
  wire [191:0] bits9;
  wire [191:0] bits13;
  wire [191:0] bits15;
  wire [191:0] bits31;

  assign select[0] = (poly == 3'd0);
  assign select[1] = (poly == 3'd1);
  assign select[2] = (poly == 3'd2);
  assign select[3] = (poly == 3'd3);
  assign select[4] = (poly == 3'd4);

  genvar j;
  generate
    for (j = 0; j < 192; j = j + 1) begin : g_bit
      assign bits7[j]  = ^(state_q & MATRIX7[31*j +: 31]);
      assign bits9[j]  = ^(state_q & MATRIX9[31*j +: 31]);
      assign bits13[j] = ^(state_q & MATRIX13[31*j +: 31]);
      assign bits15[j] = ^(state_q & MATRIX15[31*j +: 31]);
      assign bits31[j] = ^(state_q & MATRIX31[31*j +: 31]);
      assign bits[j]   = (select[0] & bits7[j])
                       | (select[1] & bits9[j])
                       | (select[2] & bits13[j])
                       | (select[3] & bits15[j])
                       | (select[4] & bits31[j]);
    end
  endgenerate

  // STATE UPDATE
  // The next state is the last N word bits in reverse, zero above the polynomial length.
  wire [30:0] next_state;

  genvar k;
  generate
    for (k = 0; k < 31; k = k + 1) begin : g_state
      assign next_state[k] = (select[0] & (k < length(0)) & bits7[191-k])
                           | (select[1] & (k < length(1)) & bits9[191-k])
                           | (select[2] & (k < length(2)) & bits13[191-k])
                           | (select[3] & (k < length(3)) & bits15[191-k])
                           | (select[4] & bits31[191-k]);
    end
  endgenerate

  always @(posedge clk) begin
    if (load) begin
      state_q <= seed;
    end else begin
      state_q <= next_state;
    end
  end

endmodule
