// ---------------------------------------------------------------------------
// weighted_sum.sv : four-antenna sum under the complex weights
// ---------------------------------------------------------------------------

module weighted_sum
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [3:0]  in_slot,
  input  logic        in_negate,
  input  logic        in_clear,
  input  logic        in_half_end,
  input  logic        in_bit_end,
  input  logic [39:0] in_sample_i,
  input  logic [39:0] in_sample_q,
  input  logic [39:0] in_weight_i,
  input  logic [39:0] in_weight_q,

  output logic        out_valid,
  output logic [3:0]  out_slot,
  output logic        out_negate,
  output logic        out_clear,
  output logic        out_half_end,
  output logic        out_bit_end,
  output logic [24:0] out_value
);

  // ---------------------------------------------------------------------------
  // Real part of conj(w) b over the four antennas
  // ---------------------------------------------------------------------------

  logic signed [24:0] value;

  always_comb begin
    value = '0;
    for (int a = 0; a < 4; a++)
      value = value
            + 25'($signed(in_weight_i[10*a +: 10]) * $signed(in_sample_i[10*a +: 10]))
            + 25'($signed(in_weight_q[10*a +: 10]) * $signed(in_sample_q[10*a +: 10]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_slot     <= '0;
      out_negate   <= 1'b0;
      out_clear    <= 1'b0;
      out_half_end <= 1'b0;
      out_bit_end  <= 1'b0;
      out_value    <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_slot     <= in_slot;
        out_negate   <= in_negate;
        out_clear    <= in_clear;
        out_half_end <= in_half_end;
        out_bit_end  <= in_bit_end;
        out_value    <= value;
      end
    end
  end

endmodule
