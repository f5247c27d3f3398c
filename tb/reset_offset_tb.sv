// Partition reset offset bench

`timescale 1ns / 1ps

module reset_offset_tb;

  import mythen_pkg::*;

  localparam int LEGS = 4;
  localparam int PAIRS = 4 * LANES;
  localparam int WORDS = 64;
  localparam real CORE_PERIOD = 7.27;
  localparam real REG_PERIOD = 20.0;
  localparam real REG_PHASE = 3.17;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int ACK_TIMEOUT = 400;
  localparam int FIRST_PHASE = 2;
  localparam int SECOND_PHASE = 5;
  localparam int COEF_RANGE = 2048;
  localparam logic [31:0] STEP_SETTING = {8'd0, 16'd40, 4'd7, 4'd3};
  localparam int MIN_SAMPLES = 300;
  localparam real LIMIT_US = 1000.0;

  // Clocks

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Inputs of both copies

  logic              core_rst_n;
  logic              reg_rst_n;
  logic              cnv_strobe;
  logic [9:0]        cnv_tx;
  logic [3:0][11:0]  cnv_rx;
  logic [2:0]        cnv_phase;
  logic              reg_req;
  logic              reg_write;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;

  // Outputs of both copies, reference first

  logic [1:0][3:0][13:0] cnv_clean;
  logic [1:0]            cnv_valid;
  logic [1:0]            reg_ack;
  logic [1:0][31:0]      reg_rdata;
  logic [1:0][8:0]       scan_out;

  mythen_ec u_reference (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cnv_strobe(cnv_strobe),
    .cnv_tx    (cnv_tx),
    .cnv_rx0   (cnv_rx[0]),
    .cnv_rx1   (cnv_rx[1]),
    .cnv_rx2   (cnv_rx[2]),
    .cnv_rx3   (cnv_rx[3]),
    .cnv_phase (cnv_phase),
    .cnv_clean0(cnv_clean[0][0]),
    .cnv_clean1(cnv_clean[0][1]),
    .cnv_clean2(cnv_clean[0][2]),
    .cnv_clean3(cnv_clean[0][3]),
    .cnv_valid (cnv_valid[0]),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[0]),
    .reg_rdata (reg_rdata[0]),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out[0])
  );

  mythen_ec u_offset (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .cnv_strobe(cnv_strobe),
    .cnv_tx    (cnv_tx),
    .cnv_rx0   (cnv_rx[0]),
    .cnv_rx1   (cnv_rx[1]),
    .cnv_rx2   (cnv_rx[2]),
    .cnv_rx3   (cnv_rx[3]),
    .cnv_phase (cnv_phase),
    .cnv_clean0(cnv_clean[1][0]),
    .cnv_clean1(cnv_clean[1][1]),
    .cnv_clean2(cnv_clean[1][2]),
    .cnv_clean3(cnv_clean[1][3]),
    .cnv_valid (cnv_valid[1]),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack[1]),
    .reg_rdata (reg_rdata[1]),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out[1])
  );

  // Synchronized resets of both copies

  // Partition k of copy c is bit LEGS * c + k
  logic [1:0]          top_reset;
  logic [2*LEGS-1:0]   leg_reset;

  assign top_reset = {u_offset.rst_n, u_reference.rst_n};
  assign leg_reset = {u_offset.u_leg3.rst_n, u_offset.u_leg2.rst_n,
                      u_offset.u_leg1.rst_n, u_offset.u_leg0.rst_n,
                      u_reference.u_leg3.rst_n, u_reference.u_leg2.rst_n,
                      u_reference.u_leg1.rst_n, u_reference.u_leg0.rst_n};

  // Run settings

  int    late_leg;
  int    late_cycles;
  bit    own_parity;
  string run_name;

  initial begin
    late_leg = 1;
    late_cycles = 1;
    void'($value$plusargs("leg=%d", late_leg));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    own_parity = $test$plusargs("own_parity");
    if (late_cycles < 0) run_name = $sformatf("u_leg%0d early by %0d", late_leg, -late_cycles);
    else run_name = $sformatf("u_leg%0d late by %0d", late_leg, late_cycles);
    if (own_parity) run_name = {run_name, ", own parity"};
  end

  // Failure reporting

  longint cycle;
  longint compared;
  bit     failed;

  function automatic void progress(string text);
    $display("reset_offset_tb: %s", text);
    $fflush();
  endfunction

  function automatic void fail(string text);
    if (failed) return;
    failed = 1;
    $display("FAIL  cycle %0d: %s", cycle, text);
    $fatal(1, "reset_offset_tb: failed");
  endfunction

  // Name a partition port by its leg, or a top port with leg = -1
  function automatic void compare(int leg, string port, logic [31:0] reference_value, logic [31:0] offset_value);
    string name;
    if (reference_value !== offset_value) begin
      name = port;
      if (leg >= 0) name = $sformatf("u_leg%0d %s", leg, port);
      fail($sformatf("%s, reference %0h, offset %0h", name, reference_value, offset_value));
    end
  endfunction

  // Compare every output on every cycle from time 0
  // Data outputs are compared with or without their valid, so any state that
  // the late release leaves behind shows up even where no valid qualifies it.
  always @(negedge core_clk) begin
    compared++;
    compare(-1, "cnv_valid", cnv_valid[0], cnv_valid[1]);
    if (cnv_clean[0] !== cnv_clean[1])
      for (int l = 0; l < LEGS; l++) compare(-1, $sformatf("cnv_clean%0d", l), cnv_clean[0][l], cnv_clean[1][l]);
    compare(-1, "scan_out", scan_out[0], scan_out[1]);
    for (int l = 0; l < LEGS; l++) begin
      compare(l, "echo_valid", u_reference.echo_valid[l], u_offset.echo_valid[l]);
      compare(l, "echo_est", u_reference.echo_est[l], u_offset.echo_est[l]);
      compare(l, "coef_ack", u_reference.coef_ack[l], u_offset.coef_ack[l]);
      compare(l, "coef_rdata", u_reference.coef_rdata[l], u_offset.coef_rdata[l]);
    end
  end

  always @(negedge reg_clk) begin
    compare(-1, "reg_ack", reg_ack[0], reg_ack[1]);
    compare(-1, "reg_rdata", reg_rdata[0], reg_rdata[1]);
  end

  // Count cleaned samples, which must be known once the coefficients are loaded
  int  samples;
  bit  loaded;

  always @(negedge core_clk) begin
    if (cnv_valid[0] === 1'b1) begin
      samples++;
      if (loaded && $isunknown(cnv_clean[0])) fail("cnv_valid with an unknown cleaned sample");
    end
  end

  // Late release of one partition

  logic late_stage;
  logic late_reset;
  logic own_slot;

  always_comb begin
    case (late_leg)
      0: late_stage = u_offset.u_leg0.u_reset_sync.stage1;
      1: late_stage = u_offset.u_leg1.u_reset_sync.stage1;
      2: late_stage = u_offset.u_leg2.u_reset_sync.stage1;
      default: late_stage = u_offset.u_leg3.u_reset_sync.stage1;
    endcase
  end

  assign late_reset = leg_reset[LEGS + late_leg];

  logic [LEGS-1:0] offset_slot;

  assign offset_slot = {u_offset.u_leg3.seq_slot_q, u_offset.u_leg2.seq_slot_q,
                        u_offset.u_leg1.seq_slot_q, u_offset.u_leg0.seq_slot_q};

  logic forced_level;

  task automatic force_late_reset();
    case (late_leg)
      0: force u_offset.u_leg0.u_reset_sync.stage2 = forced_level;
      1: force u_offset.u_leg1.u_reset_sync.stage2 = forced_level;
      2: force u_offset.u_leg2.u_reset_sync.stage2 = forced_level;
      default: force u_offset.u_leg3.u_reset_sync.stage2 = forced_level;
    endcase
  endtask

  task automatic release_late_reset();
    case (late_leg)
      0: release u_offset.u_leg0.u_reset_sync.stage2;
      1: release u_offset.u_leg1.u_reset_sync.stage2;
      2: release u_offset.u_leg2.u_reset_sync.stage2;
      default: release u_offset.u_leg3.u_reset_sync.stage2;
    endcase
  endtask

  // Move the partition's synchronizer output by late_cycles edges
  // The force goes on after the first stage rises and before the edge that
  // raises the second. Held at 0 through late_cycles edges, the output rises
  // late_cycles edges late, since a released variable keeps its forced value
  // until the next edge loads it. Held at 1 through that edge, with
  // late_cycles = -1, the output rises one edge early.
  initial begin
    forever begin
      @(posedge late_stage);
      if (late_cycles != 0) begin
        @(negedge core_clk);
        forced_level = late_cycles < 0;
        force_late_reset();
        repeat ((late_cycles < 0) ? 1 : late_cycles) @(posedge core_clk);
        @(negedge core_clk);
        release_late_reset();
      end
    end
  end

  // Count a slot parity from the partition's own reset
  // This models a partition that keeps its own parity counter in place of
  // the registered seq_slot, which R2-4 rules out. The count starts where the
  // registered seq_slot stands on the release edge, so that it agrees with the
  // top whenever the partition leaves reset with it.
  always @(posedge core_clk) begin
    if (!late_reset) own_slot <= 1'b1;
    else own_slot <= !own_slot;
  end

  // Force the count onto the registered seq_slot with +own_parity
  // The input port itself cannot be forced, because Icarus joins it to the
  // top's net and the force would reach every partition.
  initial begin
    #0;
    if (own_parity) begin
      case (late_leg)
        0: force u_offset.u_leg0.seq_slot_q = own_slot;
        1: force u_offset.u_leg1.seq_slot_q = own_slot;
        2: force u_offset.u_leg2.seq_slot_q = own_slot;
        default: force u_offset.u_leg3.seq_slot_q = own_slot;
      endcase
    end
  end

  // Release edges of every synchronized reset

  longint top_release [2];
  longint leg_release [2][LEGS];
  logic [1:0]        top_before;
  logic [2*LEGS-1:0] leg_before;

  // Number the edges here, so that a release and its edge agree
  always @(posedge core_clk) begin
    cycle++;
    for (int c = 0; c < 2; c++) begin
      if (top_reset[c] === 1'b1 && top_before[c] !== 1'b1) top_release[c] = cycle;
      for (int l = 0; l < LEGS; l++)
        if (leg_reset[LEGS * c + l] === 1'b1 && leg_before[LEGS * c + l] !== 1'b1) leg_release[c][l] = cycle;
    end
    top_before = top_reset;
    leg_before = leg_reset;
  end

  // Find the first pass start and coefficient request that the partitions sample after a release
  longint start_edge;
  longint request_sampled;

  always @(posedge core_clk) begin
    if (u_reference.seq_start === 1'b1 && start_edge < top_release[0]) start_edge = cycle;
    if (u_reference.coef_req[late_leg] === 1'b1 && request_sampled < top_release[0]) request_sampled = cycle;
  end

  // Check that only the chosen partition moved, by late_cycles edges
  task automatic check_release();
    longint expected;
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < LEGS; l++) begin
        expected = top_release[0] + ((c == 1 && l == late_leg) ? late_cycles : 0);
        if (top_release[c] != top_release[0] || leg_release[c][l] != expected)
          fail($sformatf("release: u_leg%0d of copy %0d left reset at edge %0d, its top at edge %0d, expected edge %0d",
                         l, c, leg_release[c][l], top_release[c], expected));
      end
    end
    progress($sformatf("top and partitions left reset at edge %0d, u_leg%0d of the offset copy at edge %0d",
                       top_release[0], late_leg, leg_release[1][late_leg]));
  endtask

  // Report where the late partition takes its slot parity
  task automatic check_parity();
    logic  seen;
    logic  reference_slot;
    string source;
    string relation;
    @(negedge core_clk);
    seen = offset_slot[late_leg];
    reference_slot = u_reference.u_leg0.seq_slot_q;
    if (!own_parity && seen !== reference_slot) fail("registered seq_slot of the late partition differs from the reference");
    for (int l = 0; l < LEGS; l++)
      if (l != late_leg && offset_slot[l] !== reference_slot)
        fail($sformatf("registered seq_slot of u_leg%0d in the offset copy differs from the reference", l));
    source = "seq_slot";
    if (own_parity) source = "its own parity";
    relation = "agrees with";
    if (seen !== reference_slot) relation = "is inverted against";
    progress($sformatf("u_leg%0d of the offset copy takes %s, which %s the top's", late_leg, source, relation));
  endtask

  // Strobes

  longint next_strobe;
  bit     traffic;
  int     strobes;
  int     gap_index;
  event   strobe_sent;

  // Repeat gaps of 16 to 18 cycles, so that strobes meet both slot alignments
  function automatic int strobe_gap(int index);
    case (index % 8)
      2, 6: return 17;
      4: return 18;
      default: return 16;
    endcase
  endfunction

  task automatic drive_junk();
    cnv_tx = 10'($urandom);
    cnv_rx = 48'({$urandom, $urandom});
    cnv_phase = 3'($urandom);
  endtask

  // Drive a strobe on the edge numbered next_strobe, then step by the gap pattern
  // Strobes go on during a reset, where both copies must ignore them.
  always @(negedge core_clk) begin
    cnv_strobe = 1'b0;
    drive_junk();
    if (traffic && cycle + 1 >= next_strobe) begin
      cnv_strobe = 1'b1;
      cnv_phase = 3'(($urandom_range(1) == 0) ? FIRST_PHASE : SECOND_PHASE);
      strobes++;
      next_strobe = cycle + 1 + strobe_gap(gap_index);
      gap_index++;
      -> strobe_sent;
    end
  end

  // Register host

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    @(negedge reg_clk);
    while (reg_ack[0] !== 1'b0) @(negedge reg_clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int n = 0; reg_ack[0] !== 1'b1; n++) begin
      @(negedge reg_clk);
      if (n > ACK_TIMEOUT) fail($sformatf("no reg_ack for address %03h", addr));
    end
    rdata = reg_rdata[0];
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    for (int n = 0; reg_ack[0] !== 1'b0; n++) begin
      @(negedge reg_clk);
      if (n > ACK_TIMEOUT) fail("reg_ack stays high after the request fell");
    end
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    reg_access(1'b1, addr, data, rdata);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  function automatic logic [11:0] coef_address(int leg, int phase, int pair);
    return 12'((leg << 9) | (phase << 6) | pair);
  endfunction

  function automatic logic [11:0] ctrl_address(int leg);
    return 12'(12'h810 + 4 * leg);
  endfunction

  function automatic logic [11:0] step_address(int leg);
    return 12'(12'h811 + 4 * leg);
  endfunction

  function automatic logic [11:0] status_address(int leg);
    return 12'(12'h812 + 4 * leg);
  endfunction

  function automatic logic [31:0] random_pair();
    return {16'($urandom_range(2 * COEF_RANGE) - COEF_RANGE), 16'($urandom_range(2 * COEF_RANGE) - COEF_RANGE)};
  endfunction

  task automatic start_adapting();
    for (int l = 0; l < LEGS; l++) begin
      reg_write_word(step_address(l), STEP_SETTING);
      reg_write_word(ctrl_address(l), 32'd0);
    end
  endtask

  // Coefficient memories

  // Word {phase, group} holds a loaded set
  function automatic bit is_loaded(int word);
    return word / GROUPS == FIRST_PHASE || word / GROUPS == SECOND_PHASE;
  endfunction

  `define LEG_MEMORY(design, k) design.u_leg``k``.gen_sram[s].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory

  logic [63:0] loaded_word [LEGS][SRAMS][WORDS];
  int          memory_differences;
  int          changed_words;
  event        take_snapshot;
  event        compare_memories;

  `define WATCH_LEG(k) \
    for (genvar s = 0; s < SRAMS; s++) begin : g_leg``k``_sram \
      always @(take_snapshot) \
        for (int w = 0; w < WORDS; w++) loaded_word[k][s][w] = `LEG_MEMORY(u_reference, k)[w]; \
      always @(compare_memories) \
        for (int w = 0; w < WORDS; w++) begin \
          if (`LEG_MEMORY(u_reference, k)[w] !== `LEG_MEMORY(u_offset, k)[w]) memory_differences++; \
          if (is_loaded(w) && `LEG_MEMORY(u_reference, k)[w] !== loaded_word[k][s][w]) changed_words++; \
        end \
    end

  `WATCH_LEG(0)
  `WATCH_LEG(1)
  `WATCH_LEG(2)
  `WATCH_LEG(3)

  // Core reset in mid-traffic

  longint request_edge;

  always @(posedge reg_req) request_edge = cycle;

  // Reset the core this many cycles after a strobe, with a coefficient access
  // to the late partition raised during the reset or in the first reg_clk
  // cycle after it, and the first strobe on the given edge after the release
  task automatic core_reset_round(int after_strobe, bit access_in_reset, int first_strobe);
    logic [31:0] word;
    logic [31:0] rdata;
    int          pair;
    longint      release_edge;

    pair = $urandom_range(PAIRS - 1);
    word = random_pair();
    @(strobe_sent);
    repeat (after_strobe) @(posedge core_clk);
    #2.3;
    core_rst_n = 1'b0;
    progress($sformatf("core_rst_n asserted after edge %0d, %0d cycles after a strobe", cycle, after_strobe));
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
        release_edge = cycle;
        next_strobe = cycle + first_strobe;
      end
      begin
        if (access_in_reset) begin
          repeat (2) @(posedge core_clk);
        end else begin
          @(posedge core_rst_n);
        end
        reg_write_word(coef_address(late_leg, FIRST_PHASE, pair), word);
      end
    join
    repeat (8) @(negedge core_clk);
    check_release();
    check_parity();
    if (access_in_reset && request_edge > release_edge)
      fail($sformatf("the coefficient write rose after edge %0d, not in the reset", request_edge));
    progress($sformatf("coefficient write to u_leg%0d raised after edge %0d, core_rst_n released after edge %0d",
                       late_leg, request_edge, release_edge));

    // Read the pair back and adapt again
    reg_read_word(coef_address(late_leg, FIRST_PHASE, pair), rdata);
    if (rdata !== word)
      fail($sformatf("pair %0d of u_leg%0d reads %08h after a write of %08h", pair, late_leg, rdata, word));
    progress($sformatf("pair %0d of u_leg%0d reads back as written", pair, late_leg));
    progress($sformatf("partitions sampled the first coef_req at edge %0d and the first seq_start at edge %0d",
                       request_sampled, start_edge));
    start_adapting();
  endtask

  task automatic run_cycles(int count);
    for (int n = 0; n < count; n += 1000) begin
      repeat ((count - n < 1000) ? count - n : 1000) @(posedge core_clk);
      progress($sformatf("edge %0d, %0d strobes, %0d cleaned samples compared", cycle, strobes, samples));
    end
  endtask

  // Run control

  initial begin
    logic [31:0] rdata;

    cycle = 0;
    failed = 0;
    loaded = 0;
    samples = 0;
    strobes = 0;
    gap_index = 0;
    traffic = 0;
    next_strobe = 0;
    start_edge = 0;
    request_sampled = 0;
    memory_differences = 0;
    changed_words = 0;
    compared = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    cnv_strobe = 1'b0;
    drive_junk();
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    #0;
    if (late_leg < 0 || late_leg >= LEGS) fail($sformatf("+leg=%0d names no partition", late_leg));
    if (late_cycles < -1) fail($sformatf("+late_cycles=%0d, a partition can leave reset at most one edge early", late_cycles));
    progress(run_name);

    fork
      begin
        #(LIMIT_US * 1000.0);
        fail($sformatf("watchdog: still running after %0.0f us", LIMIT_US));
      end
    join_none

    // Leave both resets after their minimum lengths
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge core_clk);
    check_release();
    check_parity();

    // Load two phase sets of every leg
    progress($sformatf("load phases %0d and %0d of every leg", FIRST_PHASE, SECOND_PHASE));
    for (int l = 0; l < LEGS; l++) begin
      for (int i = 0; i < PAIRS; i++) begin
        reg_write_word(coef_address(l, FIRST_PHASE, i), random_pair());
        reg_write_word(coef_address(l, SECOND_PHASE, i), random_pair());
      end
    end
    loaded = 1;
    -> take_snapshot;

    // Adapt under traffic, with two core resets on the way
    start_adapting();
    progress($sformatf("strobes from edge %0d", cycle + 2));
    next_strobe = cycle + 2;
    traffic = 1;
    run_cycles(2000);
    core_reset_round(5, 1'b1, 3);
    run_cycles(2000);
    core_reset_round(13, 1'b0, 4);
    run_cycles(3000);

    // Stop, freeze and read the status
    traffic = 0;
    repeat (40) @(negedge core_clk);
    for (int l = 0; l < LEGS; l++) begin
      reg_write_word(ctrl_address(l), 32'd1);
      reg_read_word(status_address(l), rdata);
    end
    reg_read_word(12'h801, rdata);
    if (rdata !== 32'd0) fail($sformatf("DROPPED reads %0d", rdata));
    repeat (8) @(negedge core_clk);

    // Compare every coefficient word
    -> compare_memories;
    #1;
    progress($sformatf("%0d of %0d loaded coefficient words changed, %0d of %0d words differ between the copies",
                       changed_words, LEGS * SRAMS * 2 * GROUPS, memory_differences, LEGS * SRAMS * WORDS));
    if (memory_differences != 0) fail($sformatf("%0d coefficient words differ between the copies", memory_differences));
    if (changed_words == 0) fail("no coefficient adapted");
    if (samples < MIN_SAMPLES) fail($sformatf("only %0d cleaned samples", samples));

    $display("PASS  %s: %0d cycles, %0d strobes, %0d cleaned samples equal", run_name, compared, strobes, samples);
    $finish;
  end

endmodule
