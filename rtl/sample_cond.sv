// ---------------------------------------------------------------------------
// sample_cond.sv : DC removal and I/Q imbalance correction
// ---------------------------------------------------------------------------

module sample_cond (
  input  logic        clk_div4,
  input  logic        rst_div4_n,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,

  input  logic [11:0] iq_gain,
  input  logic [11:0] iq_phase,

  output logic        out_valid,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [2:0]  out_count,
  output logic [31:0] sample_count
);

  import bsr_pkg::*;

  // ---------------------------------------------------------------------------
  // Stage 1: DC removal
  // ---------------------------------------------------------------------------

  logic        [19:0] dc_i;
  logic        [19:0] dc_q;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [19:0] error_i;
  logic signed [19:0] error_q;
  logic               stage1_valid;
  logic signed [11:0] stage1_i;
  logic signed [11:0] stage1_q;
  logic        [2:0]  stage1_count;

  assign difference_i = 13'($signed(in_i)) - 13'($signed(dc_i[19:8]));
  assign difference_q = 13'($signed(in_q)) - 13'($signed(dc_q[19:8]));

  // The difference stays inside 12 bits for every input, so bit 12 is dropped.
  assign error_i = 20'($signed(difference_i[11:0]));
  assign error_q = 20'($signed(difference_q[11:0]));

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      dc_i         <= '0;
      dc_q         <= '0;
      sample_count <= '0;
    end else if (in_valid) begin
      dc_i         <= dc_i + error_i;
      dc_q         <= dc_q + error_q;
      sample_count <= sample_count + 32'd1;
    end
  end

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      stage1_valid <= 1'b0;
      stage1_i     <= '0;
      stage1_q     <= '0;
      stage1_count <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_i     <= difference_i[11:0];
      stage1_q     <= difference_q[11:0];
      stage1_count <= sample_count[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: I/Q correction
  // ---------------------------------------------------------------------------

  logic signed [24:0] product_gain;
  logic signed [23:0] product_phase;
  logic signed [25:0] corrected;

  assign product_gain  = stage1_q * $signed({1'b0, iq_gain});
  assign product_phase = stage1_i * $signed(iq_phase);
  assign corrected     = 26'(product_gain) + 26'(product_phase);

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
      out_count <= '0;
    end else begin
      out_valid <= stage1_valid;
      out_i     <= stage1_i;
      out_q     <= 12'(clamp(32'($signed(corrected[25:10])), 12));
      out_count <= stage1_count;
    end
  end

endmodule
