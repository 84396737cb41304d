`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam real PERIOD_NS = 10.0;     // scan clock, 100 MHz
  localparam int MARGIN = 256;          // shift cycles beyond the longest chain

  // PORTS
  logic scan_clock;
  logic [19:0] scan_in;
  wire [19:0] scan_out;
  wire clk_axi_out;
  wire marker_out;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire [3:0] tx_fclk;
  wire [671:0] tx_data0;
  wire [671:0] tx_data1;
  wire [671:0] tx_data2;
  wire [671:0] tx_data3;

  // In shift the test controller drives the scan clock into clk_core and
  // every tx_wclk port alike.
  ppg_top dut (
    .clk_core    (scan_clock),
    .clk_axi_out (clk_axi_out),
    .rst_core_n  (1'b1),
    .rst_axi_n   (1'b1),
    .rst_wclk0_n (1'b1),
    .rst_wclk1_n (1'b1),
    .rst_wclk2_n (1'b1),
    .rst_wclk3_n (1'b1),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'h000),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'h000),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .trigger_in  (1'b0),
    .marker_out  (marker_out),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tx_wclk0    (scan_clock),
    .tx_wclk1    (scan_clock),
    .tx_wclk2    (scan_clock),
    .tx_wclk3    (scan_clock),
    .tx_fclk0    (tx_fclk[0]),
    .tx_fclk1    (tx_fclk[1]),
    .tx_fclk2    (tx_fclk[2]),
    .tx_fclk3    (tx_fclk[3]),
    .tx_data0    (tx_data0),
    .tx_data1    (tx_data1),
    .tx_data2    (tx_data2),
    .tx_data3    (tx_data3)
  );

  // EXPECTED LENGTHS
  int expected [CHAINS];
  int measured [CHAINS];
  int top_flops;
  int lane_flops;
  int longest;
  int cycles;
  int passed;
  int failed;

  // PATTERNS
  // One maximal-length sequence per chain, each from its own seed, so that a
  // chain joined to another's input shows too.
  logic stimulus [CHAINS][$];
  logic response [CHAINS][$];

  function automatic logic next_bit(ref logic [31:0] state);
    logic feedback;
    feedback = state[31] ^ state[21] ^ state[1] ^ state[0];
    state = {state[30:0], feedback};
    return feedback;
  endfunction

  // Whether the response follows the stimulus at this delay and polarity
  // from the delay to the end
  function automatic bit follows(int chain, int delay, logic inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (stimulus[chain][cycle - delay] ^ inverted))
        return 0;
    end
    return 1;
  endfunction

  // CLOCK
  initial begin
    scan_clock = 1'b0;
    forever #(PERIOD_NS / 2) scan_clock = ~scan_clock;
  end

  // SHIFT
  initial begin
    logic [31:0] state [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
        length = -1;
      expected[chain] = length;
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
    end
    cycles = longest + MARGIN;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        stimulus[chain].push_back(next_bit(state[chain]));

    // Inputs change and outputs are sampled on the falling edge, half a
    // period away from the shift.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stimulus[chain][0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge scan_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        if (cycle < cycles)
          scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // RESULTS
    // Response bit n is the scan output after shift n+1, so a chain of L
    // flops shows stimulus bit n at response bit n+L-1.
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      logic inverted;
      found = -1;
      measured[chain] = 0;
      inverted = 1'b0;
      for (int delay = 0; delay < cycles - MARGIN / 2 && found < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && found < 0; polarity++) begin
          if (follows(chain, delay, polarity[0])) begin
            found = delay + 1;
            inverted = polarity[0];
          end
        end
      end
      if (expected[chain] < 0) begin
        $display("chain %2d: no expected length given  FAIL", chain);
        failed++;
      end else if (found < 0) begin
        $display("chain %2d: %0d flops expected, scan_out never follows scan_in  FAIL",
                 chain, expected[chain]);
        failed++;
      end else if (found != expected[chain] || inverted !== expected[chain][0]) begin
        $display("chain %2d: %0d flops%s, expected %0d%s  FAIL", chain, found,
                 inverted ? " inverted" : "", expected[chain], expected[chain][0] ? " inverted" : "");
        failed++;
      end else begin
        $display("chain %2d: %0d flops%s, %0d bits shifted through  pass", chain, found,
                 inverted ? " inverted" : "", cycles - found + 1);
        measured[chain] = found;
        passed++;
      end
    end

    // Every scan flop of the netlists is on one of the chains
    if (!$value$plusargs("top_flops=%d", top_flops))
      top_flops = -1;
    if (!$value$plusargs("lane_flops=%d", lane_flops))
      lane_flops = -1;
    for (int part = 0; part < 5; part++) begin
      int flops;
      int want;
      flops = 0;
      for (int chain = 4 * part; chain < 4 * part + 4; chain++)
        flops += measured[chain];
      want = part == 0 ? top_flops : lane_flops;
      if (flops == want) begin
        $display("%s: chains %0d to %0d hold all %0d scan flops  pass",
                 part == 0 ? "top   " : $sformatf("lane %0d", part - 1), 4 * part, 4 * part + 3, want);
        passed++;
      end else begin
        $display("%s: chains %0d to %0d hold %0d of %0d scan flops  FAIL",
                 part == 0 ? "top   " : $sformatf("lane %0d", part - 1), 4 * part, 4 * part + 3, flops, want);
        failed++;
      end
    end
    if (failed > 0)
      $error("%0d of %0d scan checks failed", failed, passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
