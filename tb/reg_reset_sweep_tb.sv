// Register reset sweep bench

`timescale 1ns / 1ps

module reg_reset_sweep_tb;

  localparam real REG_PERIOD = 20.0;
  localparam real POWER_ON_RELEASE = 113.0;
  localparam real FIRST_REQUEST = 212.0;
  localparam real ASSERT_EDGE = 310.0;
  localparam real REQUEST_LOW = 345.0;
  // Release the reset at 413 ns for every offset. It then covers six reg_clk
  // edges at negative offsets and five at positive ones, both above the four
  // cycles that the reset needs.
  localparam real RESET_RELEASE = 413.0;
  localparam real SECOND_REQUEST = 415.0;
  localparam real END_TIME = 900.0;
  localparam real CORE_ACK_DELAY = 50.0;
  localparam real CORE_RELEASE_DELAY = 30.0;
  localparam real FIELD_SETTLE = 1.0;

  localparam logic [11:0] FIRST_ADDR = 12'h815;
  localparam logic [31:0] FIRST_WDATA = 32'hA5A5_5A5A;
  localparam logic [11:0] SECOND_ADDR = 12'h811;
  localparam logic [31:0] SECOND_WDATA = {8'd0, 16'd40, 4'd9, 4'd4};

  // Clock, rising edges at 10 + 20k ns

  logic reg_clk = 1'b0;

  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // Bridge under test

  logic        reg_rst_n;
  logic        test_mode;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        request;
  logic        request_tag;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;
  logic        ack;
  logic        ack_tag;
  logic [31:0] rdata;

  ec_reg_bridge dut (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .request_tag(request_tag),
    .write      (write),
    .addr       (addr),
    .wdata      (wdata),
    .ack        (ack),
    .ack_tag    (ack_tag),
    .rdata      (rdata)
  );

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // Core side of the handshake
  // The core acknowledges 50 ns after the request rises and drops the
  // acknowledge 30 ns after it falls, echoing the tag. With these delays the
  // acknowledge of the first request is in the bridge's synchronizer when the
  // register reset falls, which the bridge must then ignore.
  initial begin
    ack = 1'b0;
    ack_tag = 1'b0;
    rdata = '0;
  end

  always @(posedge request) begin
    #(CORE_ACK_DELAY);
    if (request === 1'b1) begin
      ack_tag = request_tag;
      ack = 1'b1;
    end
  end

  always @(negedge request) begin
    #(CORE_RELEASE_DELAY);
    if (request !== 1'b1) begin
      ack = 1'b0;
    end
  end

  // Run settings

  integer offset_ps;
  string  sweep_case;
  realtime assert_time;
  bit     control;

  initial begin
    if (!$value$plusargs("offset_ps=%d", offset_ps)) begin
      $display("FAIL  no +offset_ps given");
      $finish;
    end
    if (!$value$plusargs("case=%s", sweep_case)) begin
      $display("FAIL  no +case given");
      $finish;
    end
    if (sweep_case != "held" && sweep_case != "control") begin
      $display("FAIL  unknown case %s", sweep_case);
      $finish;
    end
    control = (sweep_case == "control");
    assert_time = ASSERT_EDGE + offset_ps / 1000.0;
  end

  // Watch the outputs

  realtime last_edge = 0.0;
  realtime request_delay = 0.0;
  integer request_rises_before = 0;
  integer request_rises_after = 0;
  integer ack_rises_before = 0;
  integer ack_rises_after = 0;
  realtime first_request_after = 0.0;
  realtime first_ack_after = 0.0;
  bit     reset_asserted = 1'b0;
  bit     fields_read = 1'b0;
  logic        field_write;
  logic [11:0] field_addr;
  logic [31:0] field_wdata;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  bit     fields_moved = 1'b0;

  always @(posedge reg_clk) begin
    last_edge = $realtime;
  end

  // Time the internal reset against the edge at 310 ns
  realtime rst_n_fall = 0.0;
  bit     rst_n_fell = 1'b0;

  always @(negedge dut.rst_n) begin
    if (reset_asserted && !rst_n_fell) begin
      rst_n_fall = $realtime - ASSERT_EDGE;
      rst_n_fell = 1'b1;
    end
  end

  always @(posedge request) begin
    if (reset_asserted) begin
      if (request_rises_after == 0) begin
        first_request_after = $realtime;
      end
      request_rises_after = request_rises_after + 1;
    end else begin
      request_delay = $realtime - last_edge;
      request_rises_before = request_rises_before + 1;
    end
  end

  always @(posedge reg_ack) begin
    if (reset_asserted) begin
      if (ack_rises_after == 0) begin
        first_ack_after = $realtime;
      end
      ack_rises_after = ack_rises_after + 1;
    end else begin
      ack_rises_before = ack_rises_before + 1;
    end
  end

  // Read the held fields once the first request after the reset has risen
  // The fields and the request leave different flip-flops on the same edge,
  // so the fields are read 1 ns after the rise, not in the same time step.
  always @(posedge request) begin
    if (reset_asserted && !fields_read) begin
      #(FIELD_SETTLE);
      field_write = write;
      field_addr = addr;
      field_wdata = wdata;
      fields_read = 1'b1;
    end
  end

  // Hold the fields from then until the acknowledge rises
  always @(write or addr or wdata) begin
    if (fields_read && ack_rises_after == 0) begin
      fields_moved = 1'b1;
    end
  end

  // Drive the register port

  initial begin
    test_mode = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = FIRST_ADDR;
    reg_wdata = FIRST_WDATA;

    #(POWER_ON_RELEASE);
    reg_rst_n = 1'b1;

    #(FIRST_REQUEST - $realtime);
    reg_req = 1'b1;

    #(assert_time - $realtime);
    reset_asserted = 1'b1;
    held_write = write;
    held_addr = addr;
    held_wdata = wdata;
    reg_rst_n = 1'b0;

    if (control) begin
      #(REQUEST_LOW - $realtime);
      reg_req = 1'b0;
    end

    #(RESET_RELEASE - $realtime);
    reg_rst_n = 1'b1;

    if (control) begin
      #(SECOND_REQUEST - $realtime);
      reg_write = 1'b1;
      reg_addr = SECOND_ADDR;
      reg_wdata = SECOND_WDATA;
      reg_req = 1'b1;
    end
  end

  // Lower the request once it is acknowledged
  always @(posedge reg_ack) begin
    if (control && reset_asserted) begin
      #2.0;
      reg_req = 1'b0;
    end
  end

  // Judge the run

  string problem;

  initial begin
    problem = "";
    #(END_TIME);

    if (request_rises_before != 1) begin
      $sformat(problem, "%0d request rises before the reset, not 1", request_rises_before);
    end else if (!rst_n_fell) begin
      problem = "rst_n did not fall";
    end else if (request_delay <= 0.0) begin
      problem = "request rose on its reg_clk edge with no delay, so no cell delays were annotated";
    end else if (held_write !== 1'b0 || held_addr !== FIRST_ADDR || held_wdata !== FIRST_WDATA) begin
      $sformat(problem, "first request held write %b addr %h wdata %h before the reset", held_write, held_addr,
               held_wdata);
    end else if (ack_rises_before != 0) begin
      problem = "reg_ack rose before the reset";
    end else if (request !== 1'b0 && request !== 1'b1) begin
      problem = "request unknown at the end";
    end else if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
      problem = "reg_ack unknown at the end";
    end else if (!control) begin
      if (request_rises_after != 0) begin
        $sformat(problem, "request passed, rose at %0.3f ns after the reset", first_request_after);
      end else if (ack_rises_after != 0) begin
        $sformat(problem, "reg_ack rose at %0.3f ns after the reset", first_ack_after);
      end
    end else begin
      if (request_rises_after != 1) begin
        $sformat(problem, "%0d request rises after the reset, not 1", request_rises_after);
      end else if (field_write !== 1'b1 || field_addr !== SECOND_ADDR || field_wdata !== SECOND_WDATA) begin
        $sformat(problem, "request rose with write %b addr %h wdata %h", field_write, field_addr, field_wdata);
      end else if (fields_moved) begin
        problem = "held fields changed before the acknowledge";
      end else if (ack_rises_after != 1) begin
        $sformat(problem, "%0d reg_ack rises after the reset, not 1", ack_rises_after);
      end else if (reg_ack !== 1'b0 || request !== 1'b0) begin
        problem = "handshake not back to idle at the end";
      end
    end

    if (problem == "") begin
      if (control) begin
        $display("PASS  %s %0d ps, rst_n %0.3f ns: request rose once at %0.3f ns with the new fields", sweep_case,
                 offset_ps, rst_n_fall, first_request_after);
      end else begin
        $display("PASS  %s %0d ps, rst_n %0.3f ns: no request and no acknowledge after the reset", sweep_case,
                 offset_ps, rst_n_fall);
      end
    end else begin
      $display("FAIL  %s %0d ps, rst_n %0.3f ns: %s", sweep_case, offset_ps, rst_n_fall, problem);
    end
    $finish;
  end

endmodule
