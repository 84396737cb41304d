// Skew rotator delaying the symbol stream by 0 to 95 symbols.
module ppg_rotator (
  input          clk,
  input          rst_n,
  input  [191:0] symbols,
  input          symbols_run,
  input          symbols_first,
  input          pending_first,
  input  [6:0]   rotate,
  input  [6:0]   step,
  input          sweep,
  output [191:0] rotated,
  output         rotated_run,
  output         rotated_first
);

  localparam COPIES  = 4;
  localparam SPAN1   = 103;    // stage-one symbols kept, 96 plus the largest fine shift
  localparam QUARTER = 96 / COPIES;

  // SWEEP ACCUMULATOR
  // The wrapped sum is 8 bits wide so that acc + step never loses its carry before the wrap.
  reg  [6:0] rotation_q;
  reg  [6:0] step_q;
  reg        sweep_q;
  wire [6:0] advanced;
  wire [7:0] wrapped;
  reg  [6:0] rotation_next;

  assign advanced = rotation_q + step_q;
  assign wrapped  = {1'b0, rotation_q} + {1'b0, step_q} - 8'd96;

  always @(*) begin
    if (pending_first) begin
      rotation_next = rotate;
    end else if (!sweep_q) begin
      rotation_next = rotation_q;
    end else if (wrapped[7]) begin
      rotation_next = advanced;
    end else begin
      rotation_next = wrapped[6:0];
    end
  end

  always @(posedge clk) begin
    rotation_q <= rotation_next;
    if (pending_first) begin
      step_q  <= step;
      sweep_q <= sweep;
    end
  end

  // ROTATION COPIES
  // One copy per quarter of the word to split the select fan-out.
  reg [7*COPIES-1:0] coarse_q;
  reg [3*COPIES-1:0] fine_q;

  always @(posedge clk) begin : copies
    integer copy;
    for (copy = 0; copy < COPIES; copy = copy + 1) begin
      coarse_q[7*copy +: 7] <= rotation_next;
      fine_q[3*copy +: 3]   <= coarse_q[7*copy +: 3];
    end
  end

  // COARSE SHIFT
  // Window symbol t is the previous word below 96 and the current word above, shifted up by r.
  reg [191:0]       previous_q;
  reg [383:0]       window;
  reg [383:0]       window_base;
  reg [2*SPAN1-1:0] coarse_d;
  reg [2*SPAN1-1:0] coarse_shift_q;
  reg               coarse_run_q;
  reg               coarse_first_q;

  always @(posedge clk) begin
    previous_q <= symbols;
  end

  always @(*) begin : coarse_shift
    integer t;
    integer bit_index;
    integer span;
    integer copy;
    if (symbols_first) begin
      window = {symbols, 192'd0};
    end else begin
      window = {symbols, previous_q};
    end
    for (bit_index = 6; bit_index >= 3; bit_index = bit_index - 1) begin
      span = 1 << bit_index;
      window_base = window;
      for (t = 0; t < 192; t = t + 1) begin
        if (t < 96 + QUARTER) begin
          copy = 0;
        end else begin
          copy = (t - 96) / QUARTER;
        end
        if (coarse_q[7*copy + bit_index]) begin
          if (t >= span) begin
            window[2*t +: 2] = window_base[2*(t-span) +: 2];
          end else begin
            window[2*t +: 2] = 2'd0;
          end
        end
      end
    end
    coarse_d = window[383 -: 2*SPAN1];
  end

  always @(posedge clk) begin
    coarse_shift_q <= coarse_d;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      coarse_run_q   <= 1'b0;
      coarse_first_q <= 1'b0;
    end else begin
      coarse_run_q   <= symbols_run;
      coarse_first_q <= symbols_first;
    end
  end

  // FINE SHIFT
  reg [2*SPAN1-1:0] fine;
  reg [2*SPAN1-1:0] fine_base;
  reg [191:0]       rotated_q;
  reg               rotated_run_q;
  reg               rotated_first_q;

  always @(*) begin : fine_shift
    integer t;
    integer bit_index;
    integer span;
    integer copy;
    fine = coarse_shift_q;
    for (bit_index = 2; bit_index >= 0; bit_index = bit_index - 1) begin
      span = 1 << bit_index;
      fine_base = fine;
      for (t = 0; t < SPAN1; t = t + 1) begin
        if (t < 7 + QUARTER) begin
          copy = 0;
        end else begin
          copy = (t - 7) / QUARTER;
        end
        if (fine_q[3*copy + bit_index]) begin
          if (t >= span) begin
            fine[2*t +: 2] = fine_base[2*(t-span) +: 2];
          end else begin
            fine[2*t +: 2] = 2'd0;
          end
        end
      end
    end
  end

  always @(posedge clk) begin : output_select
    integer s;
    for (s = 0; s < 96; s = s + 1) begin
      rotated_q[2*s +: 2] <= fine[2*(s+7) +: 2];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rotated_run_q   <= 1'b0;
      rotated_first_q <= 1'b0;
    end else begin
      rotated_run_q   <= coarse_run_q;
      rotated_first_q <= coarse_first_q;
    end
  end

  assign rotated       = rotated_q;
  assign rotated_run   = rotated_run_q;
  assign rotated_first = rotated_first_q;

endmodule
