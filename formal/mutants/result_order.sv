// Result order at the top

module result_order (
  input        core_clk,
  input        core_rst_n,
  input        top_rst_n,
  input        strobe,
  input  [9:0] tx,
  input  [2:0] phase,
  input        dropped_clear
);

  wire        accept;
  wire        start;
  wire        result;
  wire [9:0]  sample;
  wire [2:0]  seq_phase;
  wire        seq_start;
  wire        seq_slot;
  wire [2:0]  group;
  wire [3:0]  pass_index;
  wire [3:0]  result_index;
  wire [15:0] dropped;
  wire        echo_valid;

  // Top pass control and the first partition, as in mythen_ec
  ec_pass_control u_pass (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .strobe       (strobe),
    .tx           (tx),
    .phase        (phase),
    .echo_valid   (echo_valid),
    .dropped_clear(dropped_clear),
    .accept       (accept),
    .start        (start),
    .result       (result),
    .sample       (sample),
    .seq_phase    (seq_phase),
    .seq_start    (seq_start),
    .seq_slot     (seq_slot),
    .group        (group),
    .pass_index   (pass_index),
    .result_index (result_index),
    .dropped      (dropped)
  );

  mythen_leg u_leg0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (),
    .win_filter (120'd0),
    .win_update (120'd0),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (1'b0),
    .upd_sign   (2'd0),
    .upd_step   (4'd0),
    .coef_req   (1'b0),
    .coef_write (1'b0),
    .coef_addr  (9'd0),
    .coef_wdata (32'd0),
    .coef_ack   (),
    .coef_rdata (),
    .echo_est   (),
    .echo_valid (echo_valid)
  );

  // Start from a core reset of minimum length
  reg [3:0] cycle = 4'd0;
  reg [3:0] low_run = 4'd0;

  always @(posedge core_clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    if (core_rst_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'd15) begin
      low_run <= low_run + 4'd1;
    end
  end

  always @* begin
    if (cycle < 4'd8) begin
      assume (!core_rst_n);
    end
    if (core_rst_n && low_run != 4'd0) begin
      assume (low_run >= 4'd8);
    end
  end

  // Let the top's synchronized reset lead or trail the partition's by one edge
  reg raw_q1;
  reg raw_q2;
  reg raw_q3;
  reg top_rst_prev;

  always @(posedge core_clk) begin
    raw_q1 <= core_rst_n;
    raw_q2 <= raw_q1;
    raw_q3 <= raw_q2;
    top_rst_prev <= top_rst_n;
  end

  always @* begin
    assume (top_rst_n == raw_q1 || top_rst_n == raw_q2 || top_rst_n == raw_q3);
    if (cycle != 4'd0 && top_rst_n != top_rst_prev) begin
      assume (top_rst_n == raw_q1);
    end
    if (cycle < 4'd3) begin
      assume (!top_rst_n);
    end
  end

  // Count passes started and not yet answered since the top's reset
  reg [4:0] outstanding;

  always @(posedge core_clk) begin
    if (!top_rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + {4'd0, start} - {4'd0, result};
    end
  end

  // Check that a result always answers such a pass
  always @* begin
    if (cycle >= 4'd8) begin
      assert (!result || outstanding != 5'd0);
      assert (outstanding <= 5'd2);
    end
  end

endmodule
