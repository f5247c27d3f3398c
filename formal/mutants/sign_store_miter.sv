// Sign store miter

module sign_store_miter (
  input        clk,
  input        rst_n,
  input        strobe,
  input  [9:0] tx,
  input  [2:0] phase,
  input        echo_valid,
  input        dropped_clear,
  input  [7:0] sign
);

  `include "state_wires.vh"

  wire       accept;
  wire       start;
  wire       result;
  wire [9:0] sample;
  wire [2:0] seq_phase;
  wire       seq_start;
  wire       seq_slot;
  wire [2:0] group;
  wire [3:0] pass_index;
  wire [3:0] result_index;
  wire [15:0] dropped;
  wire [7:0] gold_upd_sign;
  wire [7:0] gate_upd_sign;

  // Compare from the end of the first reset
  reg [3:0] cycle = 4'd0;
  wire      checking = cycle >= 4'd8;

  // Drive both copies from the top's own pass control
  ec_pass_control u_pass (
    .clk          (clk),
    .rst_n        (rst_n),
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

  store_gold u_gold (
    `include "state_gold.vh"
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .pass_index  (pass_index),
    .phase       (seq_phase),
    .result      (result),
    .result_index(result_index),
    .sign        (sign),
    .upd_sign    (gold_upd_sign)
  );

  store_gate u_gate (
    `include "state_gate.vh"
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .pass_index  (pass_index),
    .phase       (seq_phase),
    .result      (result),
    .result_index(result_index),
    .sign        (sign),
    .upd_sign    (gate_upd_sign)
  );

  `include "state_equal.vh"

  always @* begin
    if ($initstate) begin
      assume (gold_upd_sign == gate_upd_sign);
    end
  end

  // Start from a reset and hold every reset for seven edges
  // Seven is the shortest that the synchronizer passes from a core_rst_n of
  // eight cycles.
  reg [3:0] low_run = 4'd0;
  reg       rst_prev;

  always @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    rst_prev <= rst_n;
    if (rst_n) begin
      low_run <= 4'd0;
    end else if (low_run != 4'd15) begin
      low_run <= low_run + 4'd1;
    end
  end

  always @* begin
    if (cycle < 4'd8) begin
      assume (!rst_n);
    end
    if (rst_n && low_run != 4'd0) begin
      assume (low_run >= 4'd7);
    end
  end

  // Let a result follow only a pass that started in the same reset period
  reg [4:0] outstanding;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + {4'd0, start} - {4'd0, result};
    end
  end

  always @* begin
    if (cycle == 4'd0) begin
      assume (outstanding == 5'd0);
    end
    if (result) begin
      assume (outstanding != 5'd0);
    end
    if (start) begin
      assume (outstanding != 5'd31);
    end
  end

  // Compare the signs that the partitions receive
  always @* begin
    if (checking) begin
      assert (gold_upd_sign == gate_upd_sign);
    end
  end

  // Count starts and results since the reset, up to 16
  reg [4:0] starts;
  reg [4:0] results;

  always @(posedge clk) begin
    if (!rst_n) begin
      starts <= 5'd0;
      results <= 5'd0;
    end else begin
      if (start && starts != 5'd16) begin
        starts <= starts + 5'd1;
      end
      if (result && results != 5'd16) begin
        results <= results + 5'd1;
      end
    end
  end

  // Strengthen the induction
  // Entry 15 is written by the 16th start after a reset. From then on the
  // mutant's flip-flop differs from the original's exactly on edges where
  // seq_slot is 1, and its inverted output matches on those edges.
  wire [5:0] total = results + outstanding;
  wire       aligned = 1'b1;
  wire       flipped = gold_s_tag[46] ^ gate_s_tag[46];

  `include "state_same.vh"

  always @* begin
    if (cycle != 4'd0) begin
      assert (((gold_s_tag ^ gate_s_tag) & ~(48'd1 << 46)) == 48'd0);
      assert (starts <= 5'd16 && results <= 5'd16);
      assert (pass_index == result_index + outstanding[3:0]);
      assert (starts == (total >= 6'd16 ? 5'd16 : total[4:0]));
      if (results != 5'd16) begin
        assert (result_index == results[3:0]);
      end
      if (gold_s_write_pending) begin
        assert (results != 5'd0);
        assert (gold_s_write_index == result_index - 4'd1);
      end
      if (starts == 5'd16) begin
        assert (flipped == seq_slot);
      end
      if (gold_s_valid[15]) begin
        assert (starts == 5'd16);
      end
      if (!rst_prev) begin
        assert (!seq_slot && !result && outstanding == 5'd0 && starts == 5'd0);
      end
    end
  end

endmodule
