// MYTHEN-EC partition testbench

`timescale 1ns / 1ps

module mythen_leg_tb;

  import mythen_pkg::*;

  localparam int PAIRS = 4 * LANES;
  localparam int READ_EDGE = 2;
  localparam int WRITE_BACK_EDGE = 5;
  localparam int ECHO_EDGE = 23;
  localparam int PASS_GAP = 16;
  localparam int ACCESS_TIMEOUT = 400;

  // Clock

  real period;
  logic core_clk;

  initial begin
    period = 7.27;
    void'($value$plusargs("period_ns=%f", period));
    core_clk = 0;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // Design

  logic                       core_rst_n;
  logic                       scan_en;
  logic                       test_mode;
  logic [SCAN_CHAINS_LEG-1:0] scan_in;
  logic [SCAN_CHAINS_LEG-1:0] scan_out;
  logic [WINDOW_BITS-1:0]     win_filter;
  logic [WINDOW_BITS-1:0]     win_update;
  logic                       seq_slot;
  logic                       seq_start;
  logic [2:0]                 seq_phase;
  logic                       upd_enable;
  logic [1:0]                 upd_sign;
  logic [3:0]                 upd_step;
  logic                       coef_req;
  logic                       coef_write;
  logic [8:0]                 coef_addr;
  logic [31:0]                coef_wdata;
  logic                       coef_ack;
  logic [31:0]                coef_rdata;
  logic [EST_BITS-1:0]        echo_est;
  logic                       echo_valid;

  mythen_leg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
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
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata),
    .echo_est   (echo_est),
    .echo_valid (echo_valid)
  );

  // One pass as the partition samples it

  class pass_record;
    longint start_edge;
    int phase;
    bit adapt;
    logic [1:0] sign_code;
    int step;
    int filter [GROUPS][LANES];
    int update [GROUPS][LANES];
    int word [GROUPS][LANES];
    longint total;
  endclass

  // Bench state

  string test_name;
  int errors;
  bit finished;
  longint edge_count;

  int coef [PHASES][TAPS];
  pass_record passes [$];
  longint next_start;
  int pass_count;
  int adapting_count;
  int estimate_count;

  bit access_open;
  bit access_write;
  int access_phase;
  int access_pair;
  logic [31:0] access_data;
  longint access_edge;
  longint ack_edge;
  logic [31:0] expected_rdata;
  int access_count;
  int delayed_count;
  int outside_count;
  longint access_ready_edge;

  bit planned_write [$];
  int planned_phase [$];
  int planned_pair [$];

  int back_to_back_chance;
  int adapt_chance;
  int access_chance;
  int long_gap_chance;

  always @(posedge core_clk) edge_count++;

  // Failure reporting

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish(0);
  endtask

  task automatic fail(string text);
    if (finished) return;
    $display("BENCH FAIL at %0.3f ns (edge %0d): %s", $realtime, edge_count, text);
    errors++;
    if (errors >= 5) finish_bench();
  endtask

  // Arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sign_value(logic [1:0] code);
    if (code == 2'b01) return 1;
    if (code == 2'b11) return -1;
    return 0;
  endfunction

  function automatic int updated(int coefficient, int sample, int step, int sign);
    int delta;
    delta = sample >>> step;
    return int'(saturate(longint'(coefficient + sign * delta), COEF_BITS));
  endfunction

  function automatic int random_sample();
    return int'($urandom_range(1023)) - 512;
  endfunction

  function automatic int random_coefficient(int range);
    return int'($urandom_range(2 * range)) - range;
  endfunction

  // Find the group that a pass reads or writes back at edge n, or -1
  function automatic int group_at(pass_record pass, longint n, int first_edge);
    longint offset;
    offset = n - pass.start_edge - first_edge;
    if (offset < 0 || offset > 2 * (GROUPS - 1) || offset % 2 != 0) return -1;
    return int'(offset / 2);
  endfunction

  function automatic bit write_back_at(longint n);
    foreach (passes[i])
      if (passes[i].adapt && group_at(passes[i], n, WRITE_BACK_EDGE) >= 0) return 1;
    return 0;
  endfunction

  // Apply the SRAM events of edge n
  task automatic model_edge(longint n);
    int g;

    foreach (passes[i]) begin
      g = group_at(passes[i], n, READ_EDGE);
      if (g >= 0)
        for (int j = 0; j < LANES; j++) begin
          passes[i].word[g][j] = coef[passes[i].phase][LANES * g + j];
          passes[i].total += longint'(passes[i].word[g][j] >>> 4) * longint'(passes[i].filter[g][j]);
        end

      g = passes[i].adapt ? group_at(passes[i], n, WRITE_BACK_EDGE) : -1;
      if (g >= 0)
        for (int j = 0; j < LANES; j++)
          coef[passes[i].phase][LANES * g + j] = updated(passes[i].word[g][j], passes[i].update[g][j],
                                                          passes[i].step, sign_value(passes[i].sign_code));
    end

    // Carry out the open access on the first write-parity edge that no write-back uses
    if (access_open && ack_edge < 0 && n >= access_edge + 2 && n % 2 == 1 && !write_back_at(n)) begin
      ack_edge = n + 2;
      if (n > access_edge + 3) delayed_count++;
      if (access_write) begin
        coef[access_phase][2 * access_pair] = int'($signed(access_data[15:0]));
        coef[access_phase][2 * access_pair + 1] = int'($signed(access_data[31:16]));
      end else begin
        expected_rdata = {16'(coef[access_phase][2 * access_pair + 1]), 16'(coef[access_phase][2 * access_pair])};
      end
    end
  endtask

  // Outputs after edge n

  task automatic check_edge(longint n);
    bit expect_valid;
    longint estimate;

    if ($isunknown(echo_valid)) fail("echo_valid is unknown");
    if ($isunknown(coef_ack)) fail("coef_ack is unknown");

    // Estimate of the pass started at n - 23
    expect_valid = 0;
    while (passes.size() > 0 && passes[0].start_edge + ECHO_EDGE <= n) begin
      if (passes[0].start_edge + ECHO_EDGE == n) begin
        expect_valid = 1;
        estimate = saturate(passes[0].total, EST_BITS);
        if (echo_valid === 1'b1 && longint'($signed(echo_est)) != estimate)
          fail($sformatf("pass at edge %0d phase %0d: echo_est %0d, expected %0d",
                         passes[0].start_edge, passes[0].phase, $signed(echo_est), estimate));
        estimate_count++;
      end
      void'(passes.pop_front());
    end
    if (echo_valid !== expect_valid)
      fail($sformatf("echo_valid %b, expected %b", echo_valid, expect_valid));

    // Acknowledge of the open coefficient access
    if (access_open && ack_edge == n) begin
      if (coef_ack !== 1'b1) fail($sformatf("no coef_ack after edge %0d for the access sampled at %0d", n, access_edge));
      else if (!access_write && coef_rdata !== expected_rdata)
        fail($sformatf("read of phase %0d pair %0d: %08h, expected %08h", access_phase, access_pair,
                       coef_rdata, expected_rdata));
      access_open = 0;
      access_ready_edge = n + 1 + $urandom_range(2);
    end else if (coef_ack !== 1'b0) begin
      fail($sformatf("coef_ack after edge %0d without a due access", n));
    end
    if (access_open && n > access_edge + ACCESS_TIMEOUT) begin
      fail($sformatf("access sampled at edge %0d found no free write-back slot", access_edge));
      access_open = 0;
    end
  endtask

  // Inputs for edge m

  task automatic drive_junk();
    seq_phase = 3'($urandom);
    upd_enable = 1'($urandom);
    upd_sign = 2'($urandom);
    upd_step = 4'($urandom);
    coef_write = 1'($urandom);
    coef_addr = 9'($urandom);
    coef_wdata = $urandom;
    for (int j = 0; j < LANES; j++) begin
      win_filter[TX_BITS * j +: TX_BITS] = TX_BITS'($urandom);
      win_update[TX_BITS * j +: TX_BITS] = TX_BITS'($urandom);
    end
  endtask

  task automatic drive_edge(longint m);
    pass_record pass;
    longint offset;
    int g;

    drive_junk();
    seq_slot = 1'(m % 2);

    // Offer starts where seq_slot is sampled 1, which the partition must ignore
    seq_start = (m % 2 == 1) && ($urandom_range(7) == 0);

    // Start a pass on a read-parity edge
    if (m == next_start) begin
      pass = new;
      pass.start_edge = m;
      pass.phase = $urandom_range(PHASES - 1);
      pass.adapt = ($urandom_range(99) < adapt_chance);
      pass.sign_code = 2'($urandom);
      pass.step = $urandom_range(15);
      pass.total = 0;
      for (int k = 0; k < GROUPS; k++)
        for (int j = 0; j < LANES; j++) begin
          pass.filter[k][j] = random_sample();
          pass.update[k][j] = random_sample();
        end
      passes.push_back(pass);
      seq_start = 1;
      seq_phase = 3'(pass.phase);
      upd_enable = pass.adapt;
      upd_sign = pass.sign_code;
      upd_step = 4'(pass.step);
      pass_count++;
      if (pass.adapt) adapting_count++;
      next_start = m + PASS_GAP;
      if ($urandom_range(99) < long_gap_chance) next_start += 2 * $urandom_range(1, 40);
      else if ($urandom_range(99) >= back_to_back_chance) next_start += 2 * $urandom_range(1, 3);

      // Free one write-back slot for an access that has waited long
      if (access_open && ack_edge < 0 && m - access_edge > 64) next_start += 2;
    end

    // Hold each group's windows for its two sampling edges
    foreach (passes[i]) begin
      offset = m - passes[i].start_edge;
      if (offset >= 1 && offset <= 2 * GROUPS) begin
        g = int'((offset - 1) / 2);
        for (int j = 0; j < LANES; j++) begin
          win_filter[TX_BITS * j +: TX_BITS] = TX_BITS'(passes[i].filter[g][j]);
          win_update[TX_BITS * j +: TX_BITS] = TX_BITS'(passes[i].update[g][j]);
        end
      end
    end

    // Offer a coefficient access once the last one is acknowledged
    coef_req = 0;
    if (!access_open && m >= access_ready_edge) begin
      if (planned_pair.size() > 0)
        request_access(m, planned_write.pop_front(), planned_phase.pop_front(), planned_pair.pop_front(),
                       random_word());
      else if ($urandom_range(99) < access_chance)
        request_access(m, 1'($urandom), $urandom_range(PHASES - 1), $urandom_range(63), random_word());
    end
  endtask

  function automatic int near_limit();
    if ($urandom_range(1) == 0) return 32767 - int'($urandom_range(40));
    return -32768 + int'($urandom_range(40));
  endfunction

  function automatic logic [31:0] random_word();
    case ($urandom_range(3))
      0: return {16'(random_coefficient(32767)), 16'(random_coefficient(32767))};
      1: return {16'(near_limit()), 16'(near_limit())};
      default: return {16'(random_coefficient(2048)), 16'(random_coefficient(2048))};
    endcase
  endfunction

  task automatic request_access(longint m, bit write, int phase, int pair, logic [31:0] data);
    coef_req = 1;
    coef_write = write;
    coef_addr = {3'(phase), 6'(pair)};
    coef_wdata = data;
    access_open = 1;
    access_write = write;
    access_phase = phase;
    access_pair = pair;
    access_data = data;
    access_edge = m;
    access_count++;

    // Pairs from 4L upward leave the SRAM alone
    if (pair >= PAIRS) begin
      ack_edge = m + 2;
      expected_rdata = 0;
      outside_count++;
    end else begin
      ack_edge = -1;
    end
  endtask

  // One cycle of bench time: model edge n, check it, drive edge n + 1

  task automatic cycle();
    longint n;
    @(negedge core_clk);
    n = edge_count;
    model_edge(n);
    check_edge(n);
    drive_edge(n + 1);
  endtask

  task automatic wait_idle();
    for (int n = 0; n < 2 * ACCESS_TIMEOUT && (access_open || passes.size() > 0); n++) cycle();
    if (access_open || passes.size() > 0) fail("traffic did not drain");
  endtask

  // Access every pair of every phase with no pass running

  task automatic sweep_pairs(bit write);
    for (int p = 0; p < PHASES; p++)
      for (int i = 0; i < 64; i++) begin
        planned_write.push_back(write);
        planned_phase.push_back(p);
        planned_pair.push_back(i);
      end
    while (planned_pair.size() > 0) cycle();
    wait_idle();
  endtask

  task automatic set_mix(int back_to_back, int adapt, int access, int long_gap);
    back_to_back_chance = back_to_back;
    adapt_chance = adapt;
    access_chance = access;
    long_gap_chance = long_gap;
  endtask

  // Traffic of passes and accesses

  task automatic test_traffic(int count, bit dense);
    $display("load every pair of every phase");
    next_start = -1;
    set_mix(0, 0, 0, 0);
    sweep_pairs(1);

    if (dense) begin
      $display("run %0d adapting passes, mostly back to back", count);
      set_mix(100, 100, 40, 3);
    end else begin
      $display("run %0d passes with mixed gaps", count);
      set_mix(60, 50, 30, 10);
    end
    next_start = edge_count + 2 + (edge_count % 2);
    while (pass_count < count) cycle();
    next_start = -1;
    wait_idle();

    $display("read back every pair of every phase");
    set_mix(0, 0, 0, 0);
    sweep_pairs(0);
  endtask

  // Run control

  initial begin
    real limit_us;
    int seed;

    errors = 0;
    finished = 0;
    edge_count = 0;
    pass_count = 0;
    adapting_count = 0;
    estimate_count = 0;
    access_open = 0;
    access_count = 0;
    delayed_count = 0;
    outside_count = 0;
    access_ready_edge = 0;
    ack_edge = -1;
    next_start = -1;
    set_mix(0, 0, 0, 0);
    for (int p = 0; p < PHASES; p++)
      for (int t = 0; t < TAPS; t++) coef[p][t] = 0;

    core_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    seq_slot = 0;
    seq_start = 0;
    coef_req = 0;
    drive_junk();

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    limit_us = 1000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("partition test %s, LANES %0d, core_clk %0.3f ns, seed %0d", test_name, LANES, period, seed);

    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_bench();
      end
    join_none

    // Hold the reset for 8 cycles, then let the synchronizer settle
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (4) cycle();

    case (test_name)
      "traffic": test_traffic(300, 0);
      "dense": test_traffic(200, 1);
      default: fail({"unknown test ", test_name});
    endcase

    $display("%0d passes (%0d adapting), %0d estimates, %0d accesses (%0d delayed by write-backs, %0d outside)",
             pass_count, adapting_count, estimate_count, access_count, delayed_count, outside_count);
    if (estimate_count != pass_count) fail($sformatf("%0d estimates for %0d passes", estimate_count, pass_count));
    $display("test %s done at %0.1f us after %0d edges", test_name, $realtime / 1000.0, edge_count);
    finish_bench();
  end

endmodule
