// Partition miter

`default_nettype none

module sram_pair (
  input             clk,
  input             check,
  input             gold_men,
  input             gold_wen,
  input             gold_ren,
  input      [5:0]  gold_addr,
  input      [63:0] gold_din,
  input      [63:0] gold_bm,
  output reg [63:0] gold_dout,
  input             gate_men,
  input             gate_wen,
  input             gate_ren,
  input      [5:0]  gate_addr,
  input      [63:0] gate_din,
  input      [63:0] gate_bm,
  output reg [63:0] gate_dout
);

  // The array itself is not modelled. Each read returns a free word, and the
  // two copies get the same word when they read one address on one edge.
  // That is sound as long as both copies make the same writes, which the
  // assertions below check on every edge.
  (* anyseq *) wire [63:0] gold_word;
  (* anyseq *) wire [63:0] gate_word;

  wire gold_write = gold_men & gold_wen;
  wire gate_write = gate_men & gate_wen;
  wire gold_read = gold_men & gold_ren;
  wire gate_read = gate_men & gate_ren;

  always @* begin
    if (gold_read && gate_read && !gold_write && !gate_write && gold_addr == gate_addr) begin
      assume (gold_word == gate_word);
    end
  end

  // Load the read register as the macro does, write-through included
  always @(posedge clk) begin
    if (gold_write && gold_ren) begin
      gold_dout <= (gold_word & ~gold_bm) | (gold_din & gold_bm);
    end else if (gold_read) begin
      gold_dout <= gold_word;
    end
    if (gate_write && gate_ren) begin
      gate_dout <= (gate_word & ~gate_bm) | (gate_din & gate_bm);
    end else if (gate_read) begin
      gate_dout <= gate_word;
    end
  end

  always @* begin
    if ($initstate) begin
      assume (gold_dout == gate_dout);
    end
  end

  // Check that both copies change the array alike
  // A write with an all-zero mask changes no bit, so it counts as no write.
  wire [63:0] gold_mask = gold_write ? gold_bm : 64'd0;
  wire [63:0] gate_mask = gate_write ? gate_bm : 64'd0;

  always @* begin
    if (check) begin
      assert (gold_mask == gate_mask);
      assert ((gold_din & gold_mask) == (gate_din & gate_mask));
      if (gold_mask != 64'd0) begin
        assert (gold_addr == gate_addr);
      end
    end
  end

endmodule

module leg_miter (
  input          core_clk,
  input          core_rst_n,
  input          top_rst_n,
  input  [119:0] win_filter,
  input  [119:0] win_update,
  input          seq_slot,
  input          seq_start,
  input  [2:0]   seq_phase,
  input          upd_enable,
  input  [1:0]   upd_sign,
  input  [3:0]   upd_step,
  input          coef_req,
  input          coef_write,
  input  [8:0]   coef_addr,
  input  [31:0]  coef_wdata
);

  localparam SRAMS = 3;

  // Compare from the end of the first reset
  // Both copies and the arrays are compared once that reset has cleared the
  // partition, from the eighth edge on.
  reg [3:0] cycle = 4'd0;
  reg [3:0] low_run = 4'd0;
  wire      checking = cycle >= 4'd8;

  `include "state_wires.vh"

  wire        gold_coef_ack;
  wire [31:0] gold_coef_rdata;
  wire [23:0] gold_echo_est;
  wire        gold_echo_valid;
  wire        gate_coef_ack;
  wire [31:0] gate_coef_rdata;
  wire [23:0] gate_echo_est;
  wire        gate_echo_valid;

  wire [SRAMS-1:0]    gold_men;
  wire [SRAMS-1:0]    gold_wen;
  wire [SRAMS-1:0]    gold_ren;
  wire [SRAMS*6-1:0]  gold_addr;
  wire [SRAMS*64-1:0] gold_din;
  wire [SRAMS*64-1:0] gold_bm;
  wire [SRAMS*64-1:0] gold_dout;
  wire [SRAMS-1:0]    gate_men;
  wire [SRAMS-1:0]    gate_wen;
  wire [SRAMS-1:0]    gate_ren;
  wire [SRAMS*6-1:0]  gate_addr;
  wire [SRAMS*64-1:0] gate_din;
  wire [SRAMS*64-1:0] gate_bm;
  wire [SRAMS*64-1:0] gate_dout;

  // Original and mutant on the same inputs
  leg_gold u_gold (
    `include "state_gold.vh"
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable),
    .upd_sign   (upd_sign),
    .upd_step   (upd_step),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (gold_coef_ack),
    .coef_rdata (gold_coef_rdata),
    .echo_est   (gold_echo_est),
    .echo_valid (gold_echo_valid),
    .sram0_men  (gold_men[0]),
    .sram0_wen  (gold_wen[0]),
    .sram0_ren  (gold_ren[0]),
    .sram0_addr (gold_addr[5:0]),
    .sram0_din  (gold_din[63:0]),
    .sram0_bm   (gold_bm[63:0]),
    .sram0_dout (gold_dout[63:0]),
    .sram1_men  (gold_men[1]),
    .sram1_wen  (gold_wen[1]),
    .sram1_ren  (gold_ren[1]),
    .sram1_addr (gold_addr[11:6]),
    .sram1_din  (gold_din[127:64]),
    .sram1_bm   (gold_bm[127:64]),
    .sram1_dout (gold_dout[127:64]),
    .sram2_men  (gold_men[2]),
    .sram2_wen  (gold_wen[2]),
    .sram2_ren  (gold_ren[2]),
    .sram2_addr (gold_addr[17:12]),
    .sram2_din  (gold_din[191:128]),
    .sram2_bm   (gold_bm[191:128]),
    .sram2_dout (gold_dout[191:128])
  );

  leg_gate u_gate (
    `include "state_gate.vh"
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable),
    .upd_sign   (upd_sign),
    .upd_step   (upd_step),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (gate_coef_ack),
    .coef_rdata (gate_coef_rdata),
    .echo_est   (gate_echo_est),
    .echo_valid (gate_echo_valid),
    .sram0_men  (gate_men[0]),
    .sram0_wen  (gate_wen[0]),
    .sram0_ren  (gate_ren[0]),
    .sram0_addr (gate_addr[5:0]),
    .sram0_din  (gate_din[63:0]),
    .sram0_bm   (gate_bm[63:0]),
    .sram0_dout (gate_dout[63:0]),
    .sram1_men  (gate_men[1]),
    .sram1_wen  (gate_wen[1]),
    .sram1_ren  (gate_ren[1]),
    .sram1_addr (gate_addr[11:6]),
    .sram1_din  (gate_din[127:64]),
    .sram1_bm   (gate_bm[127:64]),
    .sram1_dout (gate_dout[127:64]),
    .sram2_men  (gate_men[2]),
    .sram2_wen  (gate_wen[2]),
    .sram2_ren  (gate_ren[2]),
    .sram2_addr (gate_addr[17:12]),
    .sram2_din  (gate_din[191:128]),
    .sram2_bm   (gate_bm[191:128]),
    .sram2_dout (gate_dout[191:128])
  );

  `include "state_equal.vh"

  // Tie the output registers at the initial step
  always @* begin
    if ($initstate) begin
      assume (gold_coef_ack == gate_coef_ack);
      assume (gold_coef_rdata == gate_coef_rdata);
      assume (gold_echo_est == gate_echo_est);
      assume (gold_echo_valid == gate_echo_valid);
    end
  end

  genvar s;
  generate
    for (s = 0; s < SRAMS; s = s + 1) begin : gen_sram
      sram_pair u_pair (
        .clk      (core_clk),
        .check    (checking),
        .gold_men (gold_men[s]),
        .gold_wen (gold_wen[s]),
        .gold_ren (gold_ren[s]),
        .gold_addr(gold_addr[6*s+:6]),
        .gold_din (gold_din[64*s+:64]),
        .gold_bm  (gold_bm[64*s+:64]),
        .gold_dout(gold_dout[64*s+:64]),
        .gate_men (gate_men[s]),
        .gate_wen (gate_wen[s]),
        .gate_ren (gate_ren[s]),
        .gate_addr(gate_addr[6*s+:6]),
        .gate_din (gate_din[64*s+:64]),
        .gate_bm  (gate_bm[64*s+:64]),
        .gate_dout(gate_dout[64*s+:64])
      );
    end
  endgenerate

  // Count edges and the length of the raw reset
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

  // Delay the raw reset as the partition's synchronizer does
  reg raw_q1;
  reg raw_q2;
  reg raw_q3;

  always @(posedge core_clk) begin
    raw_q1 <= core_rst_n;
    raw_q2 <= raw_q1;
    raw_q3 <= raw_q2;
  end

  // Let the top's synchronized reset lead or trail by one edge
  // It follows the raw reset delayed by one, two or three edges and moves
  // only toward the newest raw value.
  reg top_rst_prev;

  always @(posedge core_clk) begin
    top_rst_prev <= top_rst_n;
  end

  always @* begin
    assume (top_rst_n == raw_q1 || top_rst_n == raw_q2 || top_rst_n == raw_q3);
    if (cycle != 4'd0 && top_rst_n != top_rst_prev) begin
      assume (top_rst_n == raw_q1);
    end
  end

  // Drive seq_slot as the top's parity register
  reg slot;

  always @(posedge core_clk) begin
    if (!top_rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  always @* begin
    assume (seq_slot == slot);
  end

  // Space starts on the read parity 16 edges apart
  // Starts sampled with seq_slot at 1 stay free, since the partition must
  // ignore them.
  reg [4:0] since_start;

  always @(posedge core_clk) begin
    if (!raw_q2) begin
      since_start <= 5'd16;
    end else if (seq_start && !seq_slot) begin
      since_start <= 5'd1;
    end else if (since_start != 5'd16) begin
      since_start <= since_start + 5'd1;
    end
  end

  always @* begin
    if (cycle == 4'd0) begin
      assume (since_start == 5'd16);
    end
    if (seq_start && !seq_slot) begin
      assume (since_start == 5'd16);
    end
    if (seq_start || coef_req) begin
      assume (top_rst_prev);
    end
  end

`ifdef STEP_WITH_START
  // Change upd_step only with a start or a top reset
  reg [3:0] step_prev;

  always @(posedge core_clk) begin
    step_prev <= upd_step;
  end

  always @* begin
    if (cycle != 4'd0 && upd_step != step_prev) begin
      assume ((seq_start && !seq_slot) || (!top_rst_prev && upd_step == 4'd0));
    end
  end
`endif

  // Hold back the next access until the acknowledge
  reg busy;
  reg reading;

  always @(posedge core_clk) begin
    if (!raw_q2) begin
      busy <= 1'b0;
    end else if (coef_req) begin
      busy <= 1'b1;
    end else if (gold_coef_ack) begin
      busy <= 1'b0;
    end
    if (coef_req) begin
      reading <= !coef_write;
    end
  end

  always @* begin
    if (cycle == 4'd0) begin
      assume (!busy);
    end
    if (coef_req) begin
      assume (!busy);
    end
  end

  // Compare what the top takes from the partition
  always @* begin
    if (checking) begin
      assert (gold_echo_valid == gate_echo_valid);
      if (gold_echo_valid) begin
        assert (gold_echo_est == gate_echo_est);
      end
      assert (gold_coef_ack == gate_coef_ack);
      if (gold_coef_ack && reading) begin
        assert (gold_coef_rdata == gate_coef_rdata);
      end
    end
  end


`ifdef HELPERS
  // Strengthen the induction
  // Every register that the check does not list as differing is equal in
  // both copies. A lane register is equal wherever the stage of the sequencer
  // says that it carries a pass read, and the captured pair is equal when a
  // coefficient read completes. SELECT_SRAM1, DOUT_FREE and STEP_WITH_START
  // add what each mutant changes.
  wire aligned = 1'b1;
  wire settled = cycle >= 4'd3;
  wire rst_n = gold_s_u_reset_sync_stage2;
  wire slot_q = gold_s_seq_slot_q;
  wire start_q = gold_s_seq_start_q;
  wire reading_pass = gold_s_u_sequencer_reading;
  wire [6:0] stage = gold_s_u_sequencer_stage_valid;
  wire [5:0] access_pair = gold_s_u_coef_access_held_address[5:0] % 6'd6;
  wire [1:0] access_sram = access_pair[2:1];
  wire       access_read = !gold_s_u_coef_access_held_write;
  wire [6:0] access_steps = {gold_coef_ack, gold_s_u_coef_access_outside,
                             gold_s_u_coef_access_captured, gold_s_u_coef_access_performed,
                             gold_s_u_coef_access_issued, gold_s_u_coef_access_pending,
                             gold_s_coef_req_q};

`ifdef SELECT_SRAM1
  wire [SRAMS-1:0] gold_enable = {gold_s_gen_sram_2_enable, gold_s_gen_sram_1_enable, gold_s_gen_sram_0_enable};
  wire [SRAMS-1:0] gold_write = {gold_s_gen_sram_2_write, gold_s_gen_sram_1_write, gold_s_gen_sram_0_write};
  wire [SRAMS-1:0] gate_enable = {gate_s_gen_sram_2_enable, gate_s_gen_sram_1_enable, gate_s_gen_sram_0_enable};
  wire [SRAMS-1:0] gate_write = {gate_s_gen_sram_2_write, gate_s_gen_sram_1_write, gate_s_gen_sram_0_write};
`endif

`ifdef DOUT_FREE
  wire [SRAMS*64-1:0] dout_free = {{(SRAMS-1)*64{1'b0}}, {64{1'b1}}} << (64 * `DOUT_FREE);
`endif

  `include "state_same.vh"

  // Repeat the initial tie for the registers that may differ later
  // Only the initial step has cycle at 0, so an induction trace that reaches
  // the first settled edge starts from two equal copies.
  always @* begin
    if (cycle == 4'd0) begin
      assert (gold_dout == gate_dout);
`ifdef SELECT_SRAM1
      assert (gold_enable == gate_enable && gold_write == gate_write);
`endif
      assert (gold_s_u_sequencer_pass_step == gate_s_u_sequencer_pass_step);
      assert (gold_coef_ack == gate_coef_ack && gold_coef_rdata == gate_coef_rdata);
      assert (gold_echo_est == gate_echo_est && gold_echo_valid == gate_echo_valid);
    end
  end

  // Follow the first reset through the delay line and the synchronizer
  always @* begin
    if (cycle >= 4'd1 && cycle <= 4'd8) begin
      assert (!raw_q1);
    end
    if (cycle >= 4'd2 && cycle <= 4'd9) begin
      assert (!raw_q2);
    end
    if (cycle >= 4'd3 && cycle <= 4'd10) begin
      assert (!raw_q3);
    end
    if (cycle >= 4'd1) begin
      assert (gold_s_u_reset_sync_stage1 == raw_q1);
    end
    if (cycle >= 4'd2) begin
      assert (rst_n == raw_q2);
    end
  end

  // Tie the slot parity to the pass
  // A read issues where seq_slot_q is 0, so stage i holds a read only where
  // seq_slot_q is 1 for even i. The top's parity keeps toggling while a pass
  // runs out of reset.
  always @* begin
    if (settled) begin
      assert (!stage[0] || slot_q);
      assert (!stage[1] || !slot_q);
      assert (!stage[2] || slot_q);
      assert (!stage[3] || !slot_q);
      assert (!stage[4] || slot_q);
      assert (!stage[5] || !slot_q);
      assert (!stage[6] || slot_q);
      if (rst_n && (stage != 7'd0 || reading_pass || start_q)) begin
        assert (slot != slot_q);
        assert (top_rst_prev);
      end
      if (!raw_q3) begin
        assert (stage == 7'd0 && !reading_pass && !start_q);
      end
      if (start_q && !slot_q) begin
        assert (since_start == 5'd1);
      end
      if (reading_pass) begin
        assert (since_start >= 5'd2 && since_start <= 5'd15);
        assert (since_start[0] == !slot_q);
        assert (gold_s_u_sequencer_read_group == since_start[3:1]);
      end
    end
  end

  // Compare the SRAM pins and read registers
  always @* begin
    if (settled) begin
      assert ((gold_wen & ~gold_men) == 3'd0);
      if (stage[0]) begin
        assert (gold_men == gate_men && gold_wen == gate_wen && gold_ren == gate_ren);
        assert (gold_addr == gate_addr);
      end
      if (stage[1]) begin
        assert (gold_dout == gate_dout);
      end
      if (gold_s_u_coef_access_issued && access_read) begin
        assert (gold_men[access_sram] == gate_men[access_sram]);
        assert (gold_wen[access_sram] == gate_wen[access_sram]);
        assert (gold_ren[access_sram] == gate_ren[access_sram]);
      end
      if (gold_s_u_coef_access_performed && access_read) begin
        assert (gold_dout[64*access_sram+:64] == gate_dout[64*access_sram+:64]);
      end
`ifdef DOUT_FREE
      // Check the SRAMs that the mutant leaves alone
      assert (((gold_dout ^ gate_dout) & ~dout_free) == {SRAMS*64{1'b0}});
`else
      assert (gold_dout == gate_dout);
`endif
`ifdef SELECT_SRAM1
      // Add the access grant to SRAM 1 of the mutant
      assert (gate_enable == (gold_enable | {1'b0, gold_s_u_coef_access_issued, 1'b0}));
      assert (gate_write == (gold_write | {1'b0, gold_s_u_coef_access_issued & gold_s_u_coef_access_held_write, 1'b0}));
      if (gold_s_u_coef_access_issued) begin
        assert (gold_s_gen_lane_4_wmask == (access_pair == 6'd2) && gold_s_gen_lane_5_wmask == (access_pair == 6'd2));
        assert (gold_s_gen_lane_6_wmask == (access_pair == 6'd3) && gold_s_gen_lane_7_wmask == (access_pair == 6'd3));
      end
`endif
    end
  end

  // Follow the coefficient access
  always @* begin
    if (settled) begin
      if (gold_s_coef_req_q) begin
        assert (reading == !gold_s_coef_write_q);
      end
      if (access_steps[6:1] != 6'd0) begin
        assert (reading == access_read);
      end
      assert ((access_steps & (access_steps - 7'd1)) == 7'd0);
      if (access_steps != 7'd0) begin
        assert (busy);
      end
    end
  end

`ifdef STEP_WITH_START
  // Hold the step of a running pass
  // The mutant loads upd_step_q on every edge but the one after a start.
  // upd_step_q holds the pass's step while its reads issue, so both copies
  // agree two edges after every read, where the lane operands take the step.
  always @* begin
    if (cycle >= 4'd1) begin
      assert (step_prev == gold_s_upd_step_q);
    end
    if (settled) begin
      if (reading_pass || stage[0]) begin
        assert (gold_s_upd_step_q == gold_s_u_sequencer_pass_step);
      end
      if (stage[1]) begin
        assert (gate_s_u_sequencer_pass_step == gold_s_u_sequencer_pass_step);
      end
    end
  end
`endif

  `include "lane_same.vh"
`endif

endmodule
