// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  parameter int CHAINS = 8;
  parameter int CONTROL_BITS = 1;
  parameter real CORE_PERIOD = 7.27;
  parameter real REG_PERIOD = 20.0;
  parameter real REG_PHASE = 6.1;
  parameter int CORE_RESET_CYCLES = 8;
  parameter int REG_RESET_CYCLES = 4;
  parameter int RUN_CYCLES = 200;

  logic                    core_clk = 1'b0;
  logic                    reg_clk = 1'b0;
  logic                    core_rst_n;
  logic                    reg_rst_n;
  logic                    core_done = 1'b0;
  logic                    reg_done = 1'b0;
  logic                    released = 1'b0;
  logic [CHAINS-1:0]       scan_out;
  logic [CONTROL_BITS-1:0] control;
  string                   record_file;
  string                   sdf_file;
  int                      record;
  bit                      skip_reset;
  string                   action;

  // Hold every other input at 0 in functional mode
  scan_harness u_harness (
    .core_clk  (core_clk),
    .reg_clk   (reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({CHAINS{1'b0}}),
    .scan_out  (scan_out),
    .control   (control)
  );

  // Give every register a clock-to-output delay
  // The cell models switch Q in zero time, so a register behind more clock
  // buffers than its neighbour would otherwise take the neighbour's new value.
  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, u_harness.u_dut);
    end
  end

  // Run the two clocks out of phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Assert both resets from time 0 for their minimum lengths
  // +skip_reset keeps them high instead, which must leave the outputs unknown.
  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset;
    reg_rst_n = skip_reset || REG_RESET_CYCLES == 0;
    if (!$value$plusargs("record=%s", record_file)) begin
      $display("reset_x_tb: +record= is required");
      $finish;
    end
    record = $fopen(record_file, "w");
    action = skip_reset ? "held high" : "asserted";
    $display("reset_x_tb: core_rst_n %s for %0d core_clk cycles", action, CORE_RESET_CYCLES);
    if (REG_RESET_CYCLES > 0) begin
      $display("reset_x_tb: reg_rst_n %s for %0d reg_clk cycles", action, REG_RESET_CYCLES);
    end
  end

  // Release each reset away from its clock edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    core_done = 1'b1;
    $display("reset_x_tb: core reset period over at %0.3f ns", $realtime);
    $fflush();
  end

  // A block without a register clock takes REG_RESET_CYCLES = 0
  initial begin
    if (REG_RESET_CYCLES > 0) begin
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
      #(REG_PERIOD / 4);
      reg_rst_n = 1'b1;
      $display("reset_x_tb: register reset period over at %0.3f ns", $realtime);
      $fflush();
    end
    reg_done = 1'b1;
  end

  // Record the control outputs between the edges of both clocks
  always @(negedge core_clk or negedge reg_clk) begin
    $fdisplay(record, "%0.3f %b %b", $realtime, released, control);
  end

  initial begin
    wait (core_done && reg_done);
    released = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    $fclose(record);
    $display("reset_x_tb: done after %0d core_clk cycles out of reset", RUN_CYCLES);
    $finish;
  end

endmodule
