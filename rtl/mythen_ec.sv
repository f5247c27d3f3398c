// MYTHEN-EC top level

module mythen_ec
  import mythen_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,

  input  logic                       cnv_strobe,
  input  logic [TX_BITS-1:0]         cnv_tx,
  input  logic [RX_BITS-1:0]         cnv_rx0,
  input  logic [RX_BITS-1:0]         cnv_rx1,
  input  logic [RX_BITS-1:0]         cnv_rx2,
  input  logic [RX_BITS-1:0]         cnv_rx3,
  input  logic [2:0]                 cnv_phase,
  output logic [CLEAN_BITS-1:0]      cnv_clean0,
  output logic [CLEAN_BITS-1:0]      cnv_clean1,
  output logic [CLEAN_BITS-1:0]      cnv_clean2,
  output logic [CLEAN_BITS-1:0]      cnv_clean3,
  output logic                       cnv_valid,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int LEGS = 4;

  logic                                 rst_n;

  logic                                 strobe;
  logic [TX_BITS-1:0]                   tx;
  logic [LEGS-1:0][RX_BITS-1:0]         rx;
  logic [2:0]                           phase;
  logic [LEGS-1:0][CLEAN_BITS-1:0]      clean;
  logic [LEGS-1:0][CLEAN_BITS-1:0]      cnv_clean;
  logic [LEGS-1:0][1:0]                 sign;

  logic                                 accept;
  logic                                 start;
  logic                                 result;
  logic [TX_BITS-1:0]                   sample;
  logic [2:0]                           group;
  logic [3:0]                           pass_index;
  logic [3:0]                           result_index;
  logic [15:0]                          dropped;
  logic                                 dropped_clear;
  logic [HISTORY-1:0][TX_BITS-1:0]      history;

  logic [WINDOW_BITS-1:0]               win_filter;
  logic [WINDOW_BITS-1:0]               win_update;
  logic                                 seq_slot;
  logic                                 seq_start;
  logic [2:0]                           seq_phase;
  logic [LEGS-1:0]                      upd_enable;
  logic [LEGS-1:0][1:0]                 upd_sign;
  logic [LEGS-1:0][3:0]                 upd_step;
  logic [LEGS-1:0]                      coef_req;
  logic                                 coef_write;
  logic [8:0]                           coef_addr;
  logic [31:0]                          coef_wdata;
  logic [LEGS-1:0]                      coef_ack;
  logic [LEGS-1:0][31:0]                coef_rdata;
  logic [LEGS-1:0][EST_BITS-1:0]        echo_est;
  logic [LEGS-1:0]                      echo_valid;
  logic [LEGS-2:0][SCAN_CHAINS_LEG-1:0] leg_scan;

  logic                                 request;
  logic                                 request_tag;
  logic                                 held_write;
  logic [11:0]                          held_addr;
  logic [31:0]                          held_wdata;
  logic                                 ack;
  logic                                 ack_tag;
  logic [31:0]                          rdata;

  logic [LEGS-1:0]                      frozen;
  logic [LEGS-1:0]                      ctrl_write;
  logic [LEGS-1:0]                      step_write;
  logic [LEGS-1:0]                      status_write;
  logic [LEGS-1:0]                      refuse;
  logic [31:0]                          write_data;
  logic [LEGS-1:0][31:0]                ctrl_word;
  logic [LEGS-1:0][31:0]                step_word;
  logic [LEGS-1:0][31:0]                status_word;

  // Synchronize the core reset
  mythen_sync u_reset_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (rst_n)
  );

  // Converter interface
  ec_converter_port #(
    .LEGS(LEGS)
  ) u_converter (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .cnv_strobe (cnv_strobe),
    .cnv_tx     (cnv_tx),
    .cnv_rx     ({cnv_rx3, cnv_rx2, cnv_rx1, cnv_rx0}),
    .cnv_phase  (cnv_phase),
    .cnv_clean  (cnv_clean),
    .cnv_valid  (cnv_valid),
    .strobe     (strobe),
    .tx         (tx),
    .rx         (rx),
    .phase      (phase),
    .clean_valid(result),
    .clean      (clean)
  );

  assign cnv_clean0 = cnv_clean[0];
  assign cnv_clean1 = cnv_clean[1];
  assign cnv_clean2 = cnv_clean[2];
  assign cnv_clean3 = cnv_clean[3];

  // Pass control
  ec_pass_control u_pass (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .strobe       (strobe),
    .tx           (tx),
    .phase        (phase),
    .echo_valid   (echo_valid[0]),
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

  // Transmit history and window driver
  ec_history u_history (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .shift    (start),
    .sample   (sample),
    .history  (history)
  );

  ec_window u_window (
    .clk       (core_clk),
    .history   (history),
    .group     (group),
    .win_filter(win_filter),
    .win_update(win_update)
  );

  // Echo subtraction and step control per leg
  for (genvar k = 0; k < LEGS; k++) begin : g_leg
    ec_echo_subtract u_subtract (
      .clk          (core_clk),
      .echo_est     (echo_est[k]),
      .echo_valid   (echo_valid[k]),
      .rx_write     (accept),
      .rx_write_slot(pass_index[0]),
      .rx           (rx[k]),
      .rx_read_slot (result_index[0]),
      .clean        (clean[k]),
      .sign         (sign[k])
    );

    ec_leg_control u_control (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .start       (start),
      .ctrl_write  (ctrl_write[k]),
      .step_write  (step_write[k]),
      .status_write(status_write[k]),
      .write_data  (write_data),
      .refuse      (refuse[k]),
      .frozen      (frozen[k]),
      .upd_enable  (upd_enable[k]),
      .upd_step    (upd_step[k]),
      .ctrl_word   (ctrl_word[k]),
      .step_word   (step_word[k]),
      .status_word (status_word[k])
    );
  end

  // Error signs
  ec_sign_store #(
    .LEGS(LEGS)
  ) u_signs (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .start       (start),
    .pass_index  (pass_index),
    .phase       (seq_phase),
    .result      (result),
    .result_index(result_index),
    .sign        (sign),
    .upd_sign    (upd_sign)
  );

  // Register port
  ec_reg_bridge u_reg_bridge (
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
    .write      (held_write),
    .addr       (held_addr),
    .wdata      (held_wdata),
    .ack        (ack),
    .ack_tag    (ack_tag),
    .rdata      (rdata)
  );

  ec_reg_core #(
    .LEGS(LEGS)
  ) u_reg_core (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .request      (request),
    .request_tag  (request_tag),
    .write        (held_write),
    .addr         (held_addr),
    .wdata        (held_wdata),
    .ack          (ack),
    .ack_tag      (ack_tag),
    .rdata        (rdata),
    .dropped      (dropped),
    .dropped_clear(dropped_clear),
    .ctrl_word    (ctrl_word),
    .step_word    (step_word),
    .status_word  (status_word),
    .frozen       (frozen),
    .ctrl_write   (ctrl_write),
    .step_write   (step_write),
    .status_write (status_write),
    .refuse       (refuse),
    .write_data   (write_data),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata)
  );

  // Partitions, west to east
  // Scan chain k runs through chain k of u_leg0 to u_leg3.
  mythen_leg u_leg0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable[0]),
    .upd_sign   (upd_sign[0]),
    .upd_step   (upd_step[0]),
    .coef_req   (coef_req[0]),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[0]),
    .coef_rdata (coef_rdata[0]),
    .echo_est   (echo_est[0]),
    .echo_valid (echo_valid[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SCAN_CHAINS_LEG-1:0]),
    .scan_out   (leg_scan[0])
  );

  mythen_leg u_leg1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable[1]),
    .upd_sign   (upd_sign[1]),
    .upd_step   (upd_step[1]),
    .coef_req   (coef_req[1]),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[1]),
    .coef_rdata (coef_rdata[1]),
    .echo_est   (echo_est[1]),
    .echo_valid (echo_valid[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (leg_scan[0]),
    .scan_out   (leg_scan[1])
  );

  mythen_leg u_leg2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable[2]),
    .upd_sign   (upd_sign[2]),
    .upd_step   (upd_step[2]),
    .coef_req   (coef_req[2]),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[2]),
    .coef_rdata (coef_rdata[2]),
    .echo_est   (echo_est[2]),
    .echo_valid (echo_valid[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (leg_scan[1]),
    .scan_out   (leg_scan[2])
  );

  mythen_leg u_leg3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .win_filter (win_filter),
    .win_update (win_update),
    .seq_slot   (seq_slot),
    .seq_start  (seq_start),
    .seq_phase  (seq_phase),
    .upd_enable (upd_enable[3]),
    .upd_sign   (upd_sign[3]),
    .upd_step   (upd_step[3]),
    .coef_req   (coef_req[3]),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack[3]),
    .coef_rdata (coef_rdata[3]),
    .echo_est   (echo_est[3]),
    .echo_valid (echo_valid[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (leg_scan[2]),
    .scan_out   (scan_out[SCAN_CHAINS_LEG-1:0])
  );

  // Leave the register clock chain for scan insertion
  assign scan_out[SCAN_CHAINS_TOP-1] = 1'b0;

endmodule
