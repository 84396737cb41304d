// AXI4-Lite slave that takes one write and one read at a time.
module ppg_axi_slave (
  input             clk,
  input             axi_reset_n,
  input             core_reset_n,
  input             regs_ready,

  // AXI4-Lite
  input             axi_awvalid,
  output            axi_awready,
  input      [11:2] axi_awaddr,
  input             axi_wvalid,
  output            axi_wready,
  input      [31:0] axi_wdata,
  input      [3:0]  axi_wstrb,
  output reg        axi_bvalid,
  input             axi_bready,
  output     [1:0]  axi_bresp,
  input             axi_arvalid,
  output            axi_arready,
  input      [11:2] axi_araddr,
  output reg        axi_rvalid,
  input             axi_rready,
  output reg [31:0] axi_rdata,
  output     [1:0]  axi_rresp,

  // Register file
  output            write_exec,
  output reg [9:0]  write_address,
  output reg [31:0] write_data,
  output reg        write_strobe_ok,
  input             write_error,
  input             write_wait,
  input             command_busy,
  input             store_busy,
  output reg [9:0]  read_address,
  input      [31:0] read_data,
  input             read_error
);

  // WRITE CHANNEL STATE
  reg address_full;
  reg data_full;
  reg write_waiting;
  reg write_failed;
  reg write_slverr;

  // READ CHANNEL STATE
  reg read_full;
  reg read_failed;
  reg read_slverr;

  wire accepting;
  wire write_ready_to_run;
  wire write_abort;
  wire read_exec;

  // READIES
  // Readies stay low while either reset holds the logic behind the slave.
  // A store access also holds the read address channel, so a staging read
  // never sees half of it.
  assign accepting   = axi_reset_n & core_reset_n;
  assign axi_awready = accepting & ~address_full;
  assign axi_wready  = accepting & ~data_full;
  assign axi_arready = accepting & ~read_full & ~store_busy;

  assign axi_bresp = {write_slverr, 1'b0};
  assign axi_rresp = {read_slverr, 1'b0};

  // WRITE
  // An access caught by the clk_core reset is not executed and completes
  // with SLVERR once the register file is out of reset.
  assign write_ready_to_run = address_full & data_full & ~write_waiting & ~axi_bvalid;
  assign write_exec         = write_ready_to_run & regs_ready & ~write_failed;
  assign write_abort        = write_ready_to_run & regs_ready & write_failed;

  always @(posedge clk) begin
    if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr;
    end
    if (axi_wvalid & axi_wready) begin
      write_data      <= axi_wdata;
      write_strobe_ok <= &axi_wstrb;
    end
  end

  always @(posedge clk) begin
    if (!axi_reset_n) begin
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      write_waiting <= 1'b0;
      write_failed  <= 1'b0;
      axi_bvalid    <= 1'b0;
      write_slverr  <= 1'b0;
    end else begin
      if (axi_awvalid & axi_awready) begin
        address_full <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        data_full <= 1'b1;
      end
      if (~regs_ready & (address_full | data_full) & ~axi_bvalid) begin
        write_failed <= 1'b1;
      end
      if (write_exec) begin
        if (write_wait) begin
          write_waiting <= 1'b1;
        end else begin
          axi_bvalid   <= 1'b1;
          write_slverr <= write_error;
        end
      end
      if (write_abort) begin
        axi_bvalid   <= 1'b1;
        write_slverr <= 1'b1;
      end
      if (write_waiting & regs_ready & ~command_busy) begin
        write_waiting <= 1'b0;
        axi_bvalid    <= 1'b1;
        write_slverr  <= write_failed;
      end
      if (axi_bvalid & axi_bready) begin
        address_full <= 1'b0;
        data_full    <= 1'b0;
        write_failed <= 1'b0;
        axi_bvalid   <= 1'b0;
      end
    end
  end

  // READ
  assign read_exec = read_full & ~axi_rvalid & regs_ready;

  always @(posedge clk) begin
    if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr;
    end
    if (read_exec) begin
      axi_rdata <= read_failed ? 32'd0 : read_data;
    end
  end

  always @(posedge clk) begin
    if (!axi_reset_n) begin
      read_full   <= 1'b0;
      read_failed <= 1'b0;
      axi_rvalid  <= 1'b0;
      read_slverr <= 1'b0;
    end else begin
      if (axi_arvalid & axi_arready) begin
        read_full <= 1'b1;
      end
      if (~regs_ready & read_full & ~axi_rvalid) begin
        read_failed <= 1'b1;
      end
      if (read_exec) begin
        axi_rvalid  <= 1'b1;
        read_slverr <= read_failed | read_error;
      end
      if (axi_rvalid & axi_rready) begin
        read_full   <= 1'b0;
        read_failed <= 1'b0;
        axi_rvalid  <= 1'b0;
      end
    end
  end

endmodule
