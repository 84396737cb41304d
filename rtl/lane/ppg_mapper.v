// Source select, Gray coding, precoding and inversion of PAM4 symbols.
module ppg_mapper (
  input          clk,
  input          rst_n,
  input  [191:0] word_data,
  input          word_run,
  input          word_first,
  input  [191:0] prbs_bits,
  input  [1:0]   source,
  input  [1:0]   level,
  input          gray,
  input          precode,
  input          invert,
  output [191:0] symbols,
  output         symbols_run,
  output         symbols_first,
  output         pending_first
);

  localparam BLOCK  = 8;
  localparam BLOCKS = 96 / BLOCK;

  // SOURCE STAGE
  reg [191:0] pair;
  reg [191:0] level_d;
  reg [191:0] level_q;
  reg         level_run_q;
  reg         level_first_q;
  reg         level_precode_q;

  // A symbol takes the bit pair {b[2s], b[2s+1]} with the even bit as MSB.
  always @(*) begin : source_select
    integer s;
    for (s = 0; s < 96; s = s + 1) begin
      case (source)
        2'd0:    pair[2*s +: 2] = {prbs_bits[2*s], prbs_bits[2*s+1]};
        2'd1:    pair[2*s +: 2] = {word_data[2*s], word_data[2*s+1]};
        default: pair[2*s +: 2] = level;
      endcase
      if (gray) begin
        level_d[2*s +: 2] = {pair[2*s+1], pair[2*s+1] ^ pair[2*s]};
      end else begin
        level_d[2*s +: 2] = pair[2*s +: 2];
      end
    end
  end

  always @(posedge clk) begin
    level_q <= level_d;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      level_run_q     <= 1'b0;
      level_first_q   <= 1'b0;
      level_precode_q <= 1'b0;
    end else begin
      level_run_q     <= word_run;
      level_first_q   <= word_first;
      level_precode_q <= precode;
    end
  end

  // BLOCK PREFIX STAGE
  // Odd symbols are negated so that one running sum gives the alternating sums of 1/(1+D).
  reg [191:0] signed_level;
  reg [191:0] scan;
  reg [191:0] scan_base;
  reg [191:0] partial_q;
  reg         partial_run_q;
  reg         partial_first_q;
  reg         partial_precode_q;

  always @(*) begin : block_prefix
    integer s;
    integer span;
    for (s = 0; s < 96; s = s + 1) begin
      if (s % 2 == 1) begin
        signed_level[2*s +: 2] = {level_q[2*s+1] ^ level_q[2*s], level_q[2*s]};
      end else begin
        signed_level[2*s +: 2] = level_q[2*s +: 2];
      end
    end
    scan = signed_level;
    for (span = 1; span < BLOCK; span = span * 2) begin
      scan_base = scan;
      for (s = 0; s < 96; s = s + 1) begin
        if (s % BLOCK >= span) begin
          scan[2*s +: 2] = scan_base[2*s +: 2] + scan_base[2*(s-span) +: 2];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (level_precode_q) begin
      partial_q <= scan;
    end else begin
      partial_q <= signed_level;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      partial_run_q     <= 1'b0;
      partial_first_q   <= 1'b0;
      partial_precode_q <= 1'b0;
    end else begin
      partial_run_q     <= level_run_q;
      partial_first_q   <= level_first_q;
      partial_precode_q <= level_precode_q;
    end
  end

  // WORD PREFIX STAGE
  reg [2*BLOCKS-1:0] block_scan;
  reg [2*BLOCKS-1:0] block_base;
  reg [2*BLOCKS-1:0] offset_d;
  reg [191:0]        local_q;
  reg [2*BLOCKS-1:0] offset_q;
  reg [1:0]          total_q;
  reg                local_run_q;
  reg                local_first_q;
  reg                local_precode_q;

  always @(*) begin : word_prefix
    integer b;
    integer span;
    for (b = 0; b < BLOCKS; b = b + 1) begin
      block_scan[2*b +: 2] = partial_q[2*(BLOCK*b+BLOCK-1) +: 2];
    end
    for (span = 1; span < BLOCKS; span = span * 2) begin
      block_base = block_scan;
      for (b = 0; b < BLOCKS; b = b + 1) begin
        if (b >= span) begin
          block_scan[2*b +: 2] = block_base[2*b +: 2] + block_base[2*(b-span) +: 2];
        end
      end
    end
    offset_d = {block_scan[2*BLOCKS-3:0], 2'b00};
  end

  always @(posedge clk) begin
    local_q <= partial_q;
    total_q <= block_scan[2*BLOCKS-1 -: 2];
    if (partial_precode_q) begin
      offset_q <= offset_d;
    end else begin
      offset_q <= {(2*BLOCKS){1'b0}};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      local_run_q     <= 1'b0;
      local_first_q   <= 1'b0;
      local_precode_q <= 1'b0;
    end else begin
      local_run_q     <= partial_run_q;
      local_first_q   <= partial_first_q;
      local_precode_q <= partial_precode_q;
    end
  end

  // CARRY AND OUTPUT STAGE
  // The carried symbol is the previous word's last precoded symbol, zero at first.
  reg  [1:0]          carry_q;
  wire [1:0]          carry_in;
  reg  [2*BLOCKS-1:0] block_offset;
  reg  [1:0]          sum;
  reg  [1:0]          precoded;
  reg  [191:0]        mapped;
  reg  [191:0]        symbols_q;
  reg                 symbols_run_q;
  reg                 symbols_first_q;

  assign carry_in = (local_precode_q && !local_first_q) ? carry_q : 2'd0;

  always @(*) begin : carry_add
    integer s;
    integer b;
    for (b = 0; b < BLOCKS; b = b + 1) begin
      block_offset[2*b +: 2] = offset_q[2*b +: 2] - carry_in;
    end
    for (s = 0; s < 96; s = s + 1) begin
      sum = local_q[2*s +: 2] + block_offset[2*(s/BLOCK) +: 2];
      if (s % 2 == 1) begin
        precoded = {sum[1] ^ sum[0], sum[0]};
      end else begin
        precoded = sum;
      end
      if (!local_run_q) begin
        mapped[2*s +: 2] = 2'd0;
      end else if (invert) begin
        mapped[2*s +: 2] = ~precoded;
      end else begin
        mapped[2*s +: 2] = precoded;
      end
    end
  end

  always @(posedge clk) begin
    carry_q   <= carry_in - total_q;
    symbols_q <= mapped;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      symbols_run_q   <= 1'b0;
      symbols_first_q <= 1'b0;
    end else begin
      symbols_run_q   <= local_run_q;
      symbols_first_q <= local_first_q;
    end
  end

  assign symbols       = symbols_q;
  assign symbols_run   = symbols_run_q;
  assign symbols_first = symbols_first_q;
  assign pending_first = local_first_q;

endmodule
