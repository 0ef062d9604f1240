// ---------------------------------------------------------------------------
// carrier_tracker.sv : slot gain, carrier loop and leakage step
// ---------------------------------------------------------------------------

module carrier_tracker
  import bsr_pkg::*;
(
  input  logic                   clk_div2,
  input  logic                   rst_div2_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       dec_valid,
  input  logic [LANES-1:0][1:0]  dec_position,
  input  logic [LANES-1:0][15:0] dec_i,
  input  logic [LANES-1:0][15:0] dec_q,
  input  logic [LANES-1:0][1:0][12:0] dump_leak_i,
  input  logic [LANES-1:0][1:0][12:0] dump_leak_q,

  input  logic                   track_en,
  input  logic                   leak_en,
  input  logic [3:0]             ki,
  input  logic [3:0]             kp,
  input  logic [3:0]             lshift,

  input  logic                   load_valid,
  input  logic [3:0]             load_slot,
  input  logic [41:0]            load_entry,

  output logic [SLOTS-1:0][15:0] fcorr,
  output logic [SLOTS-1:0][7:0]  lstep_i,
  output logic [SLOTS-1:0][7:0]  lstep_q,
  output logic [SLOTS-1:0][31:0] seed,
  output logic [SLOTS-1:0][1:0]  seed_request,
  input  logic [SLOTS-1:0][1:0]  seed_acknowledge,

  output logic                   write_valid,
  output logic [3:0]             write_slot,
  output logic [19:0]            write_sample,

  output logic                   out_valid,
  output logic [3:0]             out_slot,
  output logic [15:0]            out_i,
  output logic [15:0]            out_q
);

  // ---------------------------------------------------------------------------
  // Decimator capture
  // ---------------------------------------------------------------------------

  // At most one lane presents an output at each clk_div2 edge.
  logic        capture_valid;
  logic [3:0]  capture_slot;
  logic [15:0] capture_i;
  logic [15:0] capture_q;
  logic [12:0] capture_leak_i;
  logic [12:0] capture_leak_q;

  always_comb begin
    capture_valid  = 1'b0;
    capture_slot   = '0;
    capture_i      = '0;
    capture_q      = '0;
    capture_leak_i = '0;
    capture_leak_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      capture_valid  = capture_valid | dec_valid[lane];
      capture_slot   = capture_slot | ({4{dec_valid[lane]}} & 4'(4 * lane + int'(dec_position[lane])));
      capture_i      = capture_i | ({16{dec_valid[lane]}} & dec_i[lane]);
      capture_q      = capture_q | ({16{dec_valid[lane]}} & dec_q[lane]);
      capture_leak_i = capture_leak_i | ({13{dec_valid[lane]}} & dump_leak_i[lane][dec_position[lane][0]]);
      capture_leak_q = capture_leak_q | ({13{dec_valid[lane]}} & dump_leak_q[lane][dec_position[lane][0]]);
    end
  end

  logic               z_valid;
  logic [3:0]         z_slot;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [12:0] z_leak_i;
  logic signed [12:0] z_leak_q;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      z_valid  <= 1'b0;
      z_slot   <= '0;
      z_i      <= '0;
      z_q      <= '0;
      z_leak_i <= '0;
      z_leak_q <= '0;
    end else begin
      z_valid  <= capture_valid;
      z_slot   <= capture_slot;
      z_i      <= capture_i;
      z_q      <= capture_q;
      z_leak_i <= capture_leak_i;
      z_leak_q <= capture_leak_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain and leakage step
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][9:0] gain;
  logic [15:0][9:0]      gain_table;
  logic [9:0]            slot_gain;
  logic signed [26:0]    product_i;
  logic signed [26:0]    product_q;
  logic signed [15:0]    scaled_i;
  logic signed [15:0]    scaled_q;
  logic signed [15:0]    shifted_i;
  logic signed [15:0]    shifted_q;

  // Tables are widened to 16 entries so that every slot number reads a value
  assign gain_table = (16 * 10)'(gain);
  assign slot_gain  = gain_table[z_slot];
  assign product_i  = z_i * $signed({1'b0, slot_gain});
  assign product_q  = z_q * $signed({1'b0, slot_gain});
  assign scaled_i   = 16'(clamp(32'(product_i >>> 9), 16));
  assign scaled_q   = 16'(clamp(32'(product_q >>> 9), 16));
  assign shifted_i  = z_i >>> lshift;
  assign shifted_q  = z_q >>> lshift;

  // The phase detector reads the carrier as it was before the lane subtracted
  // the leakage estimate, since the canceller drives z itself to zero. z is
  // 16 times the mixer output, so the estimate adds back at bit 4.
  logic signed [17:0] carrier_i;
  logic signed [17:0] carrier_q;
  logic signed [15:0] detected_q;

  assign carrier_i  = 18'(z_i) + (18'(z_leak_i) <<< 4);
  assign carrier_q  = 18'(z_q) + (18'(z_leak_q) <<< 4);
  assign detected_q = 16'(clamp(32'(carrier_q), 16));

  // Preamble sample, written to the buffer at the edge that loads v
  assign write_valid  = z_valid;
  assign write_slot   = z_slot;
  assign write_sample = {10'(clamp(32'(scaled_q >>> 6), 10)), 10'(clamp(32'(scaled_i >>> 6), 10))};

  logic               v_valid;
  logic [3:0]         v_slot;
  logic signed [15:0] v_i;
  logic signed [15:0] v_q;
  logic [7:0]         v_lstep_i;
  logic [7:0]         v_lstep_q;
  logic               v_carrier_negative;
  logic signed [15:0] v_detected_q;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      v_valid            <= 1'b0;
      v_slot             <= '0;
      v_i                <= '0;
      v_q                <= '0;
      v_lstep_i          <= '0;
      v_lstep_q          <= '0;
      v_carrier_negative <= 1'b0;
      v_detected_q       <= '0;
    end else begin
      v_valid            <= z_valid;
      v_slot             <= z_slot;
      v_i                <= scaled_i;
      v_q                <= scaled_q;
      v_lstep_i          <= 8'(clamp(32'(shifted_i), 8));
      v_lstep_q          <= 8'(clamp(32'(shifted_q), 8));
      v_carrier_negative <= carrier_i[17];
      v_detected_q       <= detected_q;
    end
  end

  assign out_valid = v_valid;
  assign out_slot  = v_slot;
  assign out_i     = v_i;
  assign out_q     = v_q;

  // ---------------------------------------------------------------------------
  // Phase detector and loop filter
  // ---------------------------------------------------------------------------

  logic signed [16:0] error;

  assign error = v_carrier_negative ? -17'(v_detected_q) : 17'(v_detected_q);

  logic               w_valid;
  logic [3:0]         w_slot;
  logic signed [16:0] w_integral;
  logic signed [16:0] w_proportional;
  logic [7:0]         w_lstep_i;
  logic [7:0]         w_lstep_q;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      w_valid        <= 1'b0;
      w_slot         <= '0;
      w_integral     <= '0;
      w_proportional <= '0;
      w_lstep_i      <= '0;
      w_lstep_q      <= '0;
    end else begin
      w_valid        <= v_valid;
      w_slot         <= v_slot;
      w_integral     <= error >>> ki;
      w_proportional <= error >>> kp;
      w_lstep_i      <= v_lstep_i;
      w_lstep_q      <= v_lstep_q;
    end
  end

  logic [SLOTS-1:0][19:0] integrator;
  logic [15:0][19:0]      integrator_table;
  logic signed [20:0]     integrator_sum;
  logic signed [19:0]     integrator_next;
  logic signed [17:0]     correction_sum;
  logic [15:0]            correction_next;

  assign integrator_table = (16 * 20)'(integrator);
  assign integrator_sum   = 21'($signed(integrator_table[w_slot])) + 21'(w_integral);
  assign integrator_next  = 20'(clamp(32'(integrator_sum), 20));
  assign correction_sum   = 18'(integrator_next >>> 4) + 18'(w_proportional);
  assign correction_next  = 16'(clamp(32'(correction_sum), 16));

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------

  // Each slot has two gated banks: the loop bank, written with every output of
  // the slot, and the seed bank, written only by a seed load. A seed load wins
  // over an output of the same slot in the same cycle.
  logic [SLOTS-1:0] load_hit;
  logic [SLOTS-1:0] output_hit;
  logic [SLOTS-1:0] loop_clock;
  logic [SLOTS-1:0] seed_clock;
  logic             in_reset;

  // Both gates stay open in reset so that the banks are cleared at a clock
  // edge as well, which a simulator needs when the reset is low from time zero.
  assign in_reset = !rst_div2_n;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    assign load_hit[slot]   = load_valid && (load_slot == 4'(slot));
    assign output_hit[slot] = w_valid && (w_slot == 4'(slot));

    clock_gate u_loop_gate (
      .clk         (clk_div2),
      .enable      (load_hit[slot] | output_hit[slot] | in_reset),
      .test_enable (scan_en),
      .gclk        (loop_clock[slot])
    );

    clock_gate u_seed_gate (
      .clk         (clk_div2),
      .enable      (load_hit[slot] | in_reset),
      .test_enable (scan_en),
      .gclk        (seed_clock[slot])
    );

    // Loop bank
    logic [19:0] slot_integrator;
    logic [15:0] slot_fcorr;
    logic [7:0]  slot_lstep_i;
    logic [7:0]  slot_lstep_q;

    always_ff @(posedge loop_clock[slot] or negedge rst_div2_n) begin
      if (!rst_div2_n) begin
        slot_integrator <= '0;
        slot_fcorr      <= '0;
        slot_lstep_i    <= '0;
        slot_lstep_q    <= '0;
      end else if (load_hit[slot]) begin
        slot_integrator <= '0;
        slot_fcorr      <= '0;
        slot_lstep_i    <= '0;
        slot_lstep_q    <= '0;
      end else begin
        if (track_en)
          slot_integrator <= integrator_next;
        slot_fcorr   <= track_en ? correction_next : 16'd0;
        slot_lstep_i <= leak_en ? w_lstep_i : 8'd0;
        slot_lstep_q <= leak_en ? w_lstep_q : 8'd0;
      end
    end

    assign integrator[slot] = slot_integrator;
    assign fcorr[slot]      = slot_fcorr;
    assign lstep_i[slot]    = slot_lstep_i;
    assign lstep_q[slot]    = slot_lstep_q;

    // Seed bank
    logic [9:0]  slot_gain_register;
    logic [31:0] slot_seed;

    always_ff @(posedge seed_clock[slot] or negedge rst_div2_n) begin
      if (!rst_div2_n) begin
        slot_gain_register <= 10'd512;
        slot_seed          <= '0;
      end else begin
        slot_gain_register <= load_entry[21:12];
        slot_seed          <= {load_entry[41:22], load_entry[11:0]};
      end
    end

    assign gain[slot] = slot_gain_register;
    assign seed[slot] = slot_seed;

    // A load is pending while the request count differs from the lane's
    // acknowledge, which copies the count when the lane takes the seed. A
    // load that replaces a pending one sets the count two ahead, so that it
    // stays pending even if the lane takes the old seed at the same edge.
    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
      if (!rst_div2_n)
        seed_request[slot] <= '0;
      else if (load_hit[slot])
        seed_request[slot] <= seed_acknowledge[slot] + ((seed_request[slot] != seed_acknowledge[slot]) ? 2'd2 : 2'd1);
    end

  end

endmodule
