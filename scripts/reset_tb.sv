`timescale 1ns / 1ps

module reset_tb;

  localparam real PERIOD_NS = 0.857;
  localparam int HOLD_CYCLES = 48;       // 24 clk_axi cycles, above the 16 required
  localparam int RELEASED_CYCLES = 64;
  localparam int SETTLE_CYCLES = 16;     // power-on only, see below
  localparam int MIN_EDGES = 4;
  localparam logic [671:0] IDLE = {96{7'd64}};

  // CLOCKS
  // Each tx_wclk has its own phase against clk_core.
  logic clk_core;
  logic [3:0] tx_wclk;
  real wclk_phase_ns [4] = '{0.107, 0.321, 0.536, 0.750};

  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2) clk_core = ~clk_core;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_wclk
    initial begin
      tx_wclk[lane] = 1'b0;
      #(wclk_phase_ns[lane]);
      forever #(PERIOD_NS / 2) tx_wclk[lane] = ~tx_wclk[lane];
    end
  end

  // PORTS
  logic rst_core_n;
  logic rst_axi_n;
  logic [3:0] rst_wclk_n;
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
  wire [19:0] scan_out;
  wire [3:0] tx_fclk;
  wire [671:0] tx_data [4];

  // The fabric is idle and ready for responses, test inputs are low.
  ppg_top dut (
    .clk_core    (clk_core),
    .clk_axi_out (clk_axi_out),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .rst_wclk0_n (rst_wclk_n[0]),
    .rst_wclk1_n (rst_wclk_n[1]),
    .rst_wclk2_n (rst_wclk_n[2]),
    .rst_wclk3_n (rst_wclk_n[3]),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (12'h000),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'h0),
    .axi_wstrb   (4'h0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (12'h000),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .trigger_in  (1'b0),
    .marker_out  (marker_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out),
    .tx_wclk0    (tx_wclk[0]),
    .tx_wclk1    (tx_wclk[1]),
    .tx_wclk2    (tx_wclk[2]),
    .tx_wclk3    (tx_wclk[3]),
    .tx_fclk0    (tx_fclk[0]),
    .tx_fclk1    (tx_fclk[1]),
    .tx_fclk2    (tx_fclk[2]),
    .tx_fclk3    (tx_fclk[3]),
    .tx_data0    (tx_data[0]),
    .tx_data1    (tx_data[1]),
    .tx_data2    (tx_data[2]),
    .tx_data3    (tx_data[3])
  );

  // CHECKED OUTPUTS
  string names [13] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_bresp",
                        "axi_rvalid", "axi_rresp", "marker_out", "clk_axi_out",
                        "tx_fclk0", "tx_fclk1", "tx_fclk2", "tx_fclk3"};

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(axi_awready);
      1: return $isunknown(axi_wready);
      2: return $isunknown(axi_arready);
      3: return $isunknown(axi_bvalid);
      4: return $isunknown(axi_bresp);
      5: return $isunknown(axi_rvalid);
      6: return $isunknown(axi_rresp);
      7: return $isunknown(marker_out);
      8: return $isunknown(clk_axi_out);
      9: return $isunknown(tx_fclk[0]);
      10: return $isunknown(tx_fclk[1]);
      11: return $isunknown(tx_fclk[2]);
      12: return $isunknown(tx_fclk[3]);
      default: return 1'b0;
    endcase
  endfunction

  // SAMPLES
  // Every output is sampled 1 ps after each edge of each clock, so both
  // phases of every clock are seen.
  bit checking;
  int samples;
  int clock_edges [5];               // clk_axi_out, tx_fclk0 to tx_fclk3
  realtime first_unknown [13];
  realtime first_busy [4];           // tx_data not at the idle code

  task automatic sample();
    if (!checking)
      return;
    samples++;
    for (int index = 0; index < 13; index++)
      if (unknown(index) && first_unknown[index] < 0)
        first_unknown[index] = $realtime;
    for (int lane = 0; lane < 4; lane++)
      if (tx_data[lane] !== IDLE && first_busy[lane] < 0)
        first_busy[lane] = $realtime;
  endtask

  always @(clk_core) begin
    #0.001;
    sample();
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    always @(tx_wclk[lane]) begin
      #0.001;
      sample();
    end
    always @(posedge tx_fclk[lane])
      if (checking)
        clock_edges[lane + 1]++;
  end

  always @(posedge clk_axi_out)
    if (checking)
      clock_edges[0]++;

  // PHASES
  int passed;
  int failed;

  task automatic start_window();
    samples = 0;
    for (int index = 0; index < 13; index++)
      first_unknown[index] = -1;
    for (int lane = 0; lane < 4; lane++)
      first_busy[lane] = -1;
    for (int clock = 0; clock < 5; clock++)
      clock_edges[clock] = 0;
    checking = 1'b1;
  endtask

  function automatic string label(string phase);
    string text;
    text = phase;
    while (text.len() < 12)
      text = {text, " "};
    return text;
  endfunction

  task automatic judge(string phase);
    string unknowns;
    string busy;
    string stopped;
    unknowns = "";
    busy = "";
    stopped = "";
    checking = 1'b0;
    for (int index = 0; index < 13; index++)
      if (first_unknown[index] >= 0)
        unknowns = {unknowns, $sformatf(" %s (%0.3f ns)", names[index], first_unknown[index])};
    for (int lane = 0; lane < 4; lane++)
      if (first_busy[lane] >= 0)
        busy = {busy, $sformatf(" tx_data%0d (%0.3f ns)", lane, first_busy[lane])};
    for (int clock = 0; clock < 5; clock++)
      if (clock_edges[clock] < MIN_EDGES)
        stopped = {stopped, " ", names[clock + 8]};

    $display("%s %5d samples  control outputs %s", label(phase), samples,
             unknowns == "" ? "known  pass" : {"unknown:", unknowns, "  FAIL"});
    $display("%s                tx_data0-3 %s", label(""),
             busy == "" ? "idle code  pass" : {"not idle:", busy, "  FAIL"});
    $display("%s                clocks %s", label(""),
             stopped == "" ? "running  pass" : {"stopped:", stopped, "  FAIL"});
    passed += (unknowns == "") + (busy == "") + (stopped == "");
    failed += (unknowns != "") + (busy != "") + (stopped != "");
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Drives one reset port, or all of them for -1: rst_core_n, rst_axi_n,
  // then rst_wclk0_n to rst_wclk3_n
  task automatic drive(int port, logic level);
    if (port < 0 || port == 0)
      rst_core_n = level;
    if (port < 0 || port == 1)
      rst_axi_n = level;
    for (int lane = 0; lane < 4; lane++)
      if (port < 0 || port == lane + 2)
        rst_wclk_n[lane] = level;
  endtask

  // A reset is checked while it is held and after its release.
  task automatic pulse(string phase, int port);
    start_window();
    @(negedge clk_core);
    drive(port, 1'b0);
    cycles(HOLD_CYCLES);
    @(negedge clk_core);
    drive(port, 1'b1);
    cycles(RELEASED_CYCLES);
    judge(phase);
  endtask

  string phases [6] = '{"rst_core_n", "rst_axi_n", "rst_wclk0_n", "rst_wclk1_n", "rst_wclk2_n", "rst_wclk3_n"};

  initial begin
    $display("checked: axi_awready axi_wready axi_arready axi_bvalid axi_bresp axi_rvalid axi_rresp");
    $display("         marker_out clk_axi_out tx_fclk0-3 known, tx_data0-3 at the idle code (64)");

    // POWER-ON FROM X
    // The divider runs through reset, so from an unknown start clk_axi is
    // unknown until the release sets its phase. Checks begin once the
    // released clk_axi has cleared its own synchronizers.
    passed = 0;
    failed = 0;
    checking = 1'b0;
    drive(-1, 1'b0);
    cycles(HOLD_CYCLES);
    @(negedge clk_core);
    drive(-1, 1'b1);
    cycles(SETTLE_CYCLES);
    start_window();
    cycles(RELEASED_CYCLES);
    judge("power-on");

    // EACH RESET ALONE, THEN ALL TOGETHER
    for (int port = 0; port < 6; port++)
      pulse(phases[port], port);
    pulse("all resets", -1);

    if (failed > 0)
      $error("%0d of %0d reset checks failed", failed, passed + failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
