// Pattern store with its replay address, read select and staging word.
module ppg_pattern_store (
  input              clk,
  input              reset_n,
  input              running,
  input              run_first,
  input      [9:0]   loop_start,
  input      [9:0]   loop_end,
  input              store_request,
  input      [9:0]   store_address,
  input              store_write,
  output reg         store_done,
  input      [5:0]   stage_write,
  input      [31:0]  stage_write_data,
  output reg [191:0] stage_data,
  output reg [191:0] word_data,
  output reg         word_run,
  output reg         word_first,
  output reg         marker_out
);

  // ADDRESS STAGE
  reg [9:0] address;
  reg [3:0] bank_enable;                // SRAM ce, one-hot
  reg       write_enable;
  reg       address_run;
  reg       address_first;
  reg       address_marker;
  reg       address_store;

  // SRAM STAGE
  reg [3:0] bank_select;                // registered one-hot read select
  reg       sram_run;
  reg       sram_first;
  reg       sram_marker;
  reg       sram_store_read;

  // READ STAGE
  reg       read_marker;

  wire         store_go;
  wire         at_loop_end;
  wire [9:0]   replay_address;
  wire [9:0]   next_address;
  wire [3:0]   next_bank;
  wire [191:0] column_data;

  wire [63:0] read_c0_b0;
  wire [63:0] read_c0_b1;
  wire [63:0] read_c0_b2;
  wire [63:0] read_c0_b3;
  wire [63:0] read_c1_b0;
  wire [63:0] read_c1_b1;
  wire [63:0] read_c1_b2;
  wire [63:0] read_c1_b3;
  wire [63:0] read_c2_b0;
  wire [63:0] read_c2_b1;
  wire [63:0] read_c2_b2;
  wire [63:0] read_c2_b3;

  // STORE COMMAND
  // A new command is taken while its toggle differs from store_done and no
  // access of the store is still in the pipeline.
  assign store_go = (store_request ^ store_done) & ~address_store & ~sram_store_read;

  // REPLAY ADDRESS
  assign at_loop_end    = address == loop_end;
  assign replay_address = (run_first | at_loop_end) ? loop_start : address + 10'd1;
  assign next_address   = store_go ? store_address : replay_address;
  assign next_bank[0]   = next_address[9:8] == 2'd0;
  assign next_bank[1]   = next_address[9:8] == 2'd1;
  assign next_bank[2]   = next_address[9:8] == 2'd2;
  assign next_bank[3]   = next_address[9:8] == 2'd3;

  always @(posedge clk) begin
    if (store_go | running) begin
      address <= next_address;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      bank_enable    <= 4'd0;
      write_enable   <= 1'b0;
      address_run    <= 1'b0;
      address_first  <= 1'b0;
      address_marker <= 1'b0;
      address_store  <= 1'b0;
    end else begin
      if (store_go | running) begin
        bank_enable <= next_bank;
      end else begin
        bank_enable <= 4'd0;
      end
      write_enable   <= store_go & store_write;
      address_run    <= running;
      address_first  <= run_first;
      address_marker <= running & (run_first | at_loop_end);
      address_store  <= store_go;
    end
  end

  // SRAM STAGE
  always @(posedge clk) begin
    if (!reset_n) begin
      bank_select     <= 4'd0;
      sram_run        <= 1'b0;
      sram_first      <= 1'b0;
      sram_marker     <= 1'b0;
      sram_store_read <= 1'b0;
    end else begin
      bank_select     <= bank_enable;
      sram_run        <= address_run;
      sram_first      <= address_first;
      sram_marker     <= address_marker;
      sram_store_read <= address_store & ~write_enable;
    end
  end

  // Store writes finish as the SRAM takes the word, reads as staging takes it.
  always @(posedge clk) begin
    if (!reset_n) begin
      store_done <= 1'b0;
    end else if ((address_store & write_enable) | sram_store_read) begin
      store_done <= store_request;
    end
  end

  // SRAMS, COLUMN C BANK B
  ppg_sram_256x64 u_sram_c0_b0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[63:0]),
    .rdata (read_c0_b0)
  );

  ppg_sram_256x64 u_sram_c0_b1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[63:0]),
    .rdata (read_c0_b1)
  );

  ppg_sram_256x64 u_sram_c0_b2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[63:0]),
    .rdata (read_c0_b2)
  );

  ppg_sram_256x64 u_sram_c0_b3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[63:0]),
    .rdata (read_c0_b3)
  );

  ppg_sram_256x64 u_sram_c1_b0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[127:64]),
    .rdata (read_c1_b0)
  );

  ppg_sram_256x64 u_sram_c1_b1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[127:64]),
    .rdata (read_c1_b1)
  );

  ppg_sram_256x64 u_sram_c1_b2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[127:64]),
    .rdata (read_c1_b2)
  );

  ppg_sram_256x64 u_sram_c1_b3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[127:64]),
    .rdata (read_c1_b3)
  );

  ppg_sram_256x64 u_sram_c2_b0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[191:128]),
    .rdata (read_c2_b0)
  );

  ppg_sram_256x64 u_sram_c2_b1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[191:128]),
    .rdata (read_c2_b1)
  );

  ppg_sram_256x64 u_sram_c2_b2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[191:128]),
    .rdata (read_c2_b2)
  );

  ppg_sram_256x64 u_sram_c2_b3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (write_enable),
    .addr  (address[7:0]),
    .wdata (stage_data[191:128]),
    .rdata (read_c2_b3)
  );

  // BANK SELECT
  // An idle bank drives an unknown word, so only a selected bank passes.
  assign column_data[63:0] = ({64{bank_select[0]}} & read_c0_b0)
                           | ({64{bank_select[1]}} & read_c0_b1)
                           | ({64{bank_select[2]}} & read_c0_b2)
                           | ({64{bank_select[3]}} & read_c0_b3);

  assign column_data[127:64] = ({64{bank_select[0]}} & read_c1_b0)
                             | ({64{bank_select[1]}} & read_c1_b1)
                             | ({64{bank_select[2]}} & read_c1_b2)
                             | ({64{bank_select[3]}} & read_c1_b3);

  assign column_data[191:128] = ({64{bank_select[0]}} & read_c2_b0)
                              | ({64{bank_select[1]}} & read_c2_b1)
                              | ({64{bank_select[2]}} & read_c2_b2)
                              | ({64{bank_select[3]}} & read_c2_b3);

  // READ REGISTER
  // Only replay words pass, so the broadcast word stays zero outside a run.
  always @(posedge clk) begin
    word_data <= column_data & {192{sram_run}};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      word_run    <= 1'b0;
      word_first  <= 1'b0;
      read_marker <= 1'b0;
      marker_out  <= 1'b0;
    end else begin
      word_run    <= sram_run;
      word_first  <= sram_first;
      read_marker <= sram_marker;
      marker_out  <= read_marker;
    end
  end

  // STAGING WORD
  // AXI writes arrive from clk_axi and are held for a whole clk_axi cycle, so
  // they load twice with the same data.
  always @(posedge clk) begin
    if (!reset_n) begin
      stage_data <= 192'd0;
    end else if (sram_store_read) begin
      stage_data <= column_data;
    end else begin
      if (stage_write[0]) begin
        stage_data[31:0] <= stage_write_data;
      end
      if (stage_write[1]) begin
        stage_data[63:32] <= stage_write_data;
      end
      if (stage_write[2]) begin
        stage_data[95:64] <= stage_write_data;
      end
      if (stage_write[3]) begin
        stage_data[127:96] <= stage_write_data;
      end
      if (stage_write[4]) begin
        stage_data[159:128] <= stage_write_data;
      end
      if (stage_write[5]) begin
        stage_data[191:160] <= stage_write_data;
      end
    end
  end

endmodule
