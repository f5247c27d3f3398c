// Register port miter

module reg_port_miter (
  input          core_clk,
  input          reg_clk,
  input          core_rst_n,
  input          reg_rst_n,
  input          test_mode,
  input          reg_req,
  input          reg_write,
  input  [11:0]  reg_addr,
  input  [31:0]  reg_wdata,
  input  [15:0]  dropped,
  input  [127:0] ctrl_word,
  input  [127:0] step_word,
  input  [127:0] status_word,
  input  [3:0]   frozen,
  input  [3:0]   coef_ack,
  input  [127:0] coef_rdata,
  input          ack_pick,
  input          tag_pick,
  input          request_pick,
  input  [11:0]  core_period,
  input  [11:0]  reg_period
);

  `include "state_wires.vh"

  wire        gold_reg_ack;
  wire [31:0] gold_reg_rdata;
  wire        gold_request;
  wire        gold_request_tag;
  wire        gold_write;
  wire [11:0] gold_addr;
  wire [31:0] gold_wdata;
  wire        gate_reg_ack;
  wire [31:0] gate_reg_rdata;
  wire        gate_request;
  wire        gate_request_tag;
  wire        gate_write;
  wire [11:0] gate_addr;
  wire [31:0] gate_wdata;

  wire        core_reset_n;
  wire [2:0]  core_state;
  wire        core_held_write;
  wire [11:0] core_held_addr;
  wire [31:0] core_held_wdata;
  wire        ack;
  wire        ack_in;
  wire        request_in;
  wire        ack_tag;
  wire        ack_tag_in;
  wire [31:0] rdata;

  // Count global steps from the start
  reg [3:0] step = 4'd0;
  wire      aligned = 1'b1;

  always @($global_clock) begin
    if (step != 4'd15) begin
      step <= step + 4'd1;
    end
  end

  // Both register sides on the same inputs
  // The acknowledge and its tag reach both through one model of a metastable
  // first stage each, ack_in and ack_tag_in below, so that each settles alike
  // in both copies. The two may settle a cycle apart. The request reaches the
  // core through the same model.
  bridge_gold u_gold (
    `include "state_gold.vh"
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (gold_reg_ack),
    .reg_rdata  (gold_reg_rdata),
    .request    (gold_request),
    .request_tag(gold_request_tag),
    .write      (gold_write),
    .addr       (gold_addr),
    .wdata      (gold_wdata),
    .ack        (ack_in),
    .ack_tag    (ack_tag_in),
    .rdata      (rdata)
  );

  bridge_gate u_gate (
    `include "state_gate.vh"
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (gate_reg_ack),
    .reg_rdata  (gate_reg_rdata),
    .request    (gate_request),
    .request_tag(gate_request_tag),
    .write      (gate_write),
    .addr       (gate_addr),
    .wdata      (gate_wdata),
    .ack        (ack_in),
    .ack_tag    (ack_tag_in),
    .rdata      (rdata)
  );

  `include "state_equal.vh"

  always @* begin
    if ($initstate) begin
      assume (gold_reg_ack == gate_reg_ack);
      assume (gold_reg_rdata == gate_reg_rdata);
      assume (gold_request == gate_request);
      assume (gold_request_tag == gate_request_tag);
      assume (gold_write == gate_write);
      assume (gold_addr == gate_addr);
      assume (gold_wdata == gate_wdata);
    end
  end

  // One core side, driven by the original's request
  // Sharing it is sound because the assertions below hold the mutant's
  // request outputs equal to the original's. The script exposes the core's
  // state and held fields as ports, so that the checks can see which fields
  // it executes and answers.
  mythen_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_reset_n)
  );

  ec_reg_core u_core (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .request      (request_in),
    .request_tag  (gold_request_tag),
    .write        (gold_write),
    .addr         (gold_addr),
    .wdata        (gold_wdata),
    .ack          (ack),
    .ack_tag      (ack_tag),
    .rdata        (rdata),
    .dropped      (dropped),
    .dropped_clear(),
    .ctrl_word    (ctrl_word),
    .step_word    (step_word),
    .status_word  (status_word),
    .frozen       (frozen),
    .ctrl_write   (),
    .step_write   (),
    .status_write (),
    .refuse       (),
    .write_data   (),
    .coef_req     (),
    .coef_write   (),
    .coef_addr    (),
    .coef_wdata   (),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .state        (core_state),
    .held_write   (core_held_write),
    .held_addr    (core_held_addr),
    .held_wdata   (core_held_wdata)
  );

  // Track the clocks from one global step to the next
  reg core_clk_prev;
  reg reg_clk_prev;
  reg core_rst_prev;
  reg reg_rst_prev;
  reg req_prev;
  reg write_prev;
  reg [11:0] addr_prev;
  reg [31:0] wdata_prev;
  reg ack_prev;
  reg test_mode_prev;

  always @($global_clock) begin
    core_clk_prev <= core_clk;
    reg_clk_prev <= reg_clk;
    core_rst_prev <= core_rst_n;
    reg_rst_prev <= reg_rst_n;
    req_prev <= reg_req;
    write_prev <= reg_write;
    addr_prev <= reg_addr;
    wdata_prev <= reg_wdata;
    ack_prev <= gold_reg_ack;
    test_mode_prev <= test_mode;
  end

  wire core_rise = !core_clk_prev && core_clk;
  wire reg_rise = !reg_clk_prev && reg_clk;

  // Let a crossing signal arrive up to one core period late
  // The constraints bound every path between the clocks by 7.27 ns and set
  // no minimum, and the acknowledge and its tag take separate paths. A
  // reg_clk edge can therefore take either value around the latest core
  // edge, for each of the two alone, and the first core edge after a change
  // of the request can take the old request. A metastable first stage that
  // settles late gives the same choices.
  reg ack_last;
  reg tag_last;
  reg request_last;
  reg ack_held;
  reg tag_held;
  reg request_held;
  reg request_fresh;

  wire ack_old = core_rise ? ack_last : ack_held;
  wire tag_old = core_rise ? tag_last : tag_held;
  wire request_changed = gold_request != request_last;
  wire request_old = request_changed ? request_last : request_held;
  wire request_late = request_changed || (request_fresh && !core_rise);

  always @($global_clock) begin
    ack_last <= ack;
    tag_last <= ack_tag;
    request_last <= gold_request;
    ack_held <= ack_old;
    tag_held <= tag_old;
    request_held <= request_old;
    request_fresh <= request_late;
  end

  assign ack_in = ack_pick ? ack : ack_old;
  assign ack_tag_in = tag_pick ? ack_tag : tag_old;
  assign request_in = (request_pick || !request_late) ? gold_request : request_old;

`ifdef SAME_SAMPLE
  // Take the acknowledge and its tag from the same side of a core edge
  always @* begin
    assume (tag_pick == ack_pick);
  end
`endif

  // Give every reg_clk cycle at least two core_clk edges
  // 20 ns against 7.27 ns leaves two or three core edges in every register
  // cycle. Slower register clocks are allowed as well.
  reg [1:0] core_edges;

  always @($global_clock) begin
    if (reg_rise) begin
      core_edges <= 2'd0;
    end else if (core_rise && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  // Start with both clocks low, so that no register samples the
  // free values that the model keeps from before the first step
  always @* begin
    if (step == 4'd0) begin
      assume (core_edges == 2'd3);
      assume (!core_clk && !reg_clk);
    end
    if (reg_rise) begin
      assume (core_edges + {1'b0, core_rise} >= 2'd2);
    end
  end

`ifdef SPEC_CLOCKS
  // Give every reg_clk cycle at most three core_clk edges
  // 20 ns against 7.27 ns is 2.75 edges a cycle. A core edge in the same step
  // as a reg_clk edge counts in the cycle that this edge closes.
  reg reg_started = 1'b0;

  always @($global_clock) begin
    if (reg_rise) begin
      reg_started <= 1'b1;
    end
  end

  always @* begin
    if (reg_started && core_rise) begin
      assume (core_edges != 2'd3);
    end
  end
`endif

`ifdef SPEC_TIME
  // Place the clock edges in time, in units of 10 ps
  // core_clk has 727 units a period and reg_clk 2000, each within 5 units of
  // jitter, from a free start phase. to_core and to_reg hold the time to
  // the next rising edge of each clock.
  reg [11:0] to_core;
  reg [11:0] to_reg;

  always @($global_clock) begin
    if (core_rise && reg_rise) begin
      to_core <= core_period;
      to_reg <= reg_period;
    end else if (core_rise) begin
      to_core <= core_period;
      to_reg <= to_reg - to_core;
    end else if (reg_rise) begin
      to_core <= to_core - to_reg;
      to_reg <= reg_period;
    end
  end

  always @* begin
    assume (core_period >= 12'd722 && core_period <= 12'd732);
    assume (reg_period >= 12'd1995 && reg_period <= 12'd2005);
    if (step == 4'd0) begin
      assume (to_core >= 12'd1 && to_core <= 12'd727);
      assume (to_reg >= 12'd1 && to_reg <= 12'd2000);
    end
    if (core_rise && reg_rise) begin
      assume (to_core == to_reg);
    end else if (core_rise) begin
      assume (to_core < to_reg);
    end else if (reg_rise) begin
      assume (to_reg < to_core);
    end
  end
`endif

  // Hold each reset for its minimum length
  reg [3:0] core_low;
  reg [2:0] reg_low;

  always @($global_clock) begin
    if (core_rst_n) begin
      core_low <= 4'd0;
    end else if (core_rise && core_low != 4'd15) begin
      core_low <= core_low + 4'd1;
    end
    if (reg_rst_n) begin
      reg_low <= 3'd0;
    end else if (reg_rise && reg_low != 3'd7) begin
      reg_low <= reg_low + 3'd1;
    end
  end

  always @* begin
    if (step == 4'd0) begin
      assume (!core_rst_n && !reg_rst_n && core_low == 4'd0 && reg_low == 3'd0);
    end
    if (core_rst_n && !core_rst_prev && step != 4'd0) begin
      assume (core_low >= 4'd8);
    end
    if (reg_rst_n && !reg_rst_prev && step != 4'd0) begin
      assume (reg_low >= 3'd4);
    end
  end

  // Keep test_mode at one value
  always @* begin
    if (step != 4'd0) begin
      assume (test_mode == test_mode_prev);
    end
`ifdef FUNCTIONAL_MODE
    assume (!test_mode);
`endif
  end

`ifdef CLEAN_START
  // Release neither reset before both have run their minimum length
  // This removes power-up values from the start, as a reset in operation.
  reg settled;

  always @($global_clock) begin
    if (step == 4'd0) begin
      settled <= 1'b0;
    end else if (core_low >= 4'd8 && reg_low >= 3'd4) begin
      settled <= 1'b1;
    end
  end

  always @* begin
    if (step == 4'd0 || !settled) begin
      assume (!core_rst_n && !reg_rst_n);
    end
  end
`endif

  // Drive the request on reg_clk edges only
  always @* begin
    if (step != 4'd0 && !reg_rise) begin
      assume (reg_req == req_prev);
      assume (reg_write == write_prev);
      assume (reg_addr == addr_prev);
      assume (reg_wdata == wdata_prev);
    end
  end

  // Follow the four-phase handshake
  // A request rises only once the acknowledge is low. It stays up with its
  // fields until the acknowledge rises, unless a reset comes in between, and
  // then it may fall at once. After the acknowledge it may stay up as long
  // as the host likes, with any fields. The next request may rise on any
  // edge that sees the acknowledge low.
  // A register reset that asserts while a request is up withdraws it, and
  // the host may change its fields from the next reg_clk edge on, the first
  // that can see the reset. A request that is up at the start counts as
  // raised there.
  // A reset counts as a new one only once two reg_clk edges have sampled
  // reg_rst_n high. A shorter release never lets the register side out of
  // reset, so a request raised before it is still the first access after
  // the reset.
  reg answered;
  reg reset_seen;
  reg withdrawn = 1'b0;
  reg [1:0] reg_high = 2'd0;
  wire request_rose = reg_req && (step == 4'd0 || !req_prev);
  wire reg_reset_asserts = step != 4'd0 && reg_rst_prev && !reg_rst_n && reg_high >= 2'd2;

  always @($global_clock) begin
    if (!reg_rst_n) begin
      reg_high <= 2'd0;
    end else if (reg_rise && reg_rst_prev && reg_high != 2'd3) begin
      reg_high <= reg_high + 2'd1;
    end
  end

`ifdef SPACED_RESETS
  // Release reg_rst_n for at least three reg_clk samples between resets
  // The interface requires this spacing. The register side's reset
  // synchronizer (reset_seen) falls on the third sample, and a reset that
  // reaches it before then merges with the previous one, keeping the low
  // samples that armed took in it.
  always @* begin
    if (step != 4'd0 && reg_rst_prev && !reg_rst_n) begin
      assume (reg_high == 2'd3);
    end
  end
`endif

  always @($global_clock) begin
    if (request_rose) begin
      answered <= 1'b0;
      reset_seen <= 1'b0;
      withdrawn <= reg_reset_asserts;
    end else begin
      if (gold_reg_ack) begin
        answered <= 1'b1;
      end
      if (!core_rst_n || !reg_rst_n) begin
        reset_seen <= 1'b1;
      end
      if (reg_reset_asserts) begin
        withdrawn <= 1'b1;
      end
    end
  end

  always @* begin
    if (step != 4'd0 && reg_req && !req_prev) begin
      assume (!ack_prev);
    end
    if (step != 4'd0 && req_prev && !answered && !reset_seen) begin
      assume (reg_req);
    end
    if (step != 4'd0 && req_prev && reg_req && !answered && !withdrawn) begin
      assume (reg_write == write_prev);
      assume (reg_addr == addr_prev);
      assume (reg_wdata == wdata_prev);
    end
  end

  // Record the fields of the last two requests
  // A request carries the fields that the bus holds as it rises, and the
  // core can still take the previous request's fields after the next has
  // risen. Only data bits 2:1 are kept. No logic decodes them and the bridge
  // loads them with the other fields, so they tell two requests apart
  // wherever the solver makes them differ. A record of the whole bus left
  // pdr undecided after 30 minutes.
  wire [1:0] bus_fields = reg_wdata[2:1];
  wire [1:0] core_fields = core_held_wdata[2:1];
  reg        carried_valid = 1'b0;
  reg  [1:0] carried;
  reg        earlier_valid = 1'b0;
  reg  [1:0] earlier;

  always @($global_clock) begin
    if (request_rose) begin
      carried_valid <= 1'b1;
      carried <= bus_fields;
      earlier_valid <= carried_valid;
      earlier <= carried;
    end
  end

  wire holds_carried = carried_valid && core_fields == carried;
  wire holds_earlier = earlier_valid && core_fields == earlier;

  // Mark the core's first reset
  // The core's state and its synchronizers are free at power-up, so its
  // accesses count only from a core_clk edge that takes the synchronized
  // reset after two edges have flushed the synchronizers.
  localparam [2:0] CORE_ACCESS = 3'd1;

  reg [1:0] core_count = 2'd0;
  reg       core_reset_last;
  reg       core_cleared = 1'b0;

  always @($global_clock) begin
    core_reset_last <= core_reset_n;
    if (core_rise && core_count != 2'd3) begin
      core_count <= core_count + 2'd1;
    end
    if (core_rise && core_count >= 2'd2 && !core_reset_last) begin
      core_cleared <= 1'b1;
    end
  end

  wire core_starts = core_rise && core_cleared && core_state == CORE_ACCESS;

`ifdef COVER
`define LATE_ACK
`endif
`ifdef STALE_CHECK
`define LATE_ACK
`endif

`ifdef LATE_ACK
  // Follow a late acknowledge through a mirror of u_ack_sync
  // A late acknowledge is one that the core raises for a request that the
  // register side has already dropped. stale marks one that arrives, with
  // its own tag, while the next request is up, and stale_unsettled one that
  // arrives on its first sample with the tag synchronizer still at the next
  // request's tag. The bridge compares the tag only on the second sample of
  // a high acknowledge, which late_twice marks for a late acknowledge.
  reg  late_last = 1'b0;
  reg  late_held = 1'b0;
  reg  late_sync1 = 1'b0;
  reg  late_sync2 = 1'b0;
  reg  late_seen = 1'b0;
  reg  stale_seen = 1'b0;
  wire late = ack && ((!ack_last && !gold_request) || late_last);
  wire late_old = core_rise ? late_last : late_held;
  wire late_in = ack_pick ? late : late_old;
  wire tag_differs = gold_s_u_ack_tag_sync_stage2 != gold_request_tag;
  wire late_up = gold_request && gold_s_u_ack_sync_stage2 && late_sync2;
  wire late_twice = late_up && late_seen;
  wire stale = late_up && tag_differs;
  wire stale_unsettled = late_up && !tag_differs && !late_seen;

  always @($global_clock) begin
    late_last <= late;
    late_held <= late_old;
    if (stale) begin
      stale_seen <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    late_sync1 <= late_in;
    late_sync2 <= late_sync1;
    late_seen <= late_sync2;
  end
`endif

`ifdef COVER
  // Reach an acknowledge, and the stale acknowledge of the stale_ack bench run
  // With edges placed in time the second sample is the assertion of
  // STALE_CHECK instead. lowered_ack is an acknowledge with the tag of the
  // request, ready on the edge that first samples reg_req low, and
  // moved_start an access that the core starts while the host has changed
  // the fields of a withdrawn request.
  wire lowered_ack = gold_request && !reg_req && gold_s_u_ack_sync_stage2 && gold_s_ack_seen &&
                     gold_s_ack_low && gold_s_u_ack_tag_sync_stage2 == gold_request_tag;
  wire moved_start = core_starts && withdrawn && bus_fields != carried;

  always @* begin
    cover (gold_reg_ack);
    cover (gold_reg_ack && !ack_prev && !reset_seen);
    cover (stale);
    cover (stale_unsettled);
    cover (stale_seen && gold_reg_ack);
`ifndef SPEC_TIME
    cover (late_twice);
`endif
    cover (lowered_ack);
    cover (moved_start);
  end
`endif

`ifdef STALE_CHECK
  // Take a late acknowledge on one register sample at most
  always @* begin
    if (step != 4'd0) begin
      assert (!late_twice);
    end
  end
`endif

`ifdef ANSWER_CHECK
  // Raise reg_ack only for an answered request that is up
  // The core answers a request when it raises its acknowledge holding the
  // fields that the request carried. The host takes reg_ack as the answer
  // to whatever request is up, also one that rises on the edge that raises
  // reg_ack. A request that a register reset withdrew gets no reg_ack.
  reg  core_answered = 1'b0;
  wire core_answer = core_rise && ack && !ack_last && holds_carried;

  always @($global_clock) begin
    if (request_rose) begin
      core_answered <= 1'b0;
    end else if (core_answer) begin
      core_answered <= 1'b1;
    end
  end

  always @* begin
    if (step != 4'd0 && reg_req && gold_reg_ack) begin
      assert (!request_rose && !withdrawn && core_answered);
    end
  end
`endif

`ifdef FIELD_CHECK
  // Start no access with fields that no request carried
  always @* begin
    if (core_starts) begin
      assert (holds_carried || holds_earlier);
    end
  end
`endif

  // Compare the register port and the request to the core
  `include "state_same.vh"

  always @* begin
    assert (gold_reg_ack == gate_reg_ack);
    if (gold_reg_ack) begin
      assert (gold_reg_rdata == gate_reg_rdata);
    end
    assert (gold_request == gate_request);
    assert (gold_request_tag == gate_request_tag);
    assert (gold_write == gate_write);
    assert (gold_addr == gate_addr);
    assert (gold_wdata == gate_wdata);
  end

endmodule
