`timescale 1ns / 1ps

module ppg_axi_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam logic [1:0] DROPPED = 2'b11;   // no response, reset or time-out
  localparam int TIMEOUT_CYCLES = 4000;

  real period_ns;

  // values held just before each clk rising edge
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic [1:0] s_bresp;
  logic s_arready;
  logic s_rvalid;
  logic [31:0] s_rdata;
  logic [1:0] s_rresp;
  logic s_reset_n;

  event sampled;
  event tick;
  event write_accepting;
  event read_accepting;

  int write_responses;
  int read_responses;
  int protocol_errors;
  realtime accepted_ns;     // edge that took the last address
  bit b_waiting;
  logic [1:0] b_held;
  bit r_waiting;
  logic [31:0] r_held;
  logic [1:0] r_held_resp;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.857;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    awaddr = 0;
    wdata = 0;
    wstrb = 0;
    araddr = 0;
    write_responses = 0;
    read_responses = 0;
    protocol_errors = 0;
    b_waiting = 0;
    r_waiting = 0;
  end

  // SAMPLE AND DRIVE POINTS
  // Inputs are sampled 0.4 clk_core periods before the rising edge and outputs
  // change 0.25 periods after it, so no edge of either clock races the bench.
  always begin
    @(negedge clk);
    #(0.6 * period_ns);
    s_awready = awready;
    s_wready = wready;
    s_bvalid = bvalid;
    s_bresp = bresp;
    s_arready = arready;
    s_rvalid = rvalid;
    s_rdata = rdata;
    s_rresp = rresp;
    s_reset_n = reset_n;
    check_stability();
    -> sampled;
    @(posedge clk);
    if (s_bvalid && bready)
      write_responses++;
    if (s_rvalid && rready)
      read_responses++;
    #(0.25 * period_ns);
    -> tick;
  end

  // A response held without its ready must stay, unless rst_axi_n drops it
  task automatic check_stability();
    if (!reset_n) begin
      b_waiting = 0;
      r_waiting = 0;
      return;
    end
    if (b_waiting && (!bvalid || bresp !== b_held)) begin
      protocol_errors++;
      $display("ERROR %0t: bvalid or bresp changed before bready", $realtime);
    end
    if (r_waiting && (!rvalid || rdata !== r_held || rresp !== r_held_resp)) begin
      protocol_errors++;
      $display("ERROR %0t: rvalid or rdata changed before rready", $realtime);
    end
    b_waiting = bvalid && !bready;
    b_held = bresp;
    r_waiting = rvalid && !rready;
    r_held = rdata;
    r_held_resp = rresp;
  endtask

  // WRITE
  // With hold set the task returns once the address and data are accepted and
  // leaves bready low, and take_write_response collects the response later.
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp,
                       input logic [3:0] strobe = 4'hF, input bit hold = 0);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    int waited;
    @(tick);
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    bready = !hold;
    address_done = 0;
    data_done = 0;
    waited = 0;
    resp = DROPPED;
    while (!(address_done && data_done)) begin
      @(sampled);
      address_now = awvalid && s_awready;
      data_now = wvalid && s_wready;
      if ((address_done || address_now) && (data_done || data_now))
        -> write_accepting;
      @(tick);
      waited++;
      if (!reset_n || waited > TIMEOUT_CYCLES) begin
        awvalid = 0;
        wvalid = 0;
        return;
      end
      if (address_now || data_now)
        accepted_ns = $realtime;
      address_done |= address_now;
      data_done |= data_now;
      if (address_done)
        awvalid = 0;
      if (data_done)
        wvalid = 0;
    end
    if (!hold)
      take_write_response(resp);
  endtask

  task automatic take_write_response(output logic [1:0] resp);
    int waited;
    bready = 1;
    waited = 0;
    resp = DROPPED;
    forever begin
      @(sampled);
      if (s_bvalid && s_reset_n) begin
        resp = s_bresp;
        @(tick);
        bready = 0;
        return;
      end
      @(tick);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        bready = 0;
        return;
      end
    end
  endtask

  // Two writes to one address back to back: the second is presented in the
  // cycle after the first is taken, and bready stays high for both responses.
  task automatic write_pair(input logic [11:0] address, input logic [31:0] first_data,
                            input logic [31:0] second_data, output logic [1:0] first_resp,
                            output logic [1:0] second_resp);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    int taken;
    int responses;
    int waited;
    @(tick);
    awvalid = 1;
    awaddr = address;
    wvalid = 1;
    wdata = first_data;
    wstrb = 4'hF;
    bready = 1;
    address_done = 0;
    data_done = 0;
    taken = 0;
    responses = 0;
    waited = 0;
    first_resp = DROPPED;
    second_resp = DROPPED;
    while ((taken < 2 || responses < 2) && waited <= TIMEOUT_CYCLES && reset_n) begin
      @(sampled);
      address_now = awvalid && s_awready;
      data_now = wvalid && s_wready;
      response_now = s_bvalid && s_reset_n;
      if ((address_done || address_now) && (data_done || data_now))
        -> write_accepting;
      @(tick);
      waited++;
      if (response_now) begin
        if (responses == 0)
          first_resp = s_bresp;
        else
          second_resp = s_bresp;
        responses++;
      end
      if (address_now || data_now)
        accepted_ns = $realtime;
      address_done |= address_now;
      data_done |= data_now;
      if (address_now)
        awvalid = 0;
      if (data_now)
        wvalid = 0;
      if (address_done && data_done) begin
        taken++;
        address_done = 0;
        data_done = 0;
        if (taken == 1) begin
          awvalid = 1;
          wvalid = 1;
          wdata = second_data;
        end
      end
    end
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                      input bit hold = 0);
    int waited;
    @(tick);
    arvalid = 1;
    araddr = address;
    rready = 0;
    waited = 0;
    resp = DROPPED;
    data = 0;
    forever begin
      @(sampled);
      if (s_arready && arvalid) begin
        -> read_accepting;
        @(tick);
        accepted_ns = $realtime;
        arvalid = 0;
        break;
      end
      @(tick);
      waited++;
      if (!reset_n || waited > TIMEOUT_CYCLES) begin
        arvalid = 0;
        return;
      end
    end
    if (!hold)
      take_read_response(data, resp);
  endtask

  task automatic take_read_response(output logic [31:0] data, output logic [1:0] resp);
    int waited;
    rready = 1;
    waited = 0;
    resp = DROPPED;
    data = 0;
    forever begin
      @(sampled);
      if (s_rvalid && s_reset_n) begin
        resp = s_rresp;
        data = s_rdata;
        @(tick);
        rready = 0;
        return;
      end
      @(tick);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        rready = 0;
        return;
      end
    end
  endtask

  // The fabric on rst_axi_n drops its own requests too
  always @(negedge reset_n) begin
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
  end

endmodule
