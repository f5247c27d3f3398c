// Register port, register clock side, ack_low clear stuck at 0

module ec_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_tag,
  output logic        write,
  output logic [11:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        ack_tag,
  input  logic [31:0] rdata
);

  logic rst_n;
  logic reset_seen;
  logic reset_seen_last;
  logic reset_start;
  logic armed;
  logic request_next;
  logic request_last;
  logic ack_sync;
  logic ack_tag_sync;
  logic ack_seen;
  logic ack_low;
  logic ack_match;

  mythen_reset_sync u_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_n)
  );

  // See the reset through one synchronizer
  // rst_n falls asynchronously, so only the first stage of this synchronizer
  // samples it as data. Every other register sees a register reset through its
  // asynchronous clear or through reset_seen, so no two registers can take the
  // reset's first edge on different reg_clk edges. rst_n rises on a reg_clk
  // edge, and reset_seen falls two edges later.
  mythen_sync u_reset_seen_sync (
    .clk(reg_clk),
    .d  (!rst_n),
    .q  (reset_seen)
  );

  always_ff @(posedge reg_clk) begin
    reset_seen_last <= reset_seen;
  end

  assign reset_start = reset_seen && !reset_seen_last;

  // Pass a request only after reg_req has been seen low
  // The flag is cleared on the first edge that finds reset_seen high, the third
  // or fourth edge of a register reset, and then collects low samples of
  // reg_req. So a request that is lowered in the reset and raised in the first
  // cycle after it is passed on, and a request held through the reset is not.
  always_ff @(posedge reg_clk) begin
    armed <= (armed && !reset_start) || !reg_req;
  end

  // No request rises while reset_seen is 1
  assign request_next = reg_req && armed && !reset_seen;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // The request as the last edge left it
  // A register reset clears request at once, but not this copy, which falls
  // on the edges where reset_seen holds request_next low. The first edge that
  // can raise the request after a reset therefore finds this copy low.
  always_ff @(posedge reg_clk) begin
    request_last <= request_next;
  end

  // Hold the fields from the edge that raises the request
  // They load only where request_next rises, which is the edge that raises
  // the request whenever rst_n is high, and never while reset_seen is 1. They
  // hold until the next request rises.
  always_ff @(posedge reg_clk) begin
    if (request_next && !request_last) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // Give each request a new tag
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= 1'b0;
    end else if (request_next && !request) begin
      request_tag <= !request_tag;
    end
  end

  // Synchronize the acknowledge
  mythen_sync u_ack_sync (
    .clk(reg_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  // Synchronize the tag beside the acknowledge
  // The core changes its tag on the edge that raises the acknowledge, but the
  // two synchronizers can take the change on different register-clock edges
  // (path skew up to the 7.27 ns crossing bound, or a metastable first stage).
  // The tag is therefore compared only on the second sample of a high
  // acknowledge, by which time its synchronizer holds the new value.
  mythen_sync u_ack_tag_sync (
    .clk(reg_clk),
    .d  (ack_tag),
    .q  (ack_tag_sync)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // Accept only a new acknowledge for the request that is up now
  // After a core reset the core can repeat an access whose request is
  // already falling. reg_req must still be high on the same edge
  // (request_next), and the tag and the low acknowledge seen since the
  // request rose keep that late acknowledge from answering the next request.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_low <= 1'b0;
    end else if (1'b0) begin
      ack_low <= 1'b0;
    end else if (!ack_sync) begin
      ack_low <= 1'b1;
    end
  end

  assign ack_match = ack_sync && ack_seen && request && request_next && ack_low && (ack_tag_sync == request_tag);

  // Hold reg_ack until the core lowers its acknowledge
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= ack_sync;
    end else begin
      reg_ack <= ack_match;
    end
  end

  // Capture read data as the acknowledge rises
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (ack_match && !reg_ack) begin
      reg_rdata <= rdata;
    end
  end

endmodule
