// ---------------------------------------------------------------------------
// decimator.sv : second-order CIC decimator, four slots time-shared
// ---------------------------------------------------------------------------

module decimator (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [1:0]  phase,

  input  logic        in_valid,
  input  logic [2:0]  in_index,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        out_valid,
  output logic [1:0]  out_position,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  import bsr_pkg::*;

  // The filter is held in an equivalent form with two sums per component.
  // Within the window of eight samples (index 0 to 7, the dump at 7) the
  // running sum adds (8 - index) times each sample on top of the second sum
  // of the window before, and the second sum adds index times each sample.
  // At the dump the running sum equals the integrator and comb result
  // exactly, with 78 state bits per slot instead of 160. The restart after a
  // dump waits for the next sample of the slot, so the dumped value stays in
  // the ring for the output register.
  typedef struct packed {
    logic [19:0] sum_i;
    logic [18:0] weighted_i;
    logic [19:0] sum_q;
    logic [18:0] weighted_q;
    logic        dumped;
  } filter_state_t;

  // ---------------------------------------------------------------------------
  // Window weights
  // ---------------------------------------------------------------------------

  // The sample of position p arrives in the cycle whose phase is p + 3.
  logic [3:0] remaining;
  logic       dump;

  assign remaining = 4'd8 - {1'b0, in_index};
  assign dump      = (in_index == 3'd7);

  // ---------------------------------------------------------------------------
  // Accumulation ring
  // ---------------------------------------------------------------------------

  // Entry 3 meets the arriving sample; entry 0 takes the result.
  filter_state_t      ring [4];
  filter_state_t      updated;
  logic [19:0]        base_sum_i;
  logic [19:0]        base_sum_q;
  logic [18:0]        base_weighted_i;
  logic [18:0]        base_weighted_q;
  logic [2:0]         fresh;
  logic signed [18:0] product_sum_i;
  logic signed [18:0] product_sum_q;
  logic signed [17:0] product_weighted_i;
  logic signed [17:0] product_weighted_q;

  assign base_sum_i      = ring[3].dumped ? 20'($signed(ring[3].weighted_i)) : ring[3].sum_i;
  assign base_sum_q      = ring[3].dumped ? 20'($signed(ring[3].weighted_q)) : ring[3].sum_q;
  assign base_weighted_i = ring[3].dumped ? 19'd0 : ring[3].weighted_i;
  assign base_weighted_q = ring[3].dumped ? 19'd0 : ring[3].weighted_q;

  assign product_sum_i      = $signed(in_i) * $signed({1'b0, remaining});
  assign product_sum_q      = $signed(in_q) * $signed({1'b0, remaining});
  assign product_weighted_i = $signed(in_i) * $signed({1'b0, in_index});
  assign product_weighted_q = $signed(in_q) * $signed({1'b0, in_index});

  always_comb begin
    updated = ring[3];
    if (in_valid) begin
      updated.sum_i      = base_sum_i + 20'(product_sum_i);
      updated.sum_q      = base_sum_q + 20'(product_sum_q);
      updated.weighted_i = base_weighted_i + 19'(product_weighted_i);
      updated.weighted_q = base_weighted_q + 19'(product_weighted_q);
      updated.dumped     = dump;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int entry = 0; entry < 4; entry++)
        ring[entry] <= '0;
      fresh <= '0;
    end else begin
      ring[0] <= updated;
      ring[1] <= ring[0];
      ring[2] <= ring[1];
      ring[3] <= ring[2];
      fresh   <= {fresh[1:0], in_valid & dump};
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // Loaded at the end of phases 2 and 0, the clk_core edges between two
  // clk_div2 edges, when entry 2 holds position 0 or 2 and entry 1 holds
  // position 1 or 3. The register then holds across the next clk_div2 edge,
  // which captures it, and never changes at an edge that the tracker shares.
  logic [19:0] dumped_i;
  logic [19:0] dumped_q;

  assign dumped_i = fresh[2] ? ring[2].sum_i : ring[1].sum_i;
  assign dumped_q = fresh[2] ? ring[2].sum_q : ring[1].sum_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid    <= 1'b0;
      out_position <= '0;
      out_i        <= '0;
      out_q        <= '0;
    end else if (!phase[0]) begin
      out_valid    <= fresh[2] | fresh[1];
      out_position <= {~phase[1], ~fresh[2]};
      out_i        <= 16'(clamp(32'($signed(dumped_i[19:2])), 16));
      out_q        <= 16'(clamp(32'($signed(dumped_q[19:2])), 16));
    end
  end

endmodule
