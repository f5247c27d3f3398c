// MYTHEN-EC top-level testbench

`timescale 1ns / 1ps

module mythen_tb;

  import mythen_pkg::*;
  import mythen_tb_pkg::*;

  localparam int LATENCY_LIMIT = 32;
  localparam int SPACING_LIMIT = 16;
  localparam int ACK_TIMEOUT = 400;
  localparam int SETUP_MAX = LEGS * PHASES * 64 + 64;
  localparam int STREAM_MAX = 4096;
  localparam int RESET_WINDOW = 40;
  localparam int FREEZE_SLOTS = 24;
  localparam int VALID_AFTER_WRITE_BACK = 6;
  localparam int ACCESS_LIMIT = 16;
  localparam int FREEZE_WAIT_LIMIT = 8;

  // Clocks

  real core_period;
  real reg_period;
  real reg_phase;
  logic core_clk;
  logic reg_clk;

  initial begin
    core_period = 7.27;
    reg_period = 20.0;
    reg_phase = 3.17;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase));
    core_clk = 0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // Design

  logic core_rst_n;
  logic reg_rst_n;
  logic cnv_strobe;
  logic [9:0] cnv_tx;
  logic [11:0] cnv_rx0;
  logic [11:0] cnv_rx1;
  logic [11:0] cnv_rx2;
  logic [11:0] cnv_rx3;
  logic [2:0] cnv_phase;
  logic [13:0] cnv_clean0;
  logic [13:0] cnv_clean1;
  logic [13:0] cnv_clean2;
  logic [13:0] cnv_clean3;
  logic cnv_valid;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  mythen_ec dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cnv_strobe (cnv_strobe),
    .cnv_tx     (cnv_tx),
    .cnv_rx0    (cnv_rx0),
    .cnv_rx1    (cnv_rx1),
    .cnv_rx2    (cnv_rx2),
    .cnv_rx3    (cnv_rx3),
    .cnv_phase  (cnv_phase),
    .cnv_clean0 (cnv_clean0),
    .cnv_clean1 (cnv_clean1),
    .cnv_clean2 (cnv_clean2),
    .cnv_clean3 (cnv_clean3),
    .cnv_valid  (cnv_valid),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bench state

  ec_model model;
  expected_sample expected [$];
  string test_name;
  int errors;
  int max_errors;
  bit checking;

  longint core_edge;
  longint reg_edge;
  bit core_in_reset;
  longint core_reset_edge;
  realtime core_reset_time;
  longint core_ready_edge;
  int core_resets;
  int reg_resets;
  longint last_strobe_edge;

  bit measuring;
  int latency_min;
  int latency_max;
  int spacing_min;
  int spacing_max;
  longint last_valid_edge;
  int valid_count;

  bit traffic;
  int traffic_phase_count;
  int traffic_phases [8];
  bit traffic_by_parity;

  int requests;
  longint request_edge;
  int ack_cycles;
  int acked_request;
  int acked_core_resets;
  int acked_reg_resets;
  logic previous_ack;
  logic [31:0] previous_rdata;
  bit host_saw_ack;

  bit request_freezes;
  int reset_events;
  realtime last_release_time;
  bit timing;
  bit timing_acked;
  bit timing_quiet;
  bit timing_freezes;
  bit timing_request_seen;
  longint timing_start;
  logic [11:0] timing_address;
  int timing_resets;
  int access_count;
  int access_max;
  int freeze_access_count;
  int freeze_access_max;

  logic request_seen;
  realtime strobe_time;
  realtime core_rise_time;
  realtime reg_rise_time;
  realtime ack_rise_time;

  always @(posedge core_clk) begin
    core_edge++;
    core_rise_time = $realtime;
  end

  // The host changes reg_req on falling edges, so the rising edge sees what the design sees
  always @(posedge reg_clk) begin
    reg_edge++;
    reg_rise_time = $realtime;
    request_seen = reg_req;
  end

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Failure reporting

  bit finished;

  // Print the verdict once, as the last line
  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors in test %s)", errors, test_name);
    $finish(0);
  endtask

  function automatic void fail_now(string text);
    if (finished) return;
    $display("BENCH FAIL at %0.3f ns (core edge %0d): %s", $realtime, core_edge, text);
    errors++;
  endfunction

  task automatic fail(string text);
    fail_now(text);
    if (errors >= max_errors) finish_bench();
  endtask

  task automatic check_model();
    if (model.problem != "") begin
      fail({"bench model: ", model.problem});
      model.problem = "";
    end
  endtask

  // Output monitor

  function automatic bit sample_matches(expected_sample sample, int clean [LEGS]);
    for (int l = 0; l < LEGS; l++)
      if (clean[l] != sample.clean[l] && clean[l] != sample.other[l]) return 0;
    return 1;
  endfunction

  function automatic string clean_text(int clean [LEGS]);
    return $sformatf("%0d %0d %0d %0d", clean[0], clean[1], clean[2], clean[3]);
  endfunction

  task automatic check_outputs();
    expected_sample head;
    int clean [LEGS];
    int latency;

    if ($isunknown(cnv_valid)) fail("cnv_valid is unknown");

    // Forget strobes whose passes the reset has cut
    if (core_in_reset && core_edge >= core_reset_edge + 5) begin
      while (expected.size() > 0 && expected[0].optional) void'(expected.pop_front());
      if (cnv_valid) fail("cnv_valid while the core is held in reset");
      return;
    end

    if (cnv_valid) begin
      clean[0] = int'($signed(cnv_clean0));
      clean[1] = int'($signed(cnv_clean1));
      clean[2] = int'($signed(cnv_clean2));
      clean[3] = int'($signed(cnv_clean3));
      while (expected.size() > 0 && expected[0].optional && !sample_matches(expected[0], clean))
        void'(expected.pop_front());
      if (expected.size() == 0) begin
        fail($sformatf("cnv_valid without an accepted strobe, clean %s", clean_text(clean)));
      end else begin
        head = expected.pop_front();
        head.valid_edge = core_edge;
        latency = int'(core_edge - head.at_edge);
        if (!sample_matches(head, clean))
          fail($sformatf("strobe at edge %0d phase %0d: clean %s, expected %s",
                         head.at_edge, head.phase, clean_text(clean), clean_text(head.clean)));
        if (head.from_file && clean != head.file_clean)
          fail($sformatf("strobe at edge %0d: clean %s, vector file %s",
                         head.at_edge, clean_text(clean), clean_text(head.file_clean)));
        if (!head.optional) begin
          if (latency > LATENCY_LIMIT)
            fail($sformatf("latency %0d cycles for the strobe at edge %0d", latency, head.at_edge));
          if (measuring) begin
            if (latency > latency_max) latency_max = latency;
            if (latency < latency_min) latency_min = latency;
            if (valid_count > 0) begin
              if (int'(core_edge - last_valid_edge) > spacing_max)
                spacing_max = int'(core_edge - last_valid_edge);
              if (int'(core_edge - last_valid_edge) < spacing_min)
                spacing_min = int'(core_edge - last_valid_edge);
            end
            valid_count++;
            last_valid_edge = core_edge;
          end
        end
      end
    end

    // Find strobes that never produced an output
    while (expected.size() > 0 && !expected[0].optional &&
           core_edge - expected[0].at_edge > LATENCY_LIMIT) begin
      fail($sformatf("no cnv_valid for the strobe at edge %0d", expected[0].at_edge));
      void'(expected.pop_front());
    end
  endtask

  always @(negedge core_clk) if (checking) check_outputs();

  // Register port monitor

  task automatic check_register_port();
    if ($isunknown(reg_ack)) fail("reg_ack is unknown");
    if (!reg_rst_n) begin
      if (reg_ack !== 1'b0) fail("reg_ack high during reg_rst_n");
      if (reg_rdata !== 32'd0) fail($sformatf("reg_rdata %08h during reg_rst_n", reg_rdata));
    end else begin
      if (reg_ack && !previous_ack) begin
        if (!request_seen) fail("reg_ack rose while reg_req was low");
        if (reg_edge - request_edge < 2) fail("reg_ack rose in the cycle after the request");
        if (acked_request == requests && acked_core_resets == core_resets)
          fail("second reg_ack for one request");
        if (core_in_reset && $realtime - core_reset_time > 3.0 * reg_period)
          fail("reg_ack rose while the core was held in reset");
        acked_request = requests;
        acked_core_resets = core_resets;
        acked_reg_resets = reg_resets;

        // Give an acknowledge still crossing at a core reset to the access that the reset cut
        // Such an acknowledge raises reg_ack no later than 62 ns after
        // core_rst_n falls, and a repeated access after a reset of minimum
        // length no sooner than 120 ns after it.
        if (core_resets > 0 && $realtime - core_reset_time < 4.0 * reg_period) acked_core_resets = core_resets - 1;
      end
      if (!reg_ack && previous_ack && request_seen && acked_core_resets == core_resets &&
          acked_reg_resets == reg_resets)
        fail("reg_ack fell while reg_req was high");
      if (reg_ack && previous_ack && reg_rdata != previous_rdata)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high",
                       previous_rdata, reg_rdata));
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  endtask

  always @(negedge reg_clk) if (checking) check_register_port();

  always @(negedge reg_rst_n) begin
    #0.1;
    if (checking && reg_ack !== 1'b0) fail("reg_ack did not fall when reg_rst_n was asserted");
  end

  // Register reset spacing
  // A register reset that follows the previous one by fewer than three reg_clk
  // edges does not withdraw a request held through it, so the interface
  // forbids it and the bench must never drive it.
  int reg_released_edges;

  always @(posedge reg_rst_n) reg_released_edges = 0;

  always @(posedge reg_clk) if (reg_rst_n === 1'b1 && reg_released_edges < 1000) reg_released_edges++;

  always @(negedge reg_rst_n)
    if (checking && reg_released_edges < 3)
      fail($sformatf("reg_rst_n asserted again before the third reg_clk edge since its release (%0d seen)",
                     reg_released_edges));

  // Note every reset, so that access timing leaves out accesses near one
  always @(negedge core_rst_n or negedge reg_rst_n) reset_events++;

  always @(posedge core_rst_n or posedge reg_rst_n) last_release_time = $realtime;

  // Time an access from the reg_clk edge that first samples its request to the fall of reg_ack
  // The bounds are held only at the rated clocks or faster, since a slower
  // core_clk stretches the core's part of the access.
  task automatic time_access(bit freezing, int cycles);
    bit rated_clocks;
    rated_clocks = core_period <= 7.275 && reg_period <= 20.0;
    if (freezing) begin
      freeze_access_count++;
      if (cycles > freeze_access_max) freeze_access_max = cycles;
      if (rated_clocks && cycles > ACCESS_LIMIT + FREEZE_WAIT_LIMIT)
        fail($sformatf("freeze of an adapting leg took %0d reg_clk cycles, more than %0d",
                       cycles, ACCESS_LIMIT + FREEZE_WAIT_LIMIT));
    end else begin
      access_count++;
      if (cycles > access_max) access_max = cycles;
      if (rated_clocks && cycles > ACCESS_LIMIT)
        fail($sformatf("access to %03h took %0d reg_clk cycles, more than %0d", timing_address, cycles, ACCESS_LIMIT));
    end
  endtask

  // Follow each access that the host ends as soon as it sees reg_ack
  task automatic follow_access();
    if (request_seen && !timing_request_seen) begin
      timing = 1;
      timing_acked = 0;
      timing_start = reg_edge;
      timing_resets = reset_events;
      timing_quiet = core_rst_n && reg_rst_n && $realtime - last_release_time >= 5.0 * reg_period;
      timing_freezes = request_freezes;
      timing_address = reg_addr;
    end else if (timing && !timing_acked) begin
      if (reg_ack) timing_acked = 1;
      else if (!request_seen) timing = 0;
    end else if (timing) begin
      if (request_seen) begin
        timing = 0;
      end else if (!reg_ack) begin
        if (timing_quiet && timing_resets == reset_events)
          time_access(timing_freezes, int'(reg_edge - timing_start));
        timing = 0;
      end
    end
    timing_request_seen = request_seen;
  endtask

  always @(negedge reg_clk) follow_access();

  // Resets

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_in_reset = 1;
    core_reset_edge = core_edge;
    core_reset_time = $realtime;
    core_resets++;
    model.reset_core(core_edge, RESET_WINDOW);
    check_model();
    foreach (expected[i]) expected[i].optional = 1;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    core_in_reset = 0;
    core_ready_edge = core_edge + 3;
  endtask

  // Assert the core reset this long after a core_clk edge, for so many cycles
  task automatic core_reset(int cycles, real offset);
    @(posedge core_clk);
    #(offset);
    assert_core_reset();
    #(cycles * core_period);
    release_core_reset();
  endtask

  task automatic reg_reset(int cycles, real offset);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 0;
    reg_resets++;
    #(cycles * reg_period);
    reg_rst_n = 1;
  endtask

  // Start from both resets, at their minimum length when asked
  task automatic start_resets(bit minimum);
    core_rst_n = 0;
    reg_rst_n = 0;
    core_in_reset = 1;
    core_reset_edge = 0;
    core_reset_time = $realtime;
    fork
      begin
        repeat (minimum ? 8 : 16) @(posedge core_clk);
        #1.0;
        release_core_reset();
      end
      begin
        repeat (minimum ? 4 : 8) @(posedge reg_clk);
        #1.0;
        reg_rst_n = 1;
      end
    join
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
    checking = 1;
    repeat (4) @(negedge reg_clk);
  endtask

  // Strobes

  task automatic drive_junk();
    cnv_tx = 10'($urandom);
    cnv_rx0 = 12'($urandom);
    cnv_rx1 = 12'($urandom);
    cnv_rx2 = 12'($urandom);
    cnv_rx3 = 12'($urandom);
    cnv_phase = 3'($urandom);
  endtask

  // Drive one strobe; returns at the next falling edge
  task automatic strobe(int tx, int rx [LEGS], int phase, output expected_sample sample);
    longint at_edge;

    // Wait out the high phase, or the strobe would fall before any edge samples it
    if (core_clk) @(negedge core_clk);
    at_edge = core_edge + 1;
    cnv_strobe = 1;
    cnv_tx = 10'(tx);
    cnv_rx0 = 12'(rx[0]);
    cnv_rx1 = 12'(rx[1]);
    cnv_rx2 = 12'(rx[2]);
    cnv_rx3 = 12'(rx[3]);
    cnv_phase = 3'(phase);
    sample = null;
    if (core_rst_n && at_edge >= core_ready_edge) begin
      sample = new;
      if (model.strobe(at_edge, tx, rx, phase, sample)) expected.push_back(sample);
      else sample = null;
      check_model();
    end
    last_strobe_edge = at_edge;
    @(negedge core_clk);
    strobe_time = $realtime - core_period / 2.0;
    cnv_strobe = 0;
    drive_junk();
  endtask

  function automatic int random_tx();
    return $urandom_range(1023) - 512;
  endfunction

  task automatic random_strobe(int phase, output expected_sample sample);
    int rx [LEGS];
    for (int l = 0; l < LEGS; l++) rx[l] = $urandom_range(4095) - 2048;
    strobe(random_tx(), rx, phase, sample);
  endtask

  task automatic random_strobes(int count, int phase, int gap);
    expected_sample sample;
    for (int n = 0; n < count; n++) begin
      random_strobe(phase, sample);
      repeat (gap - 1) @(negedge core_clk);
    end
  endtask

  task automatic wait_outputs();
    repeat (LATENCY_LIMIT + 2) @(negedge core_clk);
    if (expected.size() != 0) fail($sformatf("%0d cleaned samples still missing", expected.size()));
  endtask

  // Background strobes every 16 cycles, skipping cycles that reset blocks
  task automatic traffic_loop();
    expected_sample sample;
    int phase;
    @(negedge core_clk);
    while (traffic) begin
      if (core_rst_n && core_edge + 1 >= core_ready_edge && core_edge + 1 >= last_strobe_edge + 16) begin
        if (traffic_by_parity) phase = traffic_phases[model.accepted % traffic_phase_count];
        else phase = traffic_phases[$urandom_range(traffic_phase_count - 1)];
        random_strobe(phase, sample);
      end else begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic start_traffic(int phase_a, int phase_b, bit by_parity);
    traffic_phases[0] = phase_a;
    traffic_phases[1] = phase_b;
    traffic_phase_count = (phase_a == phase_b) ? 1 : 2;
    traffic_by_parity = by_parity;
    traffic = 1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic = 0;
    repeat (3) @(negedge core_clk);
    wait_outputs();
  endtask

  // Register host

  task automatic drive_request(bit write, logic [11:0] addr, logic [31:0] data);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    requests++;
    request_edge = reg_edge;
    request_freezes = write && model.freezes_adapting_leg(addr, data);
  endtask

  task automatic scramble_fields();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endtask

  // Wait for the acknowledge from a falling edge; done is 0 after a register reset
  task automatic wait_ack(output logic [31:0] rdata, output bit done);
    done = 0;
    rdata = 0;
    for (int n = 0; ; n++) begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 0;
        return;
      end
      if (reg_ack === 1'b1) break;
      if (n > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for the request at address %03h", reg_addr));
        reg_req = 0;
        return;
      end
    end
    rdata = reg_rdata;
    ack_cycles = int'(reg_edge - request_edge);
    done = 1;
  endtask

  task automatic wait_ack_low();
    for (int n = 0; reg_ack !== 1'b0; n++) begin
      @(negedge reg_clk);
      if (!reg_rst_n) return;
      if (n > ACK_TIMEOUT) begin
        fail("reg_ack stays high after the request fell");
        return;
      end
    end
  endtask

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 || !reg_rst_n) @(negedge reg_clk);
    drive_request(write, addr, data);
    wait_ack(rdata, done);
    if (!done) return;
    reg_req = 0;
    scramble_fields();
    wait_ack_low();
  endtask

  task automatic reg_write_checked(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1, addr, data, rdata, done);
    if (done) model.write(addr, data);
    else fail($sformatf("write of %08h to %03h cut by a reset", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] rdata);
    bit done;
    reg_access(0, addr, 0, rdata, done);
    if (!done) fail($sformatf("read of %03h cut by a reset", addr));
  endtask

  task automatic check_read_value(logic [11:0] addr, logic [31:0] rdata);
    logic [31:0] value;
    if (addr < ADDR_ID) begin
      value = model.coef_word(int'(addr[10:9]), int'(addr[8:6]), int'(addr[5:0]));
      if (!model.check_coef_read(addr, rdata))
        fail($sformatf("read of %03h: %08h, expected %s", addr, rdata,
                       model.frozen[addr[10:9]] ? $sformatf("%08h", value) : "0 (refused)"));
    end else begin
      value = model.read(addr);
      if (rdata != value) fail($sformatf("read of %03h: %08h, expected %08h", addr, rdata, value));
    end
  endtask

  task automatic reg_read_checked(logic [11:0] addr);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    check_read_value(addr, rdata);
  endtask

  // Coefficient sets

  function automatic logic [31:0] random_pair(int range);
    int low;
    int high;
    low = $urandom_range(2 * range) - range;
    high = $urandom_range(2 * range) - range;
    return {16'(high), 16'(low)};
  endfunction

  task automatic load_set(int leg, int phase, int range);
    for (int i = 0; i < PAIRS; i++) reg_write_checked(coef_address(leg, phase, i), random_pair(range));
  endtask

  task automatic load_phase(int phase, int range);
    $display("load phase %0d of every leg", phase);
    for (int l = 0; l < LEGS; l++) load_set(l, phase, range);
  endtask

  task automatic read_set(int leg, int phase);
    for (int i = 0; i < PAIRS; i++) reg_read_checked(coef_address(leg, phase, i));
    if (!model.phase_is_known(leg, phase))
      fail($sformatf("read-back left leg %0d phase %0d unresolved", leg, phase));
  endtask

  task automatic read_pairs(int leg, int phase, int count);
    for (int i = 0; i < count; i++) reg_read_checked(coef_address(leg, phase, i));
  endtask

  task automatic read_phase(int phase);
    $display("read back phase %0d of every leg", phase);
    for (int l = 0; l < LEGS; l++) read_set(l, phase);
  endtask

  task automatic set_freeze(int leg, bit value);
    reg_write_checked(ctrl_address(leg), {31'd0, value});
  endtask

  task automatic set_all_freeze(bit value);
    for (int l = 0; l < LEGS; l++) set_freeze(l, value);
  endtask

  task automatic check_reset_registers();
    reg_read_checked(ADDR_ID);
    reg_read_checked(ADDR_DROPPED);
    for (int l = 0; l < LEGS; l++) begin
      if (model.read(ctrl_address(l)) != 1 || model.read(step_address(l)) != STEP_RESET)
        fail("bench model: registers not at their reset values");
      reg_read_checked(ctrl_address(l));
      reg_read_checked(step_address(l));
      reg_read_checked(status_address(l));
    end
  endtask

  // Sustained workload against the Python model's vectors

  logic [43:0] setup_memory [SETUP_MAX];
  logic [119:0] stream_memory [STREAM_MAX];

  task automatic read_vectors(output int setup_count, output int stream_count);
    string setup_name;
    string stream_name;
    int fd;
    setup_name = $sformatf("tests/cases/workload_l%0d_setup.hex", LANES);
    stream_name = $sformatf("tests/cases/workload_l%0d_stream.hex", LANES);
    setup_count = 0;
    stream_count = 0;
    foreach (setup_memory[i]) setup_memory[i] = '1;
    foreach (stream_memory[i]) stream_memory[i] = '1;
    fd = $fopen(setup_name, "r");
    if (fd == 0) begin
      fail({"cannot open ", setup_name});
      return;
    end
    $fclose(fd);
    fd = $fopen(stream_name, "r");
    if (fd == 0) begin
      fail({"cannot open ", stream_name});
      return;
    end
    $fclose(fd);
    $readmemh(setup_name, setup_memory);
    $readmemh(stream_name, stream_memory);
    while (setup_count < SETUP_MAX && setup_memory[setup_count] != '1) setup_count++;
    while (stream_count < STREAM_MAX && stream_memory[stream_count][63:61] == 3'b000) stream_count++;
    if (setup_count == 0 || stream_count == 0) fail("vector files are empty");
    $display("read %0d register writes and %0d strobes", setup_count, stream_count);
  endtask

  task automatic test_workload();
    int setup_count;
    int stream_count;
    int rx [LEGS];
    int file_clean [LEGS];
    logic [119:0] word;
    expected_sample sample;
    realtime start_time;

    read_vectors(setup_count, stream_count);
    if (errors != 0) return;
    start_resets(0);
    reg_read_checked(ADDR_ID);

    // Load coefficients and steps
    $display("load %0d register writes", setup_count);
    for (int i = 0; i < setup_count; i++)
      reg_write_checked(setup_memory[i][43:32], setup_memory[i][31:0]);

    // Run the stream at one strobe every 16 cycles
    $display("run %0d strobes", stream_count);
    start_time = $realtime;
    latency_min = 1000;
    latency_max = 0;
    spacing_min = 1000;
    spacing_max = 0;
    valid_count = 0;
    measuring = 1;
    @(negedge core_clk);
    for (int n = 0; n < stream_count; n++) begin
      word = stream_memory[n];
      for (int l = 0; l < LEGS; l++) begin
        rx[l] = int'($signed(word[12 * l +: 12]));
        file_clean[l] = int'($signed(word[64 + 14 * l +: 14]));
      end
      strobe(int'($signed(word[57:48])), rx, int'(word[60:58]), sample);
      if (sample == null) begin
        fail($sformatf("workload strobe %0d was not accepted", n));
      end else begin
        sample.from_file = 1;
        sample.file_clean = file_clean;
        if (sample.clean != file_clean)
          fail($sformatf("bench model and vector file differ at strobe %0d: %s against %s",
                         n, clean_text(sample.clean), clean_text(file_clean)));
      end
      repeat (15) @(negedge core_clk);
    end
    wait_outputs();
    measuring = 0;

    // Report throughput and latency
    $display("FIGURE cycles_per_sample %0d", spacing_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("latency %0d to %0d cycles, cnv_valid spacing %0d to %0d cycles over %0d samples",
             latency_min, latency_max, spacing_min, spacing_max, valid_count);
    if (valid_count != stream_count) fail($sformatf("%0d cleaned samples for %0d strobes", valid_count, stream_count));
    if (spacing_max > SPACING_LIMIT) fail($sformatf("cnv_valid spacing %0d exceeds %0d", spacing_max, SPACING_LIMIT));
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d exceeds %0d", latency_max, LATENCY_LIMIT));
    if (latency_max - latency_min > 1) fail("latency takes more than two values");

    // Check the adapted state
    set_all_freeze(1);
    reg_read_checked(ADDR_DROPPED);
    for (int l = 0; l < LEGS; l++) reg_read_checked(status_address(l));
    read_phase(0);
    read_phase(PHASES - 1);
  endtask

  // DR-1: strobe gaps of 15 to 18 cycles and long pauses

  task automatic test_gaps();
    int gaps [$];
    int gap;
    int count [19];
    expected_sample sample;
    logic [31:0] rdata;

    start_resets(0);
    load_phase(0, 2048);
    load_phase(1, 2048);
    for (int l = 0; l < LEGS; l++) reg_write_checked(step_address(l), step_word(2 + l, 2 + l, 0));
    set_all_freeze(0);

    // Warm up the sign stores
    $display("warm up with 20 strobes at 16 cycles");
    @(negedge core_clk);
    for (int n = 0; n < 20; n++) begin
      random_strobe(model.accepted % 2, sample);
      repeat (15) @(negedge core_clk);
    end

    // Mix every gap with runs of 17 cycles
    gaps = '{17, 17, 17, 17, 15, 16, 17, 18, 18, 16, 17, 15, 1, 17, 16, 300, 17, 17, 18, 16,
             14, 3, 17, 17, 17, 16, 16, 15, 15, 18, 17, 200, 16, 17, 18, 15, 2, 16, 17, 17};
    for (int n = 0; n < 40; n++) gaps.push_back(15 + $urandom_range(3));
    $display("run %0d strobes with gaps of 1 to 300 cycles", gaps.size());
    foreach (gaps[i]) begin
      gap = gaps[i];
      repeat (gap - 1) @(negedge core_clk);
      if (gap <= 18) count[gap]++;
      random_strobe(model.accepted % 2, sample);
      check_model();
    end
    wait_outputs();
    $display("gaps: %0d of 15, %0d of 16, %0d of 17, %0d of 18; %0d strobes dropped",
             count[15], count[16], count[17], count[18], model.dropped);

    // Check the drop counter and every adapted coefficient
    reg_read_checked(ADDR_DROPPED);
    reg_write_checked(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_read_checked(ADDR_DROPPED);
    set_all_freeze(1);
    read_phase(0);
    read_phase(1);
    reg_read(ADDR_DROPPED, rdata);
    if (rdata != 0) fail("DROPPED changed without strobes");
  endtask

  // Core reset in mid-traffic, strobes after it, and DR-2

  bit background_reads;

  task automatic background_read_loop(logic [31:0] step_value);
    logic [31:0] rdata;
    bit done;
    while (background_reads) begin
      reg_access(0, ADDR_ID, 0, rdata, done);
      if (done && rdata != ID_VALUE) fail($sformatf("ID read %08h during traffic", rdata));
      reg_access(0, step_address(1), 0, rdata, done);
      if (done && rdata != step_value && rdata != STEP_RESET)
        fail($sformatf("LEG_STEP 1 read %08h during traffic", rdata));
    end
  endtask

  task automatic first_access_after_core_reset();
    logic [31:0] rdata;
    bit done;

    // Raise a request in the first core cycle after the release
    @(posedge core_clk);
    #0.5;
    assert_core_reset();
    #(8 * core_period);
    @(negedge reg_clk);
    #(reg_period - 1.0);
    release_core_reset();
    @(negedge reg_clk);
    drive_request(1, step_address(2), step_word(3, 9, 77));
    wait_ack(rdata, done);
    reg_req = 0;
    wait_ack_low();
    if (!done) fail("no acknowledge for the first access after the core reset");
    else model.write(step_address(2), step_word(3, 9, 77));
    reg_read_checked(step_address(2));
  endtask

  task automatic strobes_after_core_reset();
    expected_sample sample;
    int rx [LEGS];

    // Strobe during the reset and on the first three edges after it
    @(posedge core_clk);
    #1.0;
    assert_core_reset();
    @(negedge core_clk);
    random_strobe(1, sample);
    repeat (2) @(negedge core_clk);
    random_strobe(1, sample);
    @(posedge core_clk);
    repeat (4) @(posedge core_clk);
    #1.0;
    release_core_reset();
    @(negedge core_clk);
    for (int n = 0; n < 3; n++) begin
      random_strobe(0, sample);
      if ((sample != null) != (n == 2)) fail("bench: strobe acceptance after reset");
    end
    repeat (14) @(negedge core_clk);
    random_strobe(0, sample);
    if (sample != null) fail("bench: strobe 15 cycles after the first accepted one");
    wait_outputs();
    reg_read_checked(ADDR_DROPPED);
  endtask

  task automatic test_core_reset();
    int leg;
    int phase;
    int delay;
    expected_sample sample;

    start_resets(0);
    load_phase(0, 2048);
    load_phase(1, 2048);

    // Reset alone in mid-traffic, with register reads running
    $display("core reset in mid-traffic");
    for (int l = 0; l < LEGS; l++) reg_write_checked(step_address(l), step_word(3, 5, 7));
    set_all_freeze(0);
    @(negedge core_clk);
    random_strobe(0, sample);
    repeat (5) @(negedge core_clk);
    random_strobe(1, sample);
    reg_read_checked(ADDR_DROPPED);
    repeat (10) @(negedge core_clk);
    start_traffic(0, 1, 1);
    background_reads = 1;
    fork
      background_read_loop(step_word(3, 5, 7));
    join_none
    repeat (40 * 16) @(negedge core_clk);

    // Stop new strobes at the reset, because the cut passes leave words unresolved
    @(posedge core_clk);
    #(0.3 + $urandom_range(30) / 10.0);
    assert_core_reset();
    traffic = 0;
    #(12 * core_period);
    release_core_reset();
    repeat (200) @(negedge core_clk);
    background_reads = 0;
    stop_traffic();
    repeat (40) @(negedge reg_clk);
    check_reset_registers();
    read_phase(0);
    read_phase(1);

    // Filter from a cleared history after the reset
    start_traffic(0, 1, 0);
    repeat (20 * 16) @(negedge core_clk);
    stop_traffic();

    // First access and first strobes after the reset
    $display("access in the first cycle after a core reset");
    first_access_after_core_reset();
    $display("strobes on the first edges after a core reset");
    strobes_after_core_reset();

    // DR-2: reset in every cycle of a pass of one adapting leg
    for (int k = 0; k < 24; k++) begin
      leg = (k + k / 4) % LEGS;
      phase = (k / 4) % 2;
      delay = k;
      $display("DR-2 sweep %0d: leg %0d phase %0d, reset %0d cycles after a strobe", k, leg, phase, delay);
      set_freeze(leg, 0);
      @(negedge core_clk);
      for (int n = 0; n < 18; n++) begin
        random_strobe(phase, sample);
        repeat (15) @(negedge core_clk);
      end
      random_strobe(phase, sample);
      repeat (delay) @(negedge core_clk);
      @(posedge core_clk);
      #((k % 2) ? 0.3 : 2.5);
      assert_core_reset();
      #(8 * core_period);
      release_core_reset();
      repeat (8) @(negedge core_clk);
      read_set(leg, phase);
      wait_outputs();
    end

    $display("full read-back after the sweep");
    read_phase(0);
    read_phase(1);
  endtask

  // Register reset in mid-traffic and DR-3 on the register side

  localparam logic [31:0] WITHDRAWN_STEP = 32'h00C9_735D;

  // Read every control register and compare it with the model
  task automatic check_every_register(string text);
    logic [11:0] addresses [$];
    logic [31:0] rdata;

    addresses = '{ADDR_ID, ADDR_DROPPED};
    for (int l = 0; l < LEGS; l++) begin
      addresses.push_back(ctrl_address(l));
      addresses.push_back(step_address(l));
      addresses.push_back(status_address(l));
    end
    foreach (addresses[i]) begin
      reg_read(addresses[i], rdata);
      if (rdata != model.read(addresses[i]))
        fail($sformatf("%s: %03h reads %08h, expected %08h", text, addresses[i], rdata, model.read(addresses[i])));
    end
  endtask

  // Withdraw a LEG_STEP write by reg_rst_n in its first cycle
  // The write is raised for the reg_clk edge whose next core_clk edge comes
  // core_low to core_high ns later, and reg_rst_n falls reset_delay ns after
  // that edge. During the reset the bus carries a write of 0 to LEG_CTRL of
  // the same leg, which no request carries.
  task automatic withdrawn_write(int leg, real core_low, real core_high, real reset_delay, logic [31:0] value);
    realtime edge_time;
    real delay;
    logic [31:0] old_value;
    logic [31:0] rdata;
    string text;

    // Find the edge with the core_clk delay asked for
    do begin
      @(negedge reg_clk);
      edge_time = $realtime + reg_period / 2.0;
      delay = core_period - (edge_time - core_rise_time);
      delay = delay - core_period * $floor(delay / core_period);
    end while (reg_ack !== 1'b0 || delay < core_low || delay >= core_high);
    text = $sformatf("LEG_STEP %0d write withdrawn by reg_rst_n %0.2f ns after the edge, core_clk %0.2f ns after it",
                     leg, reset_delay, delay);

    old_value = model.read(step_address(leg));
    drive_request(1, step_address(leg), value);
    @(posedge reg_clk);
    #(reset_delay);
    reg_rst_n = 0;
    reg_resets++;
    reg_req = 0;
    reg_write = 1;
    reg_addr = ctrl_address(leg);
    reg_wdata = 0;
    #(4 * reg_period);
    reg_rst_n = 1;

    // The withdrawn write may be done or not, and nothing else may change
    reg_read(step_address(leg), rdata);
    if (rdata != value && rdata != old_value)
      fail($sformatf("%s: LEG_STEP %0d reads %08h, expected %08h or %08h", text, leg, rdata, value, old_value));
    model.write(step_address(leg), rdata);
    check_every_register(text);
  endtask

  // Cut a held read by a core reset, then withdraw it by reg_rst_n just after the release
  // From the acknowledge on, the bus carries a write to LEG_STEP or a write of 0
  // to LEG_CTRL of the same leg. reg_rst_n falls lead ns before a reg_clk edge,
  // which still samples reg_req high, and delay ns after core_rst_n rises, while
  // the core still copies the held fields. Fields loaded on that edge would be
  // executed. The edge is picked for the quarter of the core_clk cycle in which
  // reg_rst_n falls, because the clocks return to nearly the same phase every
  // four reg_clk cycles.
  task automatic reset_after_core_release(int leg, bit step_bus, real delay, int band, real lead, bit hold);
    realtime start_time;
    realtime edge_time;
    realtime reset_time;
    real phase;
    real lower;
    logic [31:0] rdata;
    bit done;
    string text;

    // Read LEG_STEP and keep the request up
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 || !reg_rst_n) @(negedge reg_clk);
    drive_request(0, step_address(leg), 0);
    wait_ack(rdata, done);
    if (!done) begin
      fail($sformatf("no reg_ack for the read of LEG_STEP %0d before the core reset", leg));
      return;
    end
    check_read_value(step_address(leg), rdata);

    // Drive other fields under the held request
    reg_write = 1;
    reg_addr = step_bus ? step_address(leg) : ctrl_address(leg);
    reg_wdata = step_bus ? step_word(leg + 5, 9, 300 + leg) : 0;

    // Find the first reg_clk edge after the acknowledge that gives the core phase asked for
    // The core reset must start at least 2 ns after the acknowledge.
    start_time = $realtime;
    edge_time = reg_rise_time;
    do begin
      edge_time += reg_period;
      reset_time = edge_time - lead;
      phase = reset_time - core_rise_time;
      phase = phase - core_period * $floor(phase / core_period);
    end while (reset_time - delay - 8.0 * core_period < start_time + 2.0 ||
               phase < band * core_period / 4.0 || phase >= (band + 1) * core_period / 4.0);
    text = $sformatf("read of LEG_STEP %0d cut by core_rst_n, reg_rst_n %0.2f ns after its release, %0.2f ns after core_clk, %0.3f ns before reg_clk, request ",
                     leg, delay, phase, lead);
    if (hold) text = {text, "held"};
    else text = {text, "lowered"};
    $display("%s", text);

    // Cut the access with a core reset of minimum length
    #(reset_time - delay - 8.0 * core_period - start_time);
    assert_core_reset();
    #(8.0 * core_period);
    release_core_reset();

    // Assert reg_rst_n and lower reg_req after the next reg_clk edge, or hold it
    #(delay);
    reg_rst_n = 0;
    reg_resets++;
    lower = (lead + 1.0) / 2.0;
    if (!hold) begin
      #(lower);
      reg_req = 0;
      #(4.0 * reg_period - lower);
    end else begin
      #(4.0 * reg_period);
    end
    reg_rst_n = 1;

    // Check that a held request stays unanswered until it falls
    if (hold) begin
      repeat (6) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) fail({"reg_ack for a request held through reg_rst_n: ", text});
      end
      reg_req = 0;
    end
    scramble_fields();
    wait_ack_low();

    // Compare every control register with the model, which the core reset set back
    check_every_register(text);
  endtask

  // Raise a LEG_STEP write in the first cycle after reg_rst_n rises, and withdraw it by the next reset
  // The second reset falls extra ns after the third reg_clk edge since the
  // release, at or soon after the earliest time that the interface allows. The
  // request stays up through that reset and after it, so no reg_ack may rise
  // until it falls. Every extra is shorter than two reg_clk periods, so the
  // second reset falls before the fifth edge since the release, which is the
  // earliest that the write can reach the core. The write is therefore never done.
  task automatic reset_at_limit(int leg, real release_offset, real extra, logic [31:0] value, inout int done_count);
    logic [31:0] old_value;
    logic [31:0] rdata;
    string text;

    text = $sformatf("LEG_STEP %0d write withdrawn by reg_rst_n %0.2f ns after the third reg_clk edge since the previous release",
                     leg, extra);
    $display("%s", text);
    old_value = model.read(step_address(leg));

    // Apply a first reset that ends release_offset ns after a reg_clk edge
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    @(posedge reg_clk);
    #(release_offset);
    reg_rst_n = 0;
    reg_resets++;
    #(4.0 * reg_period);
    reg_rst_n = 1;

    // Raise the write in the first cycle after the release
    @(negedge reg_clk);
    drive_request(1, step_address(leg), value);
    fork
      begin
        repeat (3) @(posedge reg_clk);
        #(extra);
        reg_rst_n = 0;
        reg_resets++;
        #(4.0 * reg_period);
        reg_rst_n = 1;
      end
      begin
        repeat (18) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) fail({"reg_ack for a request held through reg_rst_n: ", text});
        end
      end
    join

    // Lower the request and wait one cycle
    reg_req = 0;
    scramble_fields();
    @(negedge reg_clk);
    wait_ack_low();

    // Check that the write is not done, and that nothing else changed
    reg_read(step_address(leg), rdata);
    if (rdata != old_value)
      fail($sformatf("%s: LEG_STEP %0d reads %08h, expected %08h since the write was withdrawn before the fifth reg_clk edge",
                     text, leg, rdata, old_value));
    if (rdata == value && value != old_value) done_count++;
    model.write(step_address(leg), rdata);
    check_every_register(text);
  endtask

  task automatic test_reg_reset();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] addr;
    bit done;
    bit hold;
    real offset;
    real delays [4];
    real leads [3];
    real extras [6];
    int count;
    int done_count;

    start_resets(0);
    load_phase(0, 2048);
    load_phase(1, 2048);
    for (int i = 0; i < 16; i++) reg_write_checked(coef_address(3, 5, i), random_pair(30000));
    for (int l = 0; l < 3; l++) reg_write_checked(step_address(l), step_word(3, 3, 0));
    for (int l = 0; l < 3; l++) set_freeze(l, 0);

    // Reset alone in mid-traffic, during a read
    $display("register reset in mid-traffic");
    start_traffic(0, 1, 1);
    repeat (300) @(negedge core_clk);
    fork
      begin
        reg_access(0, step_address(0), 0, rdata, done);
        if (done) check_read_value(step_address(0), rdata);
      end
      begin
        repeat (3) @(negedge reg_clk);
        reg_reset(6, 4.0);
      end
    join

    // Raise a request in the first cycle after the release
    repeat (3) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 0;
    reg_resets++;
    #(4 * reg_period);
    reg_rst_n = 1;
    @(negedge reg_clk);
    drive_request(0, ADDR_ID, 0);
    wait_ack(rdata, done);
    reg_req = 0;
    wait_ack_low();
    if (!done || rdata != ID_VALUE) fail($sformatf("first read after reg_rst_n: %08h", rdata));
    reg_read_checked(step_address(0));
    reg_read_checked(ctrl_address(0));
    reg_read_checked(ctrl_address(3));

    // DR-3: register reset at every cycle of a write to a frozen leg
    for (int c = 0; c < 16; c++) begin
      addr = coef_address(3, 5, c);
      old_value = model.coef_word(3, 5, c);
      new_value = ~old_value;
      hold = (c % 4 == 3);
      offset = (c * 7.3) - 20.0 * $floor(c * 7.3 / 20.0);
      $display("DR-3 register reset %0d cycles into a write%s", c, hold ? ", request held" : "");
      host_saw_ack = 0;
      @(negedge reg_clk);
      drive_request(1, addr, new_value);
      fork
        begin
          for (int n = 0; n < c && reg_rst_n; n++) begin
            @(negedge reg_clk);
            if (reg_ack === 1'b1) host_saw_ack = 1;
            if (host_saw_ack) reg_req = 0;
          end
        end
        begin
          repeat (c) @(posedge reg_clk);
          #(offset);
          reg_rst_n = 0;
          reg_resets++;
          if (!hold) reg_req = 0;
          #(4 * reg_period);
          reg_rst_n = 1;
        end
      join

      // A held request is ignored until it falls
      if (hold) begin
        repeat (12) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) fail("acknowledge for a request held across reg_rst_n");
        end
      end
      reg_req = 0;
      wait_ack_low();
      if (c % 4 != 0) repeat (3) @(negedge reg_clk);
      @(negedge reg_clk);
      drive_request(0, addr, 0);
      wait_ack(rdata, done);
      reg_req = 0;
      wait_ack_low();
      if (!done) fail("no acknowledge after the register reset");
      else if (rdata != new_value && (rdata != old_value || host_saw_ack))
        fail($sformatf("pair %03h holds %08h after a cut write of %08h over %08h",
                       addr, rdata, new_value, old_value));
      else model.write(addr, rdata);
    end

    stop_traffic();
    set_all_freeze(1);
    read_phase(0);
    read_phase(1);
    read_pairs(3, 5, 16);

    // Register reset in the first cycle of a write
    // The core copies the fields after the next reg_clk edge only where its
    // first core_clk edge comes more than 20 - 2 * 7.27 = 5.46 ns after the
    // reg_clk edge, so three of the four delays lie in that band.
    delays = '{3.4, 5.6, 6.2, 6.8};
    foreach (delays[d]) begin
      $display("withdrawn write: core_clk %0.1f to %0.1f ns after the reg_clk edge", delays[d], delays[d] + 0.4);
      for (int k = 0; k < 7; k++)
        withdrawn_write((d + k + 2) % LEGS, delays[d], delays[d] + 0.4, (k == 6) ? 19.5 : 7.3 + 2.0 * k,
                        WITHDRAWN_STEP ^ {8'd0, 8'(d * 7 + k), 16'd0});
    end

    // Register reset in the first core cycles after a core reset cut a held read
    // The sweep puts reg_rst_n 0 to 3 core cycles after core_rst_n rises, in
    // quarter cycles, and in each quarter of the core_clk cycle, so that every
    // count of core edges between the two is met.
    leads = '{0.15, 0.475, 0.8};
    count = 0;
    for (int h = 0; h < 2; h++)
      for (int b = 0; b < 4; b++)
        for (int q = 0; q <= 12; q++) begin
          reset_after_core_release((q + b) % LEGS, (q + h) % 2, q * core_period / 4.0, b, leads[(q + b + h) % 3], h);
          count++;
        end
    $display("register reset after a core reset: %0d sequences", count);

    // Register reset at the shortest spacing after the previous one
    extras = '{0.3, 1.1, 4.0, 9.7, 14.2, 20.3};
    count = 0;
    done_count = 0;
    foreach (extras[i])
      for (int k = 0; k < 2; k++) begin
        reset_at_limit((i + 2 * k) % LEGS, k ? 8.5 : 1.0, extras[i], step_word(i + 1, 14 - i, 40 + 8 * i + k), done_count);
        count++;
      end
    $display("register reset at the shortest spacing: %0d sequences, %0d withdrawn writes done", count, done_count);
  endtask

  // DR-3 on the core side and a new request after a core reset

  task automatic test_handshake();
    logic [31:0] rdata;
    logic [31:0] new_value;
    logic [31:0] step_value;
    logic [11:0] addr;
    bit done;
    bit write;
    bit first_ack;

    start_resets(0);
    load_phase(0, 2048);
    for (int i = 0; i < 32; i++) reg_write_checked(coef_address(1, 6, i), random_pair(30000));
    start_traffic(0, 0, 0);

    // Core reset at every cycle of a transfer
    for (int c = 0; c < 16; c++) begin
      write = (c % 2 == 0);
      addr = coef_address(1, 6, c);
      new_value = random_pair(30000);
      $display("DR-3 core reset %0d cycles into a %s", c, write ? "write" : "read");
      @(negedge reg_clk);
      while (reg_ack !== 1'b0) @(negedge reg_clk);
      drive_request(write, addr, new_value);
      first_ack = 0;
      fork
        begin
          wait_ack(rdata, done);
          first_ack = 1;
          reg_req = 0;
          scramble_fields();
          wait_ack_low();
        end
        begin
          repeat (c) @(posedge reg_clk);
          @(posedge core_clk);
          #(0.3 + (c % 5) * 0.6);
          assert_core_reset();
          #(8 * core_period);
          release_core_reset();
        end
      join
      if (!done) fail("no acknowledge after a core reset during the transfer");
      else if (write) model.write(addr, new_value);
      else check_read_value(addr, rdata);
      reg_read_checked(addr);
    end

    // LEG_STEP written across a core reset is either value
    for (int c = 0; c < 12; c += 3) begin
      step_value = step_word(c % 16, 15 - c, 100 + c);
      @(negedge reg_clk);
      drive_request(1, step_address(0), step_value);
      fork
        begin
          wait_ack(rdata, done);
          reg_req = 0;
          wait_ack_low();
        end
        begin
          repeat (c) @(posedge reg_clk);
          core_reset(8, 1.1);
        end
      join
      reg_read(step_address(0), rdata);
      if (rdata != step_value && rdata != STEP_RESET)
        fail($sformatf("LEG_STEP 0 holds %08h after a write of %08h across a core reset", rdata, step_value));
      model.write(step_address(0), rdata);
    end

    // Core reset while reg_ack is high, then a new request soon after
    for (int d = 1; d <= 4; d++)
      for (int h = 0; h < 3; h++) begin
        $display("core reset while reg_ack is high, hold %0d, request low for %0d cycles", h, d);
        reg_write_checked(step_address(2), step_word(d, h, 500));
        @(negedge reg_clk);
        drive_request(0, ADDR_ID, 0);
        wait_ack(rdata, done);
        if (!done || rdata != ID_VALUE) fail($sformatf("ID read %08h", rdata));
        repeat (h) @(negedge reg_clk);
        core_reset(8, 0.5 + h);
        for (int n = 0; reg_ack !== 1'b0; n++) begin
          @(negedge reg_clk);
          if (n > 20) begin
            fail("reg_ack stays high after a core reset");
            break;
          end
        end
        reg_req = 0;
        scramble_fields();
        repeat (d) @(negedge reg_clk);
        if (h % 2 == 0) begin
          addr = coef_address(1, 6, 16 + 4 * h + d);
          new_value = random_pair(30000);
          drive_request(1, addr, new_value);
          wait_ack(rdata, done);
          reg_req = 0;
          wait_ack_low();
          if (!done) fail("no acknowledge for the new request");
          model.write(addr, new_value);
          reg_read_checked(addr);
        end else begin
          drive_request(0, step_address(2), 0);
          wait_ack(rdata, done);
          reg_req = 0;
          wait_ack_low();
          if (!done) fail("no acknowledge for the new request");
          else check_read_value(step_address(2), rdata);
        end
      end

    stop_traffic();
    read_pairs(1, 6, 32);
  endtask

  // Stale acknowledge after a core reset

  localparam int STALE_PHASES = 4;
  localparam int STALE_HOLD = 3;

  // Read ID as B and addr as C, with B's acknowledge still crossing as C rises
  // B is raised in a core reset of minimum length, answered by the core while
  // still requested and dropped before its acknowledge reaches reg_ack. C
  // carries the other tag, and the core answers C while B's acknowledge is still
  // in the register-side synchronizer, so only the low acknowledge seen since C
  // rose keeps B's acknowledge from answering C. C is held past its
  // acknowledge, which must stay high until C falls.
  task automatic stale_ack_sequence(int phase_index, real lead, logic [11:0] addr);
    realtime start_time;
    realtime fall_time;
    realtime release_time;
    real phase;
    real phase_step;
    int ahead;
    logic [31:0] rdata;
    bit done;

    // Find the falling reg_clk edge that puts B's fall at the core phase asked for
    ahead = int'($ceil((8 * core_period + lead) / reg_period));
    phase_step = core_period / STALE_PHASES;
    do begin
      @(negedge reg_clk);
      fall_time = $realtime + (ahead + 0.5) * reg_period;
      phase = fall_time - core_rise_time;
      phase = phase - core_period * $floor(phase / core_period);
    end while (reg_ack !== 1'b0 || phase < phase_index * phase_step || phase >= (phase_index + 1) * phase_step);
    start_time = $realtime;
    release_time = fall_time - lead;

    fork
      // Release the core reset lead ns before B falls
      begin
        #(release_time - 8 * core_period - start_time);
        assert_core_reset();
        #(8 * core_period);
        release_core_reset();
      end

      // Drop B two cycles after raising it, then raise C at once
      begin
        repeat (ahead - 2) @(negedge reg_clk);
        drive_request(0, ADDR_ID, 0);
        repeat (2) @(negedge reg_clk);
        reg_req = 0;
        @(negedge reg_clk);
        if (reg_ack !== 1'b0) wait_ack_low();
        drive_request(0, addr, 0);
        wait_ack(rdata, done);

        // Hold C and check that its acknowledge stays up
        for (int n = 0; n < STALE_HOLD && done; n++) begin
          @(negedge reg_clk);
          if (reg_ack !== 1'b1) begin
            fail($sformatf("stale acknowledge: reg_ack fell %0d cycles after it rose, with the read of %03h still requested (core reset released %0.2f ns before B fell, core phase %0.2f ns)",
                           n + 1, addr, lead, phase));
            break;
          end
        end
        reg_req = 0;
        scramble_fields();
        wait_ack_low();
      end
    join

    // Check that C returned its own data
    if (!done) fail($sformatf("stale acknowledge: no reg_ack for the read of %03h", addr));
    else check_read_value(addr, rdata);
  endtask

  // Cut a request by a core reset, hold it past reg_ack, then raise the next at once
  // The core repeats the cut access while the request stays high. The next
  // request is raised in the cycle after the edge that samples reg_req low,
  // which the handshake allows because reg_ack was low as reg_req fell, so the
  // repeated access's acknowledge can be crossing just then.
  task automatic held_request_sequence(bit write, int leg, int offset, int hold);
    string kind;
    logic [11:0] next_addr;
    logic [31:0] next_data;
    logic [31:0] rdata;
    bit done;
    string text;

    kind = write ? "FREEZE write of leg" : "read of LEG_STEP";
    text = $sformatf("%s %0d, core reset %0d core cycles after it rose, request held %0d cycles past reg_ack",
                     kind, leg, offset, hold);
    next_addr = write ? coef_address(leg, 7, offset % PAIRS) : ADDR_ID;
    next_data = write ? random_pair(30000) : 0;
    @(negedge reg_clk);
    while (reg_ack !== 1'b0) @(negedge reg_clk);
    if (write) drive_request(1, ctrl_address(leg), 1);
    else drive_request(0, step_address(leg), 0);

    fork
      begin
        repeat (offset) @(posedge core_clk);
        #0.4;
        assert_core_reset();
        #(8 * core_period);
        release_core_reset();
      end

      begin
        wait_ack(rdata, done);
        repeat (hold) @(negedge reg_clk);
        reg_req = 0;
        if (reg_ack !== 1'b0) wait_ack_low();

        // Raise the next request in the next cycle
        @(negedge reg_clk);
        drive_request(write, next_addr, next_data);
        wait_ack(rdata, done);
        reg_req = 0;
        scramble_fields();
        wait_ack_low();
      end
    join

    // Check the next access against its own request
    if (!done) begin
      fail({"held request: no reg_ack for the next access after a ", text});
    end else if (ack_cycles < 2) begin
      fail($sformatf("held request: reg_ack %0d cycle after the request to %03h rose, after a %s",
                     ack_cycles, next_addr, text));
    end else if (write) begin
      model.write(next_addr, next_data);
      reg_read_checked(next_addr);
    end else if (rdata != ID_VALUE) begin
      fail($sformatf("held request: read of ID returned %08h after a %s", rdata, text));
    end
  endtask

  // Write LEG_STEP, drive another write under the held request, and cut it by a core reset
  // The core repeats the cut write after the reset with the fields held when
  // the request rose, so the bus fields that follow the acknowledge must not
  // reach LEG_STEP of another leg or LEG_CTRL of the same leg.
  task automatic repeated_write_sequence(int n);
    int leg;
    int other_leg;
    bit ctrl_bus;
    int offset;
    real lag;
    logic [11:0] bus_addr;
    logic [31:0] bus_data;
    logic [31:0] value;
    logic [31:0] rdata;
    bit done;
    string text;

    leg = (n + n / 4) % LEGS;
    other_leg = (leg + 1 + (n / 2) % 3) % LEGS;
    ctrl_bus = n % 2;
    offset = 1 + n % 3;
    lag = 1.3 + 2.1 * (n % 4);
    value = step_word(5 + n % 3, 9 + n % 4, 200 + 37 * n);
    bus_addr = ctrl_bus ? ctrl_address(leg) : step_address(other_leg);
    bus_data = ctrl_bus ? 32'd0 : step_word(7, 12, 900 + n);
    text = $sformatf("LEG_STEP %0d write cut by core_rst_n %0d reg_clk cycles and %0.1f ns after reg_ack, bus on %s %0d",
                     leg, offset, lag, ctrl_bus ? "LEG_CTRL" : "LEG_STEP", ctrl_bus ? leg : other_leg);
    $display("%s", text);

    // Write LEG_STEP and keep the request up
    @(negedge reg_clk);
    while (reg_ack !== 1'b0 || !reg_rst_n) @(negedge reg_clk);
    drive_request(1, step_address(leg), value);
    wait_ack(rdata, done);
    if (!done) begin
      fail({"no reg_ack before the core reset: ", text});
      reg_req = 0;
      return;
    end
    model.write(step_address(leg), value);

    // Drive another write under the held request
    reg_write = 1;
    reg_addr = bus_addr;
    reg_wdata = bus_data;

    // Cut the access with a core reset of minimum length
    repeat (offset) @(negedge reg_clk);
    #(lag);
    assert_core_reset();
    #(8 * core_period);
    release_core_reset();

    // Wait for reg_ack to fall, then for the repeated write's acknowledge
    for (int i = 0; reg_ack !== 1'b0; i++) begin
      @(negedge reg_clk);
      if (i > ACK_TIMEOUT) begin
        fail({"reg_ack stays high after the core reset: ", text});
        break;
      end
    end
    wait_ack(rdata, done);
    reg_req = 0;
    scramble_fields();
    wait_ack_low();
    if (!done) begin
      fail({"no reg_ack for the repeated write: ", text});
      return;
    end
    model.write(step_address(leg), value);

    // Compare every control register with the model
    check_every_register(text);
  endtask

  task automatic test_stale_ack();
    int count;

    start_resets(1);
    check_reset_registers();

    // Sweep the core phase at B's fall and the release of the core reset
    // Release the reset four to six and a half core cycles before B falls, so
    // that the core answers B while B is still requested.
    count = 0;
    for (int p = 0; p < STALE_PHASES; p++) begin
      $display("stale acknowledge: B falls %0.2f to %0.2f ns after a core edge",
               p * core_period / STALE_PHASES, (p + 1) * core_period / STALE_PHASES);
      for (int k = 0; k <= 26; k++) begin
        stale_ack_sequence(p, k * core_period / 4.0, (k % 2) ? step_address(k % LEGS) : ctrl_address(k % LEGS));
        count++;
      end
    end
    $display("stale acknowledge: %0d sequences", count);

    // Sweep the core reset and the time reg_req is held past reg_ack
    // Each cycle of hold moves the repeated acknowledge's arrival by 20 / 7.27
    // = 2.75 core cycles of reset offset, and a hold of h cycles meets it with a
    // reset about 2.75 h - 3 core cycles into the access. The sweep takes five
    // offsets around that line rather than the whole plane.
    count = 0;
    for (int w = 0; w < 2; w++) begin
      if (w == 0) $display("held request: read of LEG_STEP, then a read of ID at once");
      else $display("held request: FREEZE write, then a coefficient write at once");
      for (int hold = 3; hold <= 11; hold++)
        for (int offset = (11 * hold) / 4 - 5; offset < (11 * hold) / 4; offset++) begin
          held_request_sequence(w, (offset + hold) % LEGS, offset, hold);
          count++;
        end
    end
    $display("held request: %0d sequences", count);
    check_reset_registers();

    // Repeat a cut write with other fields on the bus
    $display("repeated write: LEG_STEP cut by a core reset, other fields on the bus");
    for (int n = 0; n < 8; n++) repeated_write_sequence(n);
  endtask

  // Minimum reset lengths from a random start

  task automatic cut_transfer_both(int c);
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] addr;
    bit done;

    addr = coef_address(2, 4, c);
    old_value = model.coef_word(2, 4, c);
    new_value = random_pair(30000);
    host_saw_ack = 0;
    @(negedge reg_clk);
    drive_request(1, addr, new_value);
    fork
      begin
        for (int n = 0; n < c && reg_rst_n; n++) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) host_saw_ack = 1;
          if (host_saw_ack) reg_req = 0;
        end
      end
      begin
        repeat (c) @(posedge reg_clk);
        #(1.3 * (c % 7));
        fork
          begin
            reg_rst_n = 0;
            reg_resets++;
            reg_req = 0;
            #(4 * reg_period);
            reg_rst_n = 1;
          end
          begin
            @(posedge core_clk);
            #0.4;
            assert_core_reset();
            #(8 * core_period);
            release_core_reset();
          end
        join
      end
    join
    reg_req = 0;
    wait_ack_low();

    // Access in the first register cycle after the release, or three cycles later
    if (c % 4 != 0) repeat (3) @(negedge reg_clk);
    @(negedge reg_clk);
    drive_request(0, addr, 0);
    wait_ack(rdata, done);
    reg_req = 0;
    wait_ack_low();
    if (!done) fail("no acknowledge after both resets");
    else if (rdata != new_value && (rdata != old_value || host_saw_ack))
      fail($sformatf("pair %03h holds %08h after a cut write of %08h over %08h",
                     addr, rdata, new_value, old_value));
    else model.write(addr, rdata);
  endtask

  task automatic test_min_resets();
    logic [31:0] rdata;

    start_resets(1);
    $display("registers after minimum resets from a random state");
    check_reset_registers();
    load_phase(2, 2048);
    for (int i = 0; i < 16; i++) reg_write_checked(coef_address(2, 4, i), random_pair(30000));
    start_traffic(2, 2, 0);
    repeat (100) @(negedge core_clk);

    $display("core reset alone at 8 cycles");
    reg_write_checked(step_address(3), step_word(1, 2, 3));
    core_reset(8, 1.7);
    repeat (40) @(negedge core_clk);
    check_reset_registers();

    $display("register reset alone at 4 cycles");
    reg_write_checked(step_address(3), step_word(1, 2, 3));
    reg_reset(4, 2.2);
    reg_read_checked(step_address(3));
    reg_read_checked(ADDR_ID);

    $display("both resets together at minimum length");
    fork
      reg_reset(4, 0.9);
      core_reset(8, 0.9);
    join
    repeat (20) @(negedge core_clk);
    check_reset_registers();

    for (int c = 0; c < 14; c++) begin
      $display("both resets %0d cycles into a write", c);
      cut_transfer_both(c);
    end

    stop_traffic();
    reg_read(ADDR_DROPPED, rdata);
    if (rdata != 0) fail("strobes dropped by background traffic");
    read_pairs(2, 4, 16);
    read_phase(2);
  endtask

  // DR-4 tap map, DR-5 full scale, rounding and the register map

  task automatic load_pattern(int phase, int kind);
    int low;
    int high;
    for (int l = 0; l < LEGS; l++)
      for (int i = 0; i < PAIRS; i++) begin
        case (kind)
          0: begin
            low = 16 * (2 * i + 1) * (l + 1) * ((l % 2) ? -1 : 1) + int'($urandom_range(15));
            high = 16 * (2 * i + 2) * (l + 1) * ((l % 2) ? 1 : -1) + int'($urandom_range(15));
          end
          1: begin
            low = (l == 0 && i < 4) ? -32768 : (l == 1) ? 32767 : (l == 2) ? ((i < PAIRS / 2) ? -32768 : 32767) :
                  (l == 3) ? -32768 : 0;
            high = low;
          end
          default: begin
            low = (i == 0) ? ((l == 0) ? 16 : (l == 1) ? -16 : (l == 2) ? 15 : -1) : 0;
            high = 0;
          end
        endcase
        reg_write_checked(coef_address(l, phase, i), {16'(high), 16'(low)});
      end
  endtask

  task automatic impulse(int phase, int amplitude, int length);
    int rx [LEGS];
    expected_sample sample;
    @(negedge core_clk);
    for (int n = 0; n < length; n++) begin
      for (int l = 0; l < LEGS; l++) rx[l] = $urandom_range(400) - 200;
      strobe((n == 0) ? amplitude : 0, rx, phase, sample);
      repeat (15) @(negedge core_clk);
    end
  endtask

  task automatic test_taps();
    logic [11:0] unassigned [$];
    logic [31:0] rdata;
    int rx [LEGS];
    int samples [$];
    expected_sample sample;

    start_resets(0);

    // Register map
    $display("register map");
    check_reset_registers();
    unassigned = '{12'h802, 12'h80F, 12'h813, 12'h817, 12'h81B, 12'h81F, 12'h820, 12'h8FF, 12'hFFF};
    foreach (unassigned[i]) begin
      reg_write_checked(unassigned[i], 32'hFFFF_FFFF);
      reg_read_checked(unassigned[i]);
    end
    reg_write_checked(ADDR_ID, 0);
    check_reset_registers();
    reg_write_checked(step_address(1), 32'hFFFF_FFFF);
    reg_read_checked(step_address(1));
    reg_read_checked(status_address(1));
    reg_write_checked(ctrl_address(1), 32'hFFFF_FFFF);
    reg_read_checked(ctrl_address(1));
    reg_write_checked(status_address(1), 32'hFFFF_FFFF);
    reg_read_checked(status_address(1));
    reg_write_checked(step_address(1), STEP_RESET);

    // DR-4: distinct coefficients and an impulse through every tap
    $display("DR-4 tap map with distinct coefficients");
    load_pattern(3, 0);
    read_phase(3);
    impulse(3, 97, TAPS + 2);
    impulse(3, -512, TAPS + 2);
    wait_outputs();

    // Pairs at and beyond 4L
    $display("pairs from %0d upward", PAIRS);
    reg_write_checked(coef_address(0, 3, PAIRS - 1), 32'h1234_5678);
    reg_write_checked(coef_address(0, 3, 0), 32'h0F0F_F0F0);
    for (int i = PAIRS; i < 64; i++) reg_write_checked(coef_address(0, 3, i), 32'hA5A5_5A5A);
    for (int i = PAIRS; i < 64; i++) reg_read_checked(coef_address(0, 3, i));
    reg_read_checked(coef_address(0, 3, PAIRS - 1));
    reg_read_checked(coef_address(0, 3, 0));
    read_set(0, 3);

    // DR-5: full-scale input against coefficients at both limits
    $display("DR-5 full-scale input at the coefficient limits");
    load_pattern(4, 1);
    @(negedge core_clk);
    for (int n = 0; n < TAPS + 4; n++) begin
      for (int l = 0; l < LEGS; l++) rx[l] = (n % 3 == 0) ? 2047 : (n % 3 == 1) ? -2048 : 0;
      strobe((n % 9 == 8) ? 511 : -512, rx, 4, sample);
      repeat (15) @(negedge core_clk);
    end
    wait_outputs();

    // Rounding of the cleaned sample at half an LSB
    $display("rounding of the cleaned sample");
    load_pattern(6, 2);
    samples = '{127, 128, 129, -127, -128, -129, 383, 384, 385, -383, -384, -385, 0, 1, -1, 255, 256, -256, 511, -512};
    @(negedge core_clk);
    foreach (samples[i]) begin
      for (int l = 0; l < LEGS; l++) rx[l] = $urandom_range(6) - 3;
      strobe(samples[i], rx, 6, sample);
      repeat (15) @(negedge core_clk);
    end
    wait_outputs();

    // Refused access and the sticky status bit
    $display("refused coefficient access");
    set_freeze(2, 0);
    @(negedge core_clk);
    random_strobe(6, sample);
    repeat (60) @(negedge core_clk);
    reg_read_checked(status_address(2));
    reg_read_checked(coef_address(2, 6, 1));
    reg_read_checked(status_address(2));
    reg_write_checked(coef_address(2, 6, 1), 32'h1111_2222);
    reg_write_checked(status_address(2), 32'h0000_0001);
    reg_read_checked(status_address(2));
    reg_write_checked(status_address(2), 32'h0000_0002);
    reg_read_checked(status_address(2));
    reg_read_checked(status_address(1));
    set_freeze(2, 1);
    reg_read_checked(status_address(2));
    read_set(2, 6);
    reg_read(ADDR_DROPPED, rdata);
    if (rdata != 0) fail("strobes dropped");

    // A cleared freeze waits for the next strobe, so the leg stays open to access
    $display("coefficient access after FREEZE is cleared, before the next strobe");
    set_freeze(3, 0);
    reg_read_checked(status_address(3));
    reg_write_checked(coef_address(3, 6, 1), 32'h0000_7FFF);
    reg_read_checked(coef_address(3, 6, 1));
    reg_read_checked(status_address(3));
  endtask

  // DR-6 freeze handover, gearing, step rounding and access races

  // Find the earliest reg_ack of a freeze that waits for the pass of a strobe at this time
  // The partition samples the pass start one edge after the strobe at the soonest and
  // writes group 7 back 19 edges later. The acknowledge then passes two reg_clk flip-flops.
  function automatic realtime earliest_freeze_ack(realtime at_time);
    realtime write_back;
    realtime first_edge;
    write_back = at_time + 20.0 * core_period;
    first_edge = reg_rise_time;
    while (first_edge - reg_period >= write_back - 0.001) first_edge -= reg_period;
    while (first_edge < write_back - 0.001) first_edge += reg_period;
    return first_edge + reg_period;
  endfunction

  // Find the earliest reg_ack of a freeze whose pass writes its last word back at this time
  // The core can raise its acknowledge on that edge at the soonest. The
  // acknowledge then passes the two synchronizer stages and the reg_ack register.
  function automatic realtime earliest_ack_after(realtime write_back);
    realtime first_edge;
    first_edge = reg_rise_time;
    while (first_edge - reg_period >= write_back - 0.001) first_edge -= reg_period;
    while (first_edge < write_back - 0.001) first_edge += reg_period;
    return first_edge + 2.0 * reg_period;
  endfunction

  // Freeze one leg in one slot of an adapting pass, then read the pass's words at once
  // Group 7 is written back at T+19 and cnv_valid rises after T+25, so the
  // strobe's own cnv_valid gives the edge of the pass's last write-back.
  task automatic freeze_in_slot(int leg, int slot, inout realtime least_margin);
    realtime pass_time;
    realtime freeze_ack;
    realtime write_back;
    realtime margin;
    expected_sample sample;

    set_freeze(leg, 0);
    @(negedge core_clk);
    random_strobe(3, sample);
    pass_time = strobe_time;
    repeat (slot) @(negedge core_clk);
    if (slot < 10) model.unsure_last_pass(leg);
    reg_write_checked(ctrl_address(leg), 1);
    freeze_ack = ack_rise_time;

    // Read the last word written back first, then the status and one pair of each other word
    // The pair moves with the slot, so the sweep reads every pair of the set.
    for (int i = (GROUPS - 1) * LANES / 2; i < PAIRS; i++) reg_read_checked(coef_address(leg, 3, i));
    reg_read_checked(status_address(leg));
    for (int g = 0; g < GROUPS - 1; g++)
      reg_read_checked(coef_address(leg, 3, g * LANES / 2 + slot % (LANES / 2)));
    if (!model.phase_is_known(leg, 3)) read_set(leg, 3);
    wait_outputs();

    // Check the acknowledge against the last write-back of an adapting pass
    if (sample == null || sample.valid_edge == 0) begin
      fail($sformatf("DR-6 slot sweep: no cleaned sample for the strobe of leg %0d, slot %0d", leg, slot));
      return;
    end

    // Pair PAIRS leaves no tap out of the comparison
    if (!model.newest_pass_changed(leg, PAIRS)) begin
      $display("DR-6 slot sweep: leg %0d, slot %0d, pass left the taps unchanged, acknowledge not timed", leg, slot);
      return;
    end
    write_back = pass_time + real'(sample.valid_edge - sample.at_edge - VALID_AFTER_WRITE_BACK) * core_period;
    margin = freeze_ack - earliest_ack_after(write_back);
    $display("DR-6 slot sweep: leg %0d, slot %0d, reg_ack %0.1f ns after the last write-back, %0.1f ns of margin",
             leg, slot, freeze_ack - write_back, margin);
    if (margin < least_margin) least_margin = margin;
    if (margin < -0.001)
      fail($sformatf("DR-6: freeze of leg %0d in slot %0d acknowledged at %0.3f ns, before %0.3f ns, the earliest after the last write-back at %0.3f ns",
                     leg, slot, freeze_ack, earliest_ack_after(write_back), write_back));
  endtask

  task automatic test_freeze();
    int leg;
    int pair;
    int rx [LEGS];
    int values [4];
    logic [31:0] word;
    logic [31:0] rdata;
    realtime pass_time;
    realtime freeze_ack;
    realtime least_margin;
    expected_sample sample;

    start_resets(0);
    load_phase(3, 2048);
    for (int l = 0; l < LEGS; l++) reg_write_checked(step_address(l), step_word(3, 3, 0));

    // Fill the sign stores while every leg is frozen
    @(negedge core_clk);
    random_strobes(17, 3, 16);

    // DR-6 with strobes stopped
    $display("DR-6 freeze with no pass running");
    set_freeze(0, 0);
    set_freeze(0, 1);
    reg_write_checked(coef_address(0, 3, 5), 32'h0123_4567);
    reg_read_checked(coef_address(0, 3, 5));

    $display("DR-6 freeze of an adapting leg after its pass");
    set_freeze(1, 0);
    @(negedge core_clk);
    random_strobe(3, sample);
    repeat (60) @(negedge core_clk);
    set_freeze(1, 1);
    reg_write_checked(coef_address(1, 3, 9), 32'h89AB_CDEF);
    reg_read_checked(coef_address(1, 3, 9));
    reg_read_checked(status_address(1));

    // DR-6: freeze written in every slot of a pass
    for (int k = 0; k < 28; k++) begin
      leg = k % LEGS;
      pair = ((k % GROUPS) * LANES) / 2 + (LANES / 2) - 1;
      $display("DR-6 sweep %0d: leg %0d frozen %0d cycles after a strobe", k, leg, k);
      set_freeze(leg, 0);
      @(negedge core_clk);
      random_strobes(2, 3, 16);
      random_strobe(3, sample);
      pass_time = strobe_time;
      repeat (k) @(negedge core_clk);
      if (k < 10) model.unsure_last_pass(leg);
      reg_write_checked(ctrl_address(leg), 1);
      freeze_ack = ack_rise_time;
      word = random_pair(30000);
      reg_write_checked(coef_address(leg, 3, pair), word);
      reg_read(coef_address(leg, 3, pair), rdata);
      if (rdata != word)
        fail($sformatf("DR-6: pair %0d of leg %0d reads %08h after a write of %08h", pair, leg, rdata, word));
      reg_read_checked(status_address(leg));
      if (k < 10) read_set(leg, 3);
      else for (int g = 0; g < GROUPS; g++) reg_read_checked(coef_address(leg, 3, (g * LANES) / 2));

      // Hold the acknowledge of a freeze that met an adapting pass to its last write-back
      if (model.newest_pass_changed(leg, pair) && freeze_ack < earliest_freeze_ack(pass_time) - 0.001)
        fail($sformatf("DR-6: freeze of leg %0d acknowledged at %0.3f ns, before %0.3f ns, the earliest after its pass's last write-back",
                       leg, freeze_ack, earliest_freeze_ack(pass_time)));
      wait_outputs();
    end

    // DR-6: freeze in every slot of a pass on each leg
    for (int l = 0; l < LEGS; l++) begin
      least_margin = 1.0e6;
      for (int slot = 0; slot < FREEZE_SLOTS; slot++) freeze_in_slot(l, slot, least_margin);
      $display("DR-6 slot sweep: leg %0d done, least acknowledge margin %0.1f ns", l, least_margin);
    end

    // Gearing of the step
    $display("step gearing");
    reg_write_checked(step_address(0), step_word(1, 3, 2));
    reg_write_checked(step_address(1), step_word(9, 7, 1));
    reg_write_checked(step_address(2), step_word(5, 5, 3));
    reg_write_checked(step_address(3), step_word(2, 6, 0));
    set_all_freeze(0);
    @(negedge core_clk);
    for (int n = 0; n < 7; n++) begin
      random_strobe(3, sample);
      repeat (40) @(negedge core_clk);
      for (int l = 0; l < LEGS; l++) reg_read_checked(status_address(l));
    end
    reg_write_checked(step_address(0), step_word(4, 0, 1));
    reg_read_checked(status_address(0));
    random_strobes(3, 3, 16);
    repeat (40) @(negedge core_clk);
    reg_read_checked(status_address(0));
    set_all_freeze(1);
    read_phase(3);

    // Step rounding toward minus infinity and saturation at both limits
    $display("step rounding and coefficient saturation");
    values = '{32767, 32760, -32768, -32765};
    for (int l = 0; l < LEGS; l++) begin
      reg_write_checked(coef_address(l, 3, 0), {16'(values[1]), 16'(values[0])});
      reg_write_checked(coef_address(l, 3, 1), {16'(values[3]), 16'(values[2])});
      reg_write_checked(step_address(l), step_word((l == 3) ? 15 : 4 * l, (l == 3) ? 15 : 4 * l, 0));
    end
    set_all_freeze(0);
    @(negedge core_clk);
    for (int n = 0; n < 40; n++) begin
      for (int l = 0; l < LEGS; l++) rx[l] = ((n / 4) % 2) ? 2047 : -2048;
      strobe((n % 5 == 0) ? -1 : (n % 5 == 1) ? -17 : (n % 5 == 2) ? -16 : (n % 5 == 3) ? 15 : 300,
             rx, 3, sample);
      repeat (15) @(negedge core_clk);
    end
    wait_outputs();
    set_all_freeze(1);
    read_phase(3);

    // Coefficient writes while passes of the frozen leg run
    $display("coefficient writes during passes of a frozen leg");
    start_traffic(3, 3, 0);
    for (int k = 0; k < 8; k++) begin
      leg = k % LEGS;
      pair = (k * LANES) / 2 + k % 3;
      word = random_pair(30000);
      model.race_leg = leg;
      model.race_phase = 3;
      model.race_pair = pair;
      model.race_value[0] = signed16(word[15:0]);
      model.race_value[1] = signed16(word[31:16]);
      model.race_open = 1;
      repeat (30 + 3 * k) @(negedge core_clk);
      reg_write_checked(coef_address(leg, 3, pair), word);
      repeat (30) @(negedge core_clk);
      model.race_open = 0;
      reg_read_checked(coef_address(leg, 3, pair));
    end
    stop_traffic();
    reg_read(ADDR_DROPPED, rdata);
    if (rdata != 0) fail("strobes dropped");
    for (int l = 0; l < LEGS; l++) reg_read_checked(status_address(l));
  endtask

  // Sign tags, small errors and the step of each pass

  task automatic read_corners(int phase);
    for (int l = 0; l < LEGS; l++) begin
      reg_read_checked(coef_address(l, phase, 0));
      reg_read_checked(coef_address(l, phase, PAIRS / 2));
      reg_read_checked(coef_address(l, phase, PAIRS - 1));
    end
  endtask

  // Drive a strobe of phase 5 whose cleaned samples are small chosen values
  // Tap 0 of phase 5 holds 16 and every other tap 0, so the estimate equals the
  // transmit sample and its rounded part in the cleaned sample is the level below.
  task automatic small_error_strobe();
    int level;
    int tx;
    int pick;
    int rx [LEGS];
    int target [LEGS];
    int choices [3];
    expected_sample sample;

    level = int'($urandom_range(4)) - 2;
    case (level)
      -2: begin
        tx = -512 + int'($urandom_range(127));
        choices = '{2, -2, -6};
      end
      -1: begin
        tx = -384 + int'($urandom_range(255));
        choices = '{1, -3, 5};
      end
      0: begin
        tx = -128 + int'($urandom_range(255));
        choices = '{0, 4, -4};
      end
      1: begin
        tx = 128 + int'($urandom_range(255));
        choices = '{-1, 3, -5};
      end
      default: begin
        tx = 384 + int'($urandom_range(127));
        choices = '{-2, 2, 6};
      end
    endcase
    if (tx == 0) tx = 1;

    // Pick the two smallest values three times in four
    for (int l = 0; l < LEGS; l++) begin
      pick = $urandom_range(3);
      target[l] = choices[(pick == 3) ? 2 : pick % 2];
      rx[l] = (target[l] + level) / 4;
    end
    strobe(tx, rx, 5, sample);
    if (sample == null) begin
      fail("bench: small-error strobe dropped");
      return;
    end
    for (int l = 0; l < LEGS; l++)
      if (sample.clean[l] != target[l])
        fail($sformatf("bench: leg %0d cleaned sample %0d, meant %0d", l, sample.clean[l], target[l]));
  endtask

  task automatic test_adapt();
    int blocks [$];
    int tag_phases [4];
    int checkpoints [$];
    int count;
    expected_sample sample;

    start_resets(0);
    load_phase(0, 2048);
    load_phase(1, 2048);
    load_phase(2, 2048);
    load_phase(4, 2048);

    // Change the step on every pass of back-to-back strobes
    $display("step changes between back-to-back passes");
    @(negedge core_clk);
    random_strobes(16, 0, 16);
    reg_write_checked(step_address(0), step_word(0, 6, 1));
    reg_write_checked(step_address(1), step_word(7, 1, 1));
    reg_write_checked(step_address(2), step_word(2, 5, 2));
    reg_write_checked(step_address(3), step_word(9, 3, 1));
    set_all_freeze(0);
    @(negedge core_clk);
    random_strobes(12, 0, 16);
    for (int l = 0; l < LEGS; l++) reg_read_checked(status_address(l));
    set_all_freeze(1);
    read_phase(0);

    // Tags that differ from p in one bit each way, and tags that match
    // Every block covers all 16 entries of the sign store.
    $display("sign tags against the phase of each pass");
    for (int l = 0; l < LEGS; l++) reg_write_checked(step_address(l), step_word(2, 2, 0));
    set_all_freeze(0);
    blocks = '{0, 1, 1, 0, 2, 2, 0, 4, 4, 0, 0};
    @(negedge core_clk);
    foreach (blocks[i]) random_strobes(16, blocks[i], 16);
    tag_phases = '{0, 1, 2, 4};
    for (int n = 0; n < 32; n++) begin
      random_strobe(tag_phases[$urandom_range(3)], sample);
      repeat (15) @(negedge core_clk);
    end
    set_all_freeze(1);
    foreach (tag_phases[i]) read_corners(tag_phases[i]);

    // Cleaned samples of 0 to 6 in size, whose signs adapt phase 5 one pass later
    $display("signs of small cleaned samples");
    for (int l = 0; l < LEGS; l++) begin
      reg_write_checked(step_address(l), step_word(0, 0, 0));
      reg_write_checked(coef_address(l, 5, 0), 32'h0000_0010);
      for (int i = 1; i < PAIRS; i++) reg_write_checked(coef_address(l, 5, i), 0);
    end
    @(negedge core_clk);
    for (int n = 0; n < 16; n++) begin
      small_error_strobe();
      repeat (15) @(negedge core_clk);
    end
    set_all_freeze(0);
    @(negedge core_clk);
    random_strobes(16, 5, 16);
    set_all_freeze(1);
    read_phase(5);

    // Gear intervals that use bits 8 and 9, read around each step change
    $display("gear intervals of 257 to 600 strobes");
    reg_write_checked(step_address(0), step_word(12, 14, 600));
    reg_write_checked(step_address(1), step_word(3, 1, 257));
    reg_write_checked(step_address(2), step_word(6, 9, 300));
    reg_write_checked(step_address(3), step_word(2, 4, 513));
    set_all_freeze(0);
    checkpoints = '{64, 128, 192, 255, 256, 257, 258, 299, 300, 301, 384, 448, 512, 513, 514, 576, 599, 600, 601};
    count = 0;
    foreach (checkpoints[i]) begin
      @(negedge core_clk);
      random_strobes(checkpoints[i] - count, 5, 16);
      count = checkpoints[i];
      for (int l = 0; l < LEGS; l++) reg_read_checked(status_address(l));
    end
    $display("steps after %0d strobes: %0d %0d %0d %0d", count,
             model.step[0], model.step[1], model.step[2], model.step[3]);
    set_all_freeze(1);
    read_corners(5);
    reg_read_checked(ADDR_DROPPED);
  endtask

  // Test mode

  // Read ID in the first register cycle after a reg_rst_n of minimum length
  task automatic read_after_reg_reset(real offset, output int cycles);
    logic [31:0] rdata;
    bit done;
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 0;
    reg_resets++;
    #(4 * reg_period);
    reg_rst_n = 1;
    @(negedge reg_clk);
    drive_request(0, ADDR_ID, 0);
    wait_ack(rdata, done);
    cycles = ack_cycles;
    reg_req = 0;
    scramble_fields();
    wait_ack_low();
    if (!done || rdata != ID_VALUE)
      fail($sformatf("first read after reg_rst_n with test_mode %b: %08h", test_mode, rdata));
  endtask

  // Time the first read after reg_rst_n against a plain read
  // A plain read is passed to the core on the first edge that samples it. After
  // a reset it is passed on the fifth edge at the earliest, or on the third in
  // test mode, so it takes at least 4 or exactly 2 more edges. The two ranges
  // stay apart while plain reads spread over no more than two edge counts.
  task automatic check_reg_reset_delay(int steady_min, int steady_max);
    int cycles;
    for (int k = 0; k < 4; k++) begin
      read_after_reg_reset(1.0 + 2.3 * k, cycles);
      $display("  test_mode %b, release %0.1f ns after reg_clk: reg_ack %0d edges after the request",
               test_mode, 1.0 + 2.3 * k, cycles);

      // Two more edges in test mode, four or more otherwise
      if (test_mode && (cycles < steady_min + 2 || cycles > steady_max + 2))
        fail($sformatf("reg_ack %0d edges after a request raised as reg_rst_n rose in test mode, %0d to %0d with the first synchronizer bypassed",
                       cycles, steady_min + 2, steady_max + 2));
      if (!test_mode && cycles < steady_min + 4)
        fail($sformatf("reg_ack %0d edges after a request raised as reg_rst_n rose, %0d at least with both synchronizers",
                       cycles, steady_min + 4));
    end
  endtask

  task automatic test_test_mode();
    int steady_min;
    int steady_max;

    start_resets(0);
    load_phase(6, 2048);
    @(negedge core_clk);
    random_strobes(4, 6, 16);
    wait_outputs();

    // Time plain reads at several clock phases
    steady_min = 1000;
    steady_max = 0;
    for (int n = 0; n < 8; n++) begin
      repeat (n % 3) @(negedge core_clk);
      reg_read_checked(ADDR_ID);
      if (ack_cycles < steady_min) steady_min = ack_cycles;
      if (ack_cycles > steady_max) steady_max = ack_cycles;
    end
    $display("plain read: reg_ack %0d to %0d edges after the request", steady_min, steady_max);
    if (steady_max - steady_min > 1)
      $display("note: plain reads spread over more than two edge counts, so the delay checks below are weaker");

    $display("reg_rst_n in functional mode");
    check_reg_reset_delay(steady_min, steady_max);

    // Switch with reg_rst_n high, which the register port must not notice
    $display("enter test mode");
    @(negedge reg_clk);
    test_mode = 1;
    repeat (4) @(negedge reg_clk);
    if (reg_ack !== 1'b0 || reg_rdata !== ID_VALUE)
      fail($sformatf("entering test mode changed reg_ack to %b or reg_rdata to %08h", reg_ack, reg_rdata));
    reg_read_checked(ADDR_ID);
    reg_write_checked(step_address(1), step_word(5, 7, 99));
    reg_read_checked(step_address(1));
    reg_write_checked(coef_address(2, 6, 7), 32'h1357_9BDF);
    reg_read_checked(coef_address(2, 6, 7));

    $display("reg_rst_n in test mode");
    check_reg_reset_delay(steady_min, steady_max);

    // A request held through the reset waits until it has been seen low
    $display("request held through reg_rst_n in test mode");
    @(negedge reg_clk);
    drive_request(0, ADDR_ID, 0);
    @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 0;
    reg_resets++;
    #(4 * reg_period);
    reg_rst_n = 1;
    repeat (12) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) fail("acknowledge for a request held through reg_rst_n in test mode");
    end
    reg_req = 0;
    scramble_fields();
    reg_read_checked(step_address(1));

    $display("leave test mode");
    @(negedge reg_clk);
    test_mode = 0;
    repeat (4) @(negedge reg_clk);
    reg_read_checked(coef_address(2, 6, 7));
    check_reg_reset_delay(steady_min, steady_max);

    // Clear the transmit history, which shifted on every edge behind the open clock gate
    $display("core reset, then strobes");
    core_reset(8, 1.3);
    repeat (8) @(negedge core_clk);
    check_reset_registers();
    read_set(2, 6);
    @(negedge core_clk);
    random_strobes(20, 6, 16);
    wait_outputs();
    reg_read_checked(ADDR_DROPPED);
  endtask

  // Run control

  initial begin
    real limit_us;
    int seed;

    model = new();
    finished = 0;
    errors = 0;
    max_errors = 5;
    checking = 0;
    core_edge = 0;
    reg_edge = 0;
    core_resets = 0;
    reg_resets = 0;
    core_ready_edge = 0;
    last_strobe_edge = -100;
    measuring = 0;
    traffic = 0;
    background_reads = 0;
    requests = 0;
    request_edge = 0;
    acked_request = -1;
    acked_core_resets = 0;
    acked_reg_resets = 0;
    previous_ack = 0;
    previous_rdata = 0;
    host_saw_ack = 0;
    request_freezes = 0;
    reset_events = 0;
    last_release_time = 0;
    reg_released_edges = 1000;
    timing = 0;
    timing_request_seen = 0;
    access_count = 0;
    access_max = 0;
    freeze_access_count = 0;
    freeze_access_max = 0;

    core_rst_n = 0;
    reg_rst_n = 0;
    core_in_reset = 1;
    cnv_strobe = 0;
    drive_junk();
    reg_req = 0;
    scramble_fields();
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    $display("test %s, LANES %0d, core_clk %0.3f ns, reg_clk %0.3f ns, seed %0d",
             test_name, LANES, core_period, reg_period, seed);

    fork
      begin
        #(limit_us * 1000.0);
        fail_now($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "handshake": test_handshake();
      "min_resets": test_min_resets();
      "taps": test_taps();
      "freeze": test_freeze();
      "adapt": test_adapt();
      "test_mode": test_test_mode();
      "stale_ack": test_stale_ack();
      default: fail({"unknown test ", test_name});
    endcase

    check_model();
    $display("register access: %0d timed, longest %0d reg_clk cycles; %0d freezes of an adapting leg, longest %0d",
             access_count, access_max, freeze_access_count, freeze_access_max);
    $display("test %s done at %0.1f us after %0d core cycles", test_name, $realtime / 1000.0, core_edge);
    finish_bench();
  end

endmodule
