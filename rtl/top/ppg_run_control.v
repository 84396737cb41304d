// Run and arm state driven by AXI commands and the trigger input.
module ppg_run_control (
  input            clk,
  input            reset_n,
  input            run_request,
  input      [2:0] run_command,
  output reg       run_done,
  input            trigger_in,
  output reg       running,
  output reg       armed,
  output reg       run_first
);

  reg trigger_hit;

  wire command;
  wire start_now;
  wire arm_now;
  wire stop_now;
  wire triggered;
  wire launch;

  // COMMAND DECODE
  // A command is pending while the request toggle differs from run_done.
  // The command bits are one-hot, as the register file refuses anything else.
  assign command   = run_request ^ run_done;
  assign start_now = command & run_command[0];
  assign arm_now   = command & run_command[1];
  assign stop_now  = command & run_command[2];

  // TRIGGER
  // The trigger is registered before it starts the run. Arm falls in the same
  // cycle as running rises, so software never sees both low in between. A stop
  // in the same cycle wins.
  assign triggered = trigger_hit & ~stop_now;
  assign launch    = start_now | triggered;

  always @(posedge clk) begin
    if (!reset_n) begin
      trigger_hit <= 1'b0;
    end else begin
      trigger_hit <= trigger_in & armed & ~trigger_hit & ~stop_now;
    end
  end

  // RUN STATE
  always @(posedge clk) begin
    if (!reset_n) begin
      run_done  <= 1'b0;
      running   <= 1'b0;
      armed     <= 1'b0;
      run_first <= 1'b0;
    end else begin
      run_done  <= run_request;
      run_first <= launch;
      if (stop_now) begin
        running <= 1'b0;
        armed   <= 1'b0;
      end else if (launch) begin
        running <= 1'b1;
        armed   <= 1'b0;
      end else if (arm_now) begin
        armed   <= 1'b1;
      end
    end
  end

endmodule
