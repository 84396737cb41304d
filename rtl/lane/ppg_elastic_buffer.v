// Four-word elastic buffer from clk_core to tx_wclk.
module ppg_elastic_buffer (
  input          clk_core,
  input          core_rst_n,
  input  [191:0] write_data,
  input          write_run,
  input          write_first,
  input          tx_wclk,
  input          wclk_rst_n,
  input          adjust,
  output [191:0] word_data,
  output         word_run,
  output         word_first,
  output         next_first,
  output         waiting,
  output         slip,
  output [2:0]   distance
);

  // WRITE SIDE
  reg  [193:0] storage_q [0:3];
  reg  [2:0]   write_count_q;
  reg  [2:0]   write_gray_q;
  wire [2:0]   write_count_next;

  assign write_count_next = write_count_q + 3'd1;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_count_q <= 3'd0;
      write_gray_q  <= 3'd0;
    end else begin
      write_count_q <= write_count_next;
      write_gray_q  <= write_count_next ^ {1'b0, write_count_next[2:1]};
    end
  end

  always @(posedge clk_core) begin
    if (core_rst_n) begin
      storage_q[write_count_q[1:0]] <= {write_first, write_run, write_data};
    end
  end

  // POINTER SYNCHRONIZER
  wire [2:0] write_gray_sync;
  wire [2:0] write_count_sync;

  ppg_sync2 #(
    .WIDTH (3)
  ) u_write_sync (
    .clk (tx_wclk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  assign write_count_sync[2] = write_gray_sync[2];
  assign write_count_sync[1] = write_gray_sync[2] ^ write_gray_sync[1];
  assign write_count_sync[0] = write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0];

  // READ SIDE
  reg  [2:0]   read_count_q;
  reg          started_q;
  reg          measured_q;
  reg          seen_first_q;
  reg  [191:0] read_data_q;
  reg          read_run_q;
  reg          read_first_q;
  wire         start;
  wire         read_enable;
  wire [193:0] read_word;
  wire         read_first;
  wire         read_run;

  assign start       = !started_q && (write_count_sync != 3'd0);
  assign read_enable = started_q || start;
  assign read_word   = storage_q[read_count_q[1:0]];
  assign read_first  = read_enable && read_word[193];

  // Words of a run that began before the last reset are dropped until its next first.
  assign read_run = read_enable && read_word[192] && (read_word[193] || seen_first_q);

  always @(posedge tx_wclk) begin
    read_data_q <= read_word[191:0];
  end

  always @(posedge tx_wclk) begin
    if (!wclk_rst_n) begin
      read_count_q <= 3'd0;
      started_q    <= 1'b0;
      measured_q   <= 1'b0;
      seen_first_q <= 1'b0;
      read_run_q   <= 1'b0;
      read_first_q <= 1'b0;
    end else begin
      read_count_q <= read_count_q + {2'd0, read_enable};
      started_q    <= read_enable;
      measured_q   <= started_q;
      seen_first_q <= seen_first_q || read_first;
      read_run_q   <= read_run;
      read_first_q <= read_first;
    end
  end

  // START DISTANCE AND SLIP
  reg  [2:0] distance_q;
  reg        slip_q;
  wire [2:0] spread;
  wire       in_range;

  assign spread   = write_count_sync - read_count_q;
  assign in_range = (spread == distance_q)
                 || (spread == distance_q + 3'd1)
                 || (spread == distance_q - 3'd1);

  always @(posedge tx_wclk) begin
    if (!wclk_rst_n) begin
      distance_q <= 3'd0;
      slip_q     <= 1'b0;
    end else begin
      if (started_q && !measured_q) begin
        distance_q <= spread;
      end
      if (read_first) begin
        slip_q <= 1'b0;
      end else if (measured_q && !in_range) begin
        slip_q <= 1'b1;
      end
    end
  end

  // ONE-WORD ADJUSTMENT
  reg  [191:0] delay_data_q;
  reg          delay_run_q;
  reg          delay_first_q;
  reg          adjust_q;
  reg          repeat_q;
  wire         adjust_next;
  wire         repeat_next;

  // Turning the delay on repeats the word ahead of first once, so that word is sent as idle.
  assign adjust_next = read_first ? adjust : adjust_q;
  assign repeat_next = read_first && adjust && !adjust_q;

  always @(posedge tx_wclk) begin
    delay_data_q <= read_data_q;
  end

  always @(posedge tx_wclk) begin
    if (!wclk_rst_n) begin
      delay_run_q   <= 1'b0;
      delay_first_q <= 1'b0;
      adjust_q      <= 1'b0;
      repeat_q      <= 1'b0;
    end else begin
      delay_run_q   <= read_run_q;
      delay_first_q <= read_first_q;
      adjust_q      <= adjust_next;
      repeat_q      <= repeat_next;
    end
  end

  assign word_data  = adjust_q ? delay_data_q : read_data_q;
  assign word_run   = adjust_q ? (delay_run_q && !repeat_q) : read_run_q;
  assign word_first = adjust_q ? (delay_first_q && !repeat_q) : read_first_q;
  assign next_first = adjust_next ? (read_first_q && !repeat_next) : read_first;

  // STATUS
  assign waiting  = !seen_first_q;
  assign slip     = slip_q;
  assign distance = distance_q;

endmodule
