// Error sign store, tag bit 1 of entry 15 inverted at Q

module ec_sign_store #(
  parameter int LEGS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic [3:0]           pass_index,
  input  logic [2:0]           phase,

  input  logic                 result,
  input  logic [3:0]           result_index,
  input  logic [LEGS-1:0][1:0] sign,

  output logic [LEGS-1:0][1:0] upd_sign
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0][2:0]            tag;
  logic [DEPTH-1:0][2:0]            tag_view;
  logic [DEPTH-1:0][LEGS-1:0][1:0]  stored;
  logic                             match;
  logic [LEGS-1:0][1:0]             sign_hold;
  logic [3:0]                       write_index;
  logic                             write_pending;

  // Find strobe n-16 in the entry of pass n
  // Entries are indexed by strobe number modulo 16, so pass n reads the sign
  // of strobe n-16 from the entry that its own result overwrites later.
  assign match = valid[pass_index] && (tag_view[pass_index] == phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_sign <= '0;
    end else if (start) begin
      upd_sign <= match ? stored[pass_index] : '0;
    end
  end

  // Tag the entry with the phase of the starting pass
  assign tag_view = tag ^ {1'b0, 1'b1, {(DEPTH * 3 - 2){1'b0}}};

  always_ff @(posedge clk) begin
    tag <= tag_view;
    if (start) begin
      tag[pass_index] <= phase;
    end
  end

  // Store each result's signs
  // The signs are registered once before the write, which keeps the adder
  // and the zero test of the subtraction off the entry write path.
  always_ff @(posedge clk) begin
    if (result) begin
      sign_hold <= sign;
      write_index <= result_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      stored[write_index] <= sign_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (write_pending) begin
      valid[write_index] <= 1'b1;
    end
  end

endmodule
