// ---------------------------------------------------------------------------
// combiner.sv : four-antenna reply detection, combining and decoding
// ---------------------------------------------------------------------------

module combiner
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [3:0]  slot_valid,
  input  logic [15:0] slot_id,
  input  logic [63:0] slot_i,
  input  logic [63:0] slot_q,

  input  logic [3:0]  pre_valid,
  input  logic [3:0]  pre_last,
  input  logic [15:0] pre_id,
  input  logic [39:0] pre_i,
  input  logic [39:0] pre_q,
  output logic        pre_req,
  output logic [3:0]  pre_slot,

  input  logic        det_en,
  input  logic [1:0]  miller,
  input  logic [1:0]  chip,
  input  logic [3:0]  weight_shift,
  input  logic [15:0] det_threshold,
  input  logic [19:0] valid_threshold,
  input  logic [4:0]  reply_bits,
  input  logic [15:0] preamble,

  input  logic [23:0] time_base,

  output logic        align_error,
  output logic        sample_tick,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [3:0]  rec_slot,
  output logic [4:0]  rec_nibbles,
  output logic [23:0] rec_time,
  output logic [63:0] rec_bits,
  output logic [31:0] rec_phase,
  output logic [63:0] rec_mag
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------

  // The domain reset is registered once more inside the combiner, so that
  // its own registers take their release from a flop placed among them
  // rather than from the end of the chip-wide reset net. The combiner leaves
  // reset one clock cycle after the other clk_div2 registers.
  logic release_q;
  logic local_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_q <= 1'b0;
    else
      release_q <= 1'b1;
  end

  reset_mux u_reset_bypass (
    .rst_func_n (release_q),
    .rst_test_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (local_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Antenna agreement
  // ---------------------------------------------------------------------------

  logic slot_mismatch;
  logic replay_mismatch;

  assign slot_mismatch   = (slot_valid != {4{slot_valid[0]}})
                        || (slot_valid[0] && ((slot_id[7:4] != slot_id[3:0])
                                           || (slot_id[11:8] != slot_id[3:0])
                                           || (slot_id[15:12] != slot_id[3:0])));
  assign replay_mismatch = (pre_valid != {4{pre_valid[0]}})
                        || (pre_valid[0] && ((pre_last != {4{pre_last[0]}})
                                          || (pre_id[7:4] != pre_id[3:0])
                                          || (pre_id[11:8] != pre_id[3:0])
                                          || (pre_id[15:12] != pre_id[3:0])));

  // ---------------------------------------------------------------------------
  // Replayed or live sample
  // ---------------------------------------------------------------------------

  // Antenna 0 stands for all four. A replayed sample comes with a live one
  // only when the live one belongs to a held slot, whose replay carries it
  // again, so the replayed sample is taken.
  logic replay_take;
  logic live_take;

  assign replay_take = pre_valid[0];
  assign live_take   = slot_valid[0] && !replay_take;

  // ---------------------------------------------------------------------------
  // Preamble samples and energy
  // ---------------------------------------------------------------------------

  // A slot output v becomes b = v >>> 6, which always fits 10 bits.
  logic [39:0] sample_i;
  logic [39:0] sample_q;
  logic [18:0] energy;
  logic        detect;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      sample_i[10*a +: 10] = replay_take ? pre_i[10*a +: 10] : slot_i[16*a + 6 +: 10];
      sample_q[10*a +: 10] = replay_take ? pre_q[10*a +: 10] : slot_q[16*a + 6 +: 10];
    end
  end

  always_comb begin
    energy = '0;
    for (int a = 0; a < 4; a++)
      energy = energy
             + 19'(slot_i[16*a +: 16] ^ {16{slot_i[16*a + 15]}}) + 19'(slot_i[16*a + 15])
             + 19'(slot_q[16*a +: 16] ^ {16{slot_q[16*a + 15]}}) + 19'(slot_q[16*a + 15]);
  end

  assign detect = energy > {3'b000, det_threshold};

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic        in_replayed;
  logic        in_last;
  logic [3:0]  in_slot;
  logic        in_detect;
  logic [39:0] in_sample_i;
  logic [39:0] in_sample_q;
  logic [23:0] in_time;

  always_ff @(posedge clk or negedge local_rst_n) begin
    if (!local_rst_n) begin
      in_valid    <= 1'b0;
      in_replayed <= 1'b0;
      in_last     <= 1'b0;
      in_slot     <= '0;
      in_detect   <= 1'b0;
      in_sample_i <= '0;
      in_sample_q <= '0;
      in_time     <= '0;
      align_error <= 1'b0;
      sample_tick <= 1'b0;
    end else begin
      in_valid    <= replay_take || live_take;
      align_error <= slot_mismatch || replay_mismatch;
      sample_tick <= slot_valid[0];
      if (replay_take || live_take) begin
        in_replayed <= replay_take;
        in_last     <= pre_last[0];
        in_slot     <= replay_take ? pre_id[3:0] : slot_id[3:0];
        in_detect   <= detect;
        in_sample_i <= sample_i;
        in_sample_q <= sample_q;
        in_time     <= time_base;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reply length
  // ---------------------------------------------------------------------------

  // REPLY_BITS counts nibbles, and 0 or anything above 16 gives 64 bits.
  logic [5:0] last_bit;

  logic [3:0] last_nibble;

  assign last_nibble = reply_bits[3:0] - 4'd1;
  assign last_bit    = (reply_bits > 5'd16) ? 6'd63 : {last_nibble, 2'b11};

  // ---------------------------------------------------------------------------
  // Slot state, combining, decoding and records
  // ---------------------------------------------------------------------------

  logic                    decode_valid;
  logic [3:0]              decode_slot;
  logic                    decode_negate;
  logic                    decode_clear;
  logic                    decode_half_end;
  logic                    decode_bit_end;
  logic [39:0]             decode_sample_i;
  logic [39:0]             decode_sample_q;
  logic [39:0]             decode_weight_i;
  logic [39:0]             decode_weight_q;
  logic                    finish_valid;
  logic [3:0]              finish_slot;
  logic [5:0]              finish_last_bit;
  logic [SLOTS-1:0][119:0] correlation;
  logic [SLOTS-1:0][23:0]  stamp;
  logic [SLOTS-1:0]        record_pending;

  slot_control u_slot_control (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .in_valid        (in_valid),
    .in_replayed     (in_replayed),
    .in_last         (in_last),
    .in_slot         (in_slot),
    .in_detect       (in_detect),
    .in_sample_i     (in_sample_i),
    .in_sample_q     (in_sample_q),
    .in_time         (in_time),
    .det_en          (det_en),
    .miller          (miller),
    .chip            (chip),
    .weight_shift    (weight_shift),
    .valid_threshold (valid_threshold),
    .last_bit        (last_bit),
    .preamble        (preamble),
    .record_pending  (record_pending),
    .pre_req         (pre_req),
    .pre_slot        (pre_slot),
    .decode_valid    (decode_valid),
    .decode_slot     (decode_slot),
    .decode_negate   (decode_negate),
    .decode_clear    (decode_clear),
    .decode_half_end (decode_half_end),
    .decode_bit_end  (decode_bit_end),
    .decode_sample_i (decode_sample_i),
    .decode_sample_q (decode_sample_q),
    .decode_weight_i (decode_weight_i),
    .decode_weight_q (decode_weight_q),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_last_bit (finish_last_bit),
    .correlation     (correlation),
    .stamp           (stamp)
  );

  logic        sum_valid;
  logic [3:0]  sum_slot;
  logic        sum_negate;
  logic        sum_clear;
  logic        sum_half_end;
  logic        sum_bit_end;
  logic [24:0] sum_value;

  weighted_sum u_weighted_sum (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .in_valid     (decode_valid),
    .in_slot      (decode_slot),
    .in_negate    (decode_negate),
    .in_clear     (decode_clear),
    .in_half_end  (decode_half_end),
    .in_bit_end   (decode_bit_end),
    .in_sample_i  (decode_sample_i),
    .in_sample_q  (decode_sample_q),
    .in_weight_i  (decode_weight_i),
    .in_weight_q  (decode_weight_q),
    .out_valid    (sum_valid),
    .out_slot     (sum_slot),
    .out_negate   (sum_negate),
    .out_clear    (sum_clear),
    .out_half_end (sum_half_end),
    .out_bit_end  (sum_bit_end),
    .out_value    (sum_value)
  );

  logic [SLOTS-1:0][63:0] bits;

  matched_filter u_matched_filter (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .in_valid    (sum_valid),
    .in_slot     (sum_slot),
    .in_negate   (sum_negate),
    .in_clear    (sum_clear),
    .in_half_end (sum_half_end),
    .in_bit_end  (sum_bit_end),
    .in_value    (sum_value),
    .miller      (miller),
    .bits        (bits)
  );

  record_build u_record_build (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .finish_valid    (finish_valid),
    .finish_slot     (finish_slot),
    .finish_last_bit (finish_last_bit),
    .correlation     (correlation),
    .stamp           (stamp),
    .bits            (bits),
    .record_pending  (record_pending),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_slot        (rec_slot),
    .rec_nibbles     (rec_nibbles),
    .rec_time        (rec_time),
    .rec_bits        (rec_bits),
    .rec_phase       (rec_phase),
    .rec_mag         (rec_mag)
  );

endmodule
