// ---------------------------------------------------------------------------
// matched_filter.sv : FM0 and Miller half-bit sums and bit decisions
// ---------------------------------------------------------------------------

module matched_filter
  import bsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic [3:0]             in_slot,
  input  logic                   in_negate,
  input  logic                   in_clear,
  input  logic                   in_half_end,
  input  logic                   in_bit_end,
  input  logic [24:0]            in_value,

  input  logic [1:0]             miller,

  output logic [SLOTS-1:0][63:0] bits
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  // ---------------------------------------------------------------------------
  // Half-bit sum
  // ---------------------------------------------------------------------------

  logic [31:0]           half_sum       [SLOTS];
  logic                  first_negative [SLOTS];
  logic [INDEX_BITS-1:0] index;
  logic [31:0]           base;
  logic [31:0]           term;
  logic [31:0]           total;
  logic                  decision;

  assign index = in_slot[INDEX_BITS-1:0];
  assign base  = in_clear ? 32'd0 : half_sum[index];

  // The subcarrier sign is applied as an inversion plus a carry into the sum.
  assign term     = 32'($signed(in_value)) ^ {32{in_negate}};
  assign total    = base + term + 32'(in_negate);
  assign decision = first_negative[index] ^ total[31] ^ (miller == 2'd0);

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        half_sum[s]       <= '0;
        first_negative[s] <= 1'b0;
        bits[s]           <= '0;
      end
    end else if (in_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_slot == 4'(s)) begin
          half_sum[s] <= total;
          if (in_half_end)
            first_negative[s] <= total[31];
          if (in_bit_end)
            bits[s] <= {bits[s][62:0], decision};
        end
      end
    end
  end

endmodule
