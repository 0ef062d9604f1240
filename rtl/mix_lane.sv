// ---------------------------------------------------------------------------
// mix_lane.sv : NCO, complex mixer and leakage subtraction
// ---------------------------------------------------------------------------

module mix_lane #(
  parameter int LANE = 0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic [1:0]       phase,

  input  logic             smp_valid,
  input  logic [2:0]       smp_count,
  input  logic [11:0]      held_i,
  input  logic [11:0]      held_q,

  input  logic [3:0][23:0] freq,
  input  logic [3:0][15:0] fcorr,
  input  logic [3:0][7:0]  lstep_i,
  input  logic [3:0][7:0]  lstep_q,
  input  logic [3:0][31:0] seed,
  input  logic [3:0][1:0]  seed_request,
  output logic [3:0][1:0]  seed_acknowledge,

  output logic             out_valid,
  output logic [2:0]       out_index,
  output logic [13:0]      out_i,
  output logic [13:0]      out_q,
  output logic [1:0][12:0] dump_leak_i,
  output logic [1:0][12:0] dump_leak_q
);

  import bsr_pkg::*;

  typedef struct packed {
    logic [23:0] phi;
    logic [16:0] leak_i;
    logic [16:0] leak_q;
  } lane_state_t;

  // ---------------------------------------------------------------------------
  // Slot state ring
  // ---------------------------------------------------------------------------

  // Entry 0 is stage 1 and holds the position given by phase. The state of a
  // position is updated once on its way from stage 1 to stage 2.
  lane_state_t     ring [4];
  lane_state_t     updated;
  logic [3:0]      position_active;
  logic [3:0][1:0] acknowledged;
  logic            take;
  logic            pending;
  logic [23:0]     step;
  logic [17:0]     leak_sum_i;
  logic [17:0]     leak_sum_q;

  for (genvar position = 0; position < 4; position++) begin : g_active
    assign position_active[position] = (4 * LANE + position < SLOTS);
  end

  assign take    = smp_valid & position_active[phase];
  assign pending = (seed_request[phase] != acknowledged[phase]);
  assign step    = freq[phase] + 24'($signed(fcorr[phase]));

  assign leak_sum_i = 18'($signed(ring[0].leak_i)) + 18'($signed(lstep_i[phase]));
  assign leak_sum_q = 18'($signed(ring[0].leak_q)) + 18'($signed(lstep_q[phase]));

  always_comb begin
    updated = ring[0];
    if (take && pending) begin
      updated.phi    = {seed[phase][11:0], 12'd0};
      updated.leak_i = {{3{seed[phase][21]}}, seed[phase][21:12], 4'd0};
      updated.leak_q = {{3{seed[phase][31]}}, seed[phase][31:22], 4'd0};
    end else if (take) begin
      updated.phi    = ring[0].phi + step;
      updated.leak_i = 17'(clamp(32'($signed(leak_sum_i)), 17));
      updated.leak_q = 17'(clamp(32'($signed(leak_sum_q)), 17));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int entry = 0; entry < 4; entry++)
        ring[entry] <= '0;
    end else begin
      ring[1] <= updated;
      ring[2] <= ring[1];
      ring[3] <= ring[2];
      ring[0] <= ring[3];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      acknowledged <= '0;
    else if (take && pending)
      acknowledged[phase] <= seed_request[phase];
  end

  // The tracker reads a copy that is loaded only at the clk_core edges
  // between two clk_div2 edges, so it never changes at an edge it shares
  // with the tracker.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      seed_acknowledge <= '0;
    else if (!phase[0])
      seed_acknowledge <= acknowledged;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: sine and cosine lookup
  // ---------------------------------------------------------------------------

  logic [7:0]         sine_index;
  logic [7:0]         cosine_index;
  logic [10:0]        sine_magnitude;
  logic [10:0]        cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  assign sine_index      = ring[0].phi[22] ? ~ring[0].phi[21:14] : ring[0].phi[21:14];
  assign cosine_index    = ~sine_index;
  assign sine_negative   = ring[0].phi[23];
  assign cosine_negative = ring[0].phi[23] ^ ring[0].phi[22];

  sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_magnitude)
  );

  sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  assign sine   = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  // Window index of the sample in the decimation period of the slot, 7 at
  // the dump
  logic [2:0] dump_phase;

  always_comb begin
    case (phase)
      2'd0    : dump_phase = decimation_phase(LANE, 0);
      2'd1    : dump_phase = decimation_phase(LANE, 1);
      2'd2    : dump_phase = decimation_phase(LANE, 2);
      default : dump_phase = decimation_phase(LANE, 3);
    endcase
  end

  // Leakage estimate subtracted from the dump sample of each position, for
  // the tracker's phase detector. Consecutive dumps of a lane alternate in
  // position parity, so a register per parity holds each estimate for at
  // least eight cycles, and the tracker captures the output seven or eight
  // cycles after the dump sample leaves stage 1.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dump_leak_i <= '0;
      dump_leak_q <= '0;
    end else if (take && (smp_count == dump_phase)) begin
      dump_leak_i[phase[0]] <= ring[0].leak_i[16:4];
      dump_leak_q[phase[0]] <= ring[0].leak_q[16:4];
    end
  end

  // The conditioned sample is registered once for all lanes, so stage 2 reads
  // it from held_i and held_q.
  logic               stage2_valid;
  logic [2:0]         stage2_index;
  logic signed [11:0] stage2_i;
  logic signed [11:0] stage2_q;
  logic signed [11:0] stage2_sine;
  logic signed [11:0] stage2_cosine;
  logic signed [12:0] stage2_leak_i;
  logic signed [12:0] stage2_leak_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage2_valid  <= 1'b0;
      stage2_index  <= '0;
      stage2_sine   <= '0;
      stage2_cosine <= '0;
      stage2_leak_i <= '0;
      stage2_leak_q <= '0;
    end else begin
      stage2_valid  <= take;
      stage2_index  <= smp_count - dump_phase - 3'd1;
      stage2_sine   <= sine;
      stage2_cosine <= cosine;
      stage2_leak_i <= ring[0].leak_i[16:4];
      stage2_leak_q <= ring[0].leak_q[16:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: partial products
  // ---------------------------------------------------------------------------

  // Each product is split at bit 6 of the sine or cosine. The high halves
  // carry the leakage estimate, already aligned to bit 11 of the full sum.
  logic signed [5:0]  sine_high;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  sine_low;
  logic signed [6:0]  cosine_low;
  logic signed [19:0] high_i;
  logic signed [19:0] high_q;
  logic signed [18:0] low_i;
  logic signed [18:0] low_q;

  assign stage2_i    = held_i;
  assign stage2_q    = held_q;
  assign sine_high   = stage2_sine[11:6];
  assign cosine_high = stage2_cosine[11:6];
  assign sine_low    = $signed({1'b0, stage2_sine[5:0]});
  assign cosine_low  = $signed({1'b0, stage2_cosine[5:0]});

  assign high_i = stage2_i * cosine_high + stage2_q * sine_high - (20'(stage2_leak_i) <<< 5);
  assign high_q = stage2_q * cosine_high - stage2_i * sine_high - (20'(stage2_leak_q) <<< 5);
  assign low_i  = stage2_i * cosine_low + stage2_q * sine_low;
  assign low_q  = stage2_q * cosine_low - stage2_i * sine_low;

  logic               stage3_valid;
  logic [2:0]         stage3_index;
  logic signed [19:0] stage3_high_i;
  logic signed [19:0] stage3_high_q;
  logic signed [18:0] stage3_low_i;
  logic signed [18:0] stage3_low_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage3_valid  <= 1'b0;
      stage3_index  <= '0;
      stage3_high_i <= '0;
      stage3_high_q <= '0;
      stage3_low_i  <= '0;
      stage3_low_q  <= '0;
    end else begin
      stage3_valid  <= stage2_valid;
      stage3_index  <= stage2_index;
      stage3_high_i <= high_i;
      stage3_high_q <= high_q;
      stage3_low_i  <= low_i;
      stage3_low_q  <= low_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: final sum and saturation
  // ---------------------------------------------------------------------------

  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  assign sum_i = (26'(stage3_high_i) <<< 6) + 26'(stage3_low_i);
  assign sum_q = (26'(stage3_high_q) <<< 6) + 26'(stage3_low_q);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= stage3_valid;
      out_index <= stage3_index;
      out_i     <= 14'(clamp(32'($signed(sum_i[25:11])), 14));
      out_q     <= 14'(clamp(32'($signed(sum_q[25:11])), 14));
    end
  end

endmodule
