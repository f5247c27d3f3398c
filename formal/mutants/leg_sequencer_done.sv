// Pass sequencer, estimate done after the first group

module leg_sequencer
  import mythen_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot,
  input  logic       start,
  input  logic [2:0] phase,
  input  logic       adapt,
  input  logic [1:0] sign,
  input  logic [3:0] step,
  input  logic       access_request,
  input  logic [5:0] access_address,
  output logic       read_issue,
  output logic       write_issue,
  output logic       access_grant,
  output logic [5:0] address,
  output logic [1:0] pass_sign,
  output logic [3:0] pass_step,
  output logic       sum_valid,
  output logic       sum_first,
  output logic       estimate_done
);

  // stages from the read command to the accumulator input
  localparam int STAGES = 7;
  localparam logic [2:0] LAST_GROUP = 3'(GROUPS - 1);

  logic              reading;
  logic [2:0]        read_group;
  logic [2:0]        pass_phase;
  logic              pass_adapt;
  logic [2:0]        group;
  logic [2:0]        group_phase;
  logic              group_adapt;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic              issued_adapt;
  logic              fetched_adapt;
  logic              captured_adapt;
  logic [5:0]        issued_address;
  logic [5:0]        fetched_address;
  logic [5:0]        captured_address;

  // Issue reads on read-parity edges only
  // A start sampled with the wrong slot parity is ignored. Taking reads only
  // where seq_slot was sampled 0 keeps every write-back, three edges later, on
  // the other parity, so a read and a write never share an SRAM edge.
  assign read_issue = ~slot & (start | reading);
  assign group = start ? 3'd0 : read_group;
  assign group_phase = start ? phase : pass_phase;
  assign group_adapt = start ? adapt : pass_adapt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (read_issue) begin
      reading <= group != LAST_GROUP;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_group <= group + 3'd1;
    end
  end

  // Keep the pass parameters
  // A start 16 edges after the previous one replaces them on the same edge
  // that loads the operand of the last write-back, which still samples the
  // old values, so no copy per group is needed.
  always_ff @(posedge clk) begin
    if (read_issue & start) begin
      pass_phase <= phase;
      pass_adapt <= adapt;
      pass_sign  <= sign;
      pass_step  <= step;
    end
  end

  // Track each read through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      estimate_done <= 1'b0;
    end else begin
      stage_valid   <= {stage_valid[STAGES-2:0], read_issue};
      estimate_done <= stage_valid[STAGES-1] & stage_first[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_first      <= {stage_first[STAGES-2:0], group == 3'd0};
    stage_last       <= {stage_last[STAGES-2:0], group == LAST_GROUP};
    issued_adapt     <= group_adapt;
    fetched_adapt    <= issued_adapt;
    captured_adapt   <= fetched_adapt;
    issued_address   <= {group_phase, group};
    fetched_address  <= issued_address;
    captured_address <= fetched_address;
  end

  // Write back three edges after the read command
  assign write_issue = stage_valid[2] & captured_adapt;

  // Give free write-parity edges to coefficient access
  assign access_grant = slot & ~write_issue & access_request;

  // Select the SRAM address
  always_comb begin
    if (read_issue) begin
      address = {group_phase, group};
    end else if (write_issue) begin
      address = captured_address;
    end else begin
      address = access_address;
    end
  end

  // Time the accumulator
  assign sum_valid = stage_valid[STAGES-1];
  assign sum_first = stage_first[STAGES-1];

endmodule
