// Transmit FIR over the rotated symbols, one word behind the rotator.
module ppg_fir #(
  parameter FIR_TAPS = 4
) (
  input                   clk,
  input                   rst_n,
  input  [191:0]          rotated,
  input                   rotated_run,
  input                   rotated_first,
  input  [6*FIR_TAPS-1:0] coef,
  output [671:0]          codes
);

  localparam POSTS = FIR_TAPS - 2;
  localparam PAIRS = (FIR_TAPS + 1) / 2;
  localparam PRODUCT_WIDTH = 9;
  localparam PARTIAL_WIDTH = 10;
  localparam SUM_WIDTH = 12;

  // TAP PRODUCTS
  // Level v gives amplitude 2v-3. The main tap also carries the DAC offset of 64.
  reg [PRODUCT_WIDTH*4*FIR_TAPS-1:0] product_q;

  always @(posedge clk) begin : products
    integer tap;
    reg [PRODUCT_WIDTH-1:0] single;
    reg [PRODUCT_WIDTH-1:0] triple;
    reg [PRODUCT_WIDTH-1:0] offset;
    for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin
      single = {{(PRODUCT_WIDTH-6){coef[6*tap+5]}}, coef[6*tap +: 6]};
      triple = single + {single[PRODUCT_WIDTH-2:0], 1'b0};
      offset = (tap == 1) ? 9'd64 : 9'd0;
      product_q[PRODUCT_WIDTH*(4*tap+0) +: PRODUCT_WIDTH] <= offset - triple;
      product_q[PRODUCT_WIDTH*(4*tap+1) +: PRODUCT_WIDTH] <= offset - single;
      product_q[PRODUCT_WIDTH*(4*tap+2) +: PRODUCT_WIDTH] <= offset + single;
      product_q[PRODUCT_WIDTH*(4*tap+3) +: PRODUCT_WIDTH] <= offset + triple;
    end
  end

  // SYMBOL WINDOW
  // The word after the current one sits in the rotator output, the one before in the tail.
  reg [191:0]       current_q;
  reg [2*POSTS-1:0] tail_q;
  reg               current_run_q;
  reg               current_first_q;

  always @(posedge clk) begin
    current_q <= rotated;
    tail_q    <= current_q[191 -: 2*POSTS];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current_run_q   <= 1'b0;
      current_first_q <= 1'b0;
    end else begin
      current_run_q   <= rotated_run;
      current_first_q <= rotated_first;
    end
  end

  // PRODUCT SELECT AND PAIR SUMS
  reg [PARTIAL_WIDTH*PAIRS*96-1:0] partial_d;
  reg [PARTIAL_WIDTH*PAIRS*96-1:0] partial_q;
  reg                              partial_run_q;

  always @(*) begin : pair_sums
    integer s;
    integer tap;
    integer position;
    reg [1:0]               sample;
    reg [4*PRODUCT_WIDTH-1:0] choices;
    reg [PRODUCT_WIDTH-1:0] term;
    reg [PARTIAL_WIDTH-1:0] pair;
    for (s = 0; s < 96; s = s + 1) begin
      pair = {PARTIAL_WIDTH{1'b0}};
      for (tap = 0; tap < FIR_TAPS; tap = tap + 1) begin
        position = s + 1 - tap;
        if (position > 95) begin
          sample = rotated[1:0];
        end else if (position >= 0) begin
          sample = current_q[2*position +: 2];
        end else if (current_first_q) begin
          sample = 2'd0;
        end else begin
          sample = tail_q[2*(POSTS+position) +: 2];
        end
        choices = product_q[4*PRODUCT_WIDTH*tap +: 4*PRODUCT_WIDTH];
        case (sample)
          2'd0:    term = choices[0 +: PRODUCT_WIDTH];
          2'd1:    term = choices[PRODUCT_WIDTH +: PRODUCT_WIDTH];
          2'd2:    term = choices[2*PRODUCT_WIDTH +: PRODUCT_WIDTH];
          default: term = choices[3*PRODUCT_WIDTH +: PRODUCT_WIDTH];
        endcase
        if (tap % 2 == 0) begin
          pair = {term[PRODUCT_WIDTH-1], term};
        end else begin
          pair = pair + {term[PRODUCT_WIDTH-1], term};
        end
        if (tap % 2 == 1 || tap == FIR_TAPS - 1) begin
          partial_d[PARTIAL_WIDTH*(PAIRS*s+tap/2) +: PARTIAL_WIDTH] = pair;
        end
      end
    end
  end

  always @(posedge clk) begin
    partial_q <= partial_d;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_run_q <= 1'b0;
    end else begin
      partial_run_q <= current_run_q;
    end
  end

  // FINAL SUM AND SATURATION
  reg [671:0] codes_d;

  always @(*) begin : saturate
    integer s;
    integer pair_index;
    reg [SUM_WIDTH-1:0] sum;
    reg [PARTIAL_WIDTH-1:0] partial;
    for (s = 0; s < 96; s = s + 1) begin
      sum = {SUM_WIDTH{1'b0}};
      for (pair_index = 0; pair_index < PAIRS; pair_index = pair_index + 1) begin
        partial = partial_q[PARTIAL_WIDTH*(PAIRS*s+pair_index) +: PARTIAL_WIDTH];
        sum = sum + {{(SUM_WIDTH-PARTIAL_WIDTH){partial[PARTIAL_WIDTH-1]}}, partial};
      end
      if (!partial_run_q) begin
        codes_d[7*s +: 7] = 7'd64;
      end else if (sum[SUM_WIDTH-1]) begin
        codes_d[7*s +: 7] = 7'd0;
      end else if (sum[SUM_WIDTH-2:7] != 0) begin
        codes_d[7*s +: 7] = 7'd127;
      end else begin
        codes_d[7*s +: 7] = sum[6:0];
      end
    end
  end

  assign codes = codes_d;

endmodule
