// Seed jump engine that advances lane seeds by GF(2) matrix squaring.
module ppg_seed_jump (
  input             clk,
  input             reset_n,
  input             scan_mode,
  input             jump_request,
  output reg        jump_done,
  input      [2:0]  poly,
  input      [30:0] seed0,
  input      [31:0] offset1,
  input      [31:0] offset2,
  input      [31:0] offset3,
  output reg [30:0] seed1,
  output reg [30:0] seed2,
  output reg [30:0] seed3
);

  // CONTROL
  reg       busy;
  reg       load;
  reg [4:0] row;                        // row of the square formed this cycle
  reg [4:0] pass;                       // offset bit whose power is held

  // WORKING REGISTERS
  // The power matrix is kept rotated along its diagonal by the row count, so
  // the row in use always sits in row 0 and no row select is needed.
  reg [960:0] power;                    // row p in [31p+30:31p]
  reg [929:0] square;                   // rows 1 to 30 of the next power
  reg [30:0]  vector1;
  reg [30:0]  vector2;
  reg [30:0]  vector3;
  reg [30:1]  result1;
  reg [30:1]  result2;
  reg [30:1]  result3;

  reg [30:0] taps;
  reg [30:0] mask;

  wire         work_clk;
  wire         start;
  wire         last_row;
  wire         finish;
  wire [30:0]  power_row0;
  wire [30:0]  square_row;
  wire [960:0] power_rotated;
  wire [960:0] square_rotated;
  wire [960:0] step_matrix;
  wire [960:0] power_next;
  wire [30:0]  seed_masked;
  wire         dot1;
  wire         dot2;
  wire         dot3;
  wire         apply1;
  wire         apply2;
  wire         apply3;
  wire [30:0]  vector1_next;
  wire [30:0]  vector2_next;
  wire [30:0]  vector3_next;

  // POLYNOMIAL
  always @(*) begin
    taps = 31'd0;
    mask = 31'd0;
    case (poly)
      3'd0: begin
        taps[6] = 1'b1;
        taps[5] = 1'b1;
        mask    = 31'h0000_007f;
      end
      3'd1: begin
        taps[8] = 1'b1;
        taps[4] = 1'b1;
        mask    = 31'h0000_01ff;
      end
      3'd2: begin
        taps[12] = 1'b1;
        taps[11] = 1'b1;
        taps[1]  = 1'b1;
        taps[0]  = 1'b1;
        mask     = 31'h0000_1fff;
      end
      3'd3: begin
        taps[14] = 1'b1;
        taps[13] = 1'b1;
        mask     = 31'h0000_7fff;
      end
      default: begin
        taps[30] = 1'b1;
        taps[27] = 1'b1;
        mask     = 31'h7fff_ffff;
      end
    endcase
  end

  assign seed_masked = seed0 & mask;

  // SEQUENCE
  // One load cycle, then 32 passes of 31 rows. Pass k squares A^(2^k) and
  // applies it to each lane vector whose offset bit k is set.
  assign start    = (jump_request ^ jump_done) & ~busy;
  assign last_row = row == 5'd30;
  assign finish   = busy & ~load & last_row & (pass == 5'd31);

  always @(posedge clk) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      load      <= 1'b0;
      row       <= 5'd0;
      pass      <= 5'd0;
      jump_done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      load <= 1'b1;
    end else if (load) begin
      load <= 1'b0;
      row  <= 5'd0;
      pass <= 5'd0;
    end else if (finish) begin
      busy      <= 1'b0;
      jump_done <= jump_request;
    end else if (busy) begin
      if (last_row) begin
        row  <= 5'd0;
        pass <= pass + 5'd1;
      end else begin
        row <= row + 5'd1;
      end
    end
  end

  // WORK CLOCK GATE
  ppg_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_mode),
    .gclk        (work_clk)
  );

  // MATRIX DATAPATH
  // Row p of the new power, in rotated form, is row 0 times the power matrix.
  // It enters as row 30 of the square, which rotates like the power, so after
  // 31 rows both are back in plain order.
  assign power_row0 = power[30:0];

  genvar p;
  genvar q;
  generate
    for (p = 0; p < 31; p = p + 1) begin : g_row
      wire [30:0] column;

      for (q = 0; q < 31; q = q + 1) begin : g_col
        assign column[q] = power[31*q+p];
        assign power_rotated[31*p+q] = power[31*((p+1)%31)+((q+1)%31)];

        if (p == 0) begin : g_step_taps
          assign step_matrix[q] = taps[q];
        end else if (q == p - 1) begin : g_step_shift
          assign step_matrix[31*p+q] = mask[p];
        end else begin : g_step_zero
          assign step_matrix[31*p+q] = 1'b0;
        end

        if (p == 30) begin : g_enter
          assign square_rotated[31*p+q] = square_row[(q+1)%31];
        end else begin : g_shift
          assign square_rotated[31*p+q] = square[31*p+((q+1)%31)];
        end
      end

      assign square_row[p] = ^(power_row0 & column);
    end
  endgenerate

  assign power_next = load ? step_matrix : (last_row ? square_rotated : power_rotated);

  always @(posedge work_clk) begin
    power  <= power_next;
    square <= square_rotated[960:31];
  end

  // LANE VECTORS
  // Each row also gives one bit of power times vector; the bits collect in the
  // result registers while the vectors rotate with the power.
  assign dot1 = ^(power_row0 & vector1);
  assign dot2 = ^(power_row0 & vector2);
  assign dot3 = ^(power_row0 & vector3);

  assign apply1 = last_row & offset1[pass];
  assign apply2 = last_row & offset2[pass];
  assign apply3 = last_row & offset3[pass];

  assign vector1_next = load ? seed_masked : (apply1 ? {dot1, result1} : {vector1[0], vector1[30:1]});
  assign vector2_next = load ? seed_masked : (apply2 ? {dot2, result2} : {vector2[0], vector2[30:1]});
  assign vector3_next = load ? seed_masked : (apply3 ? {dot3, result3} : {vector3[0], vector3[30:1]});

  always @(posedge work_clk) begin
    vector1 <= vector1_next;
    vector2 <= vector2_next;
    vector3 <= vector3_next;
    result1 <= {dot1, result1[30:2]};
    result2 <= {dot2, result2[30:2]};
    result3 <= {dot3, result3[30:2]};
  end

  // LANE SEEDS
  always @(posedge clk) begin
    if (!reset_n) begin
      seed1 <= 31'd1;
      seed2 <= 31'd1;
      seed3 <= 31'd1;
    end else if (finish) begin
      seed1 <= vector1_next;
      seed2 <= vector2_next;
      seed3 <= vector3_next;
    end
  end

endmodule
