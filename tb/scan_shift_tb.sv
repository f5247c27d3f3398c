// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CONTROL_BITS = 1;
  parameter int CYCLES = 1024;
  parameter real PERIOD = 40.0;

  logic                    clock = 1'b0;
  logic [CHAINS-1:0]       scan_in = '0;
  logic [CHAINS-1:0]       scan_out;
  logic [CONTROL_BITS-1:0] control;
  logic [CHAINS-1:0]       stream [CYCLES];
  string                   stream_file;
  string                   record_file;
  string                   sdf_file;
  int                      record;

  // Both clocks run at the shift period in shift mode
  scan_harness u_harness (
    .core_clk  (clock),
    .reg_clk   (clock),
    .core_rst_n(1'b1),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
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

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("record=%s", record_file)) begin
      $display("scan_shift_tb: +stream= and +record= are required");
      $finish;
    end
    $readmemb(stream_file, stream);
    record = $fopen(record_file, "w");
    $display("scan_shift_tb: shifting %0d cycles through %0d chains", CYCLES, CHAINS);
    $fflush();

    // Record each scan output, then drive the next scan input bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(record, "%b", scan_out);
      scan_in = stream[cycle];
      if (cycle % 512 == 511) begin
        $display("scan_shift_tb: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end
    @(negedge clock);
    $fdisplay(record, "%b", scan_out);

    $fclose(record);
    $display("scan_shift_tb: done after %0d cycles", CYCLES);
    $finish;
  end

endmodule
