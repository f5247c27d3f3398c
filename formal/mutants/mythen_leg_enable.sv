// Leg partition, SRAM 0 enable stuck at 1

module mythen_leg
  import mythen_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS_LEG-1:0] scan_in,
  output logic [SCAN_CHAINS_LEG-1:0] scan_out,
  input  logic [WINDOW_BITS-1:0]     win_filter,
  input  logic [WINDOW_BITS-1:0]     win_update,
  input  logic                       seq_slot,
  input  logic                       seq_start,
  input  logic [2:0]                 seq_phase,
  input  logic                       upd_enable,
  input  logic [1:0]                 upd_sign,
  input  logic [3:0]                 upd_step,
  input  logic                       coef_req,
  input  logic                       coef_write,
  input  logic [8:0]                 coef_addr,
  input  logic [31:0]                coef_wdata,
  output logic                       coef_ack,
  output logic [31:0]                coef_rdata,
  output logic [EST_BITS-1:0]        echo_est,
  output logic                       echo_valid
);

  localparam int PRODUCT_BITS = TX_BITS + MUL_COEF_BITS;
  localparam int PAIR_BITS = $clog2(LANES / 2);
  localparam int SRAM_BITS = 64;
  localparam int SRAM_LANES = SRAM_BITS / COEF_BITS;

  logic rst_n;

  logic                   seq_slot_q;
  logic                   seq_start_q;
  logic [2:0]             seq_phase_q;
  logic                   upd_enable_q;
  logic [1:0]             upd_sign_q;
  logic [3:0]             upd_step_q;
  logic                   coef_req_q;
  logic                   coef_write_q;
  logic [8:0]             coef_addr_q;
  logic [31:0]            coef_wdata_q;
  logic [WINDOW_BITS-1:0] win_filter_q;
  logic [WINDOW_BITS-1:0] win_update_q;

  logic                 read_issue;
  logic                 write_issue;
  logic                 access_grant;
  logic [5:0]           address;
  logic [1:0]           pass_sign;
  logic [3:0]           pass_step;
  logic                 sum_valid;
  logic                 sum_first;
  logic                 estimate_done;
  logic                 access_request;
  logic                 access_write;
  logic [5:0]           access_address;
  logic [PAIR_BITS-1:0] access_pair;
  logic [31:0]          access_wdata;
  logic                 ack;
  logic [31:0]          rdata;
  logic [EST_BITS-1:0]  estimate;

  logic [SRAMS*SRAM_BITS-1:0]    sram_rdata;
  logic [LANES*COEF_BITS-1:0]    lane_coefficient;
  logic [LANES*COEF_BITS-1:0]    lane_wdata;
  logic [LANES-1:0]              lane_wmask;
  logic [LANES*PRODUCT_BITS-1:0] products;

  // Synchronize the core reset
  mythen_sync u_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (rst_n)
  );

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      seq_start_q <= 1'b0;
      coef_req_q  <= 1'b0;
    end else begin
      seq_start_q <= seq_start;
      coef_req_q  <= coef_req;
    end
  end

  always_ff @(posedge core_clk) begin
    seq_slot_q   <= seq_slot;
    seq_phase_q  <= seq_phase;
    upd_enable_q <= upd_enable;
    upd_sign_q   <= upd_sign;
    upd_step_q   <= upd_step;
    coef_write_q <= coef_write;
    coef_addr_q  <= coef_addr;
    coef_wdata_q <= coef_wdata;
    win_update_q <= win_update;
  end

  // Load the filter window on read-parity edges only
  // It then still holds group g on the edge after the coefficient of group g
  // is captured, where the multipliers take both.
  always_ff @(posedge core_clk) begin
    if (seq_slot_q) begin
      win_filter_q <= win_filter;
    end
  end

  // Sequence the SRAM port
  leg_sequencer u_sequencer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .slot          (seq_slot_q),
    .start         (seq_start_q),
    .phase         (seq_phase_q),
    .adapt         (upd_enable_q),
    .sign          (upd_sign_q),
    .step          (upd_step_q),
    .access_request(access_request),
    .access_address(access_address),
    .read_issue    (read_issue),
    .write_issue   (write_issue),
    .access_grant  (access_grant),
    .address       (address),
    .pass_sign     (pass_sign),
    .pass_step     (pass_step),
    .sum_valid     (sum_valid),
    .sum_first     (sum_first),
    .estimate_done (estimate_done)
  );

  leg_coef_access u_coef_access (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .request       (coef_req_q),
    .write         (coef_write_q),
    .address       (coef_addr_q),
    .wdata         (coef_wdata_q),
    .grant         (access_grant),
    .word          (lane_coefficient),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_pair   (access_pair),
    .access_wdata  (access_wdata),
    .ack           (ack),
    .rdata         (rdata)
  );

  // Drive each SRAM from its own pin registers
  // Enable and write are cleared on a clock edge only, so a reset never cuts
  // a write short. Address, data and mask need no reset because the macro
  // ignores them while enable is low.
  for (genvar s = 0; s < SRAMS; s++) begin : gen_sram
    logic                 enable;
    logic                 write;
    logic [5:0]           sram_address;
    logic [SRAM_BITS-1:0] wdata;
    logic [SRAM_BITS-1:0] wmask;
    logic                 selected;

    assign selected = access_grant & (access_pair[PAIR_BITS-1:1] == s);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write  <= 1'b0;
      end else begin
        enable <= read_issue | write_issue | selected;
        write  <= write_issue | (selected & access_write);
      end
    end

    always_ff @(posedge core_clk) begin
      sram_address <= address;
    end

    for (genvar k = 0; k < SRAM_LANES; k++) begin : gen_slice
      if (SRAM_LANES * s + k < LANES) begin : gen_used
        assign wdata[COEF_BITS*k+:COEF_BITS] = lane_wdata[COEF_BITS*(SRAM_LANES*s+k)+:COEF_BITS];
        assign wmask[COEF_BITS*k+:COEF_BITS] = {COEF_BITS{lane_wmask[SRAM_LANES*s+k]}};
      end else begin : gen_unused
        assign wdata[COEF_BITS*k+:COEF_BITS] = '0;
        assign wmask[COEF_BITS*k+:COEF_BITS] = '0;
      end
    end

    mythen_sram u_sram (
      .clk   (core_clk),
      .enable(enable | (s == 0)),
      .write (write),
      .addr  (sram_address),
      .wdata (wdata),
      .wmask (wmask),
      .rdata (sram_rdata[SRAM_BITS*s+:SRAM_BITS])
    );
  end

  // Multiply and update each lane
  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic [COEF_BITS-1:0] coefficient;
    logic [COEF_BITS-1:0] updated;
    logic [COEF_BITS-1:0] wdata;
    logic                 wmask;

    // Capture read data straight from the macro pins
    always_ff @(posedge core_clk) begin
      coefficient <= sram_rdata[COEF_BITS*j+:COEF_BITS];
    end

    assign lane_coefficient[COEF_BITS*j+:COEF_BITS] = coefficient;

    leg_multiplier u_multiplier (
      .clk        (core_clk),
      .sample     (win_filter_q[TX_BITS*j+:TX_BITS]),
      .coefficient(coefficient[COEF_BITS-1:COEF_BITS-MUL_COEF_BITS]),
      .product    (products[PRODUCT_BITS*j+:PRODUCT_BITS])
    );

    leg_updater u_updater (
      .clk        (core_clk),
      .sample     (win_update_q[TX_BITS*j+:TX_BITS]),
      .sign       (pass_sign),
      .step       (pass_step),
      .coefficient(coefficient),
      .updated    (updated)
    );

    // Load write data and mask for a write-back or a coefficient write
    always_ff @(posedge core_clk) begin
      if (write_issue) begin
        wdata <= updated;
      end else begin
        wdata <= access_wdata[COEF_BITS*(j%2)+:COEF_BITS];
      end
      wmask <= write_issue | (access_pair == PAIR_BITS'(j / 2));
    end

    assign lane_wdata[COEF_BITS*j+:COEF_BITS] = wdata;
    assign lane_wmask[j] = wmask;
  end

  // Sum the lanes and accumulate the groups
  leg_adder_tree u_adder_tree (
    .clk       (core_clk),
    .products  (products),
    .accumulate(sum_valid),
    .first     (sum_first),
    .estimate  (estimate)
  );

  // Register the outputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      echo_valid <= 1'b0;
      coef_ack   <= 1'b0;
    end else begin
      echo_valid <= estimate_done;
      coef_ack   <= ack;
    end
  end

  always_ff @(posedge core_clk) begin
    echo_est <= estimate;
    if (ack) begin
      coef_rdata <= rdata;
    end
  end

  // Leave the scan chains to scan insertion
  assign scan_out = '0;

endmodule
