// ---------------------------------------------------------------------------
// slot_control.sv : per-slot reply state, correlation and weights
// ---------------------------------------------------------------------------

module slot_control
  import bsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    in_valid,
  input  logic                    in_replayed,
  input  logic                    in_last,
  input  logic [3:0]              in_slot,
  input  logic                    in_detect,
  input  logic [39:0]             in_sample_i,
  input  logic [39:0]             in_sample_q,
  input  logic [23:0]             in_time,

  input  logic                    det_en,
  input  logic [1:0]              miller,
  input  logic [1:0]              chip,
  input  logic [3:0]              weight_shift,
  input  logic [19:0]             valid_threshold,
  input  logic [5:0]              last_bit,
  input  logic [15:0]             preamble,
  input  logic [SLOTS-1:0]        record_pending,

  output logic                    pre_req,
  output logic [3:0]              pre_slot,

  output logic                    decode_valid,
  output logic [3:0]              decode_slot,
  output logic                    decode_negate,
  output logic                    decode_clear,
  output logic                    decode_half_end,
  output logic                    decode_bit_end,
  output logic [39:0]             decode_sample_i,
  output logic [39:0]             decode_sample_q,
  output logic [39:0]             decode_weight_i,
  output logic [39:0]             decode_weight_q,

  output logic                    finish_valid,
  output logic [3:0]              finish_slot,
  output logic [5:0]              finish_last_bit,

  output logic [SLOTS-1:0][119:0] correlation,
  output logic [SLOTS-1:0][23:0]  stamp
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  localparam logic [2:0] MODE_IDLE    = 3'd0;
  localparam logic [2:0] MODE_ACQUIRE = 3'd1;
  localparam logic [2:0] MODE_REPLAY  = 3'd2;
  localparam logic [2:0] MODE_LIVE    = 3'd3;
  localparam logic [2:0] MODE_DRAIN   = 3'd4;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // The correlation of antenna a holds I in bits 30a+14:30a and Q in bits
  // 30a+29:30a+15. The count is the ACQUIRE sample, then the preamble sample
  // of the replay, then the sample within the bit.
  logic [2:0] mode      [SLOTS];
  logic       skipping  [SLOTS];
  logic [6:0] count     [SLOTS];
  logic [5:0] bit_count [SLOTS];
  logic [3:0] shift     [SLOTS];

  // ---------------------------------------------------------------------------
  // Read the sample's slot
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS-1:0] index;
  logic                  slot_ok;
  logic [2:0]            mode_now;
  logic                  skipping_now;
  logic [6:0]            count_now;
  logic [5:0]            bit_count_now;
  logic [3:0]            shift_now;
  logic [119:0]          correlation_now;
  logic                  pending_now;

  assign index           = in_slot[INDEX_BITS-1:0];
  assign slot_ok         = in_valid && (int'(in_slot) < SLOTS);
  assign mode_now        = mode[index];
  assign skipping_now    = skipping[index];
  assign count_now       = count[index];
  assign bit_count_now   = bit_count[index];
  assign shift_now       = shift[index];
  assign correlation_now = correlation[index];

  // The record builder flags a finished slot two cycles after its last bit,
  // and a slot that ends on its replay's last sample is idle one cycle
  // before that. Its own finish holds the slot for that cycle.
  assign pending_now = record_pending[index] || (finish_valid && (finish_slot == in_slot));

  // ---------------------------------------------------------------------------
  // Sample class
  // ---------------------------------------------------------------------------

  logic live;
  logic replay;
  logic start;
  logic acquire;
  logic acquire_end;
  logic step;
  logic skip;
  logic skip_end;
  logic decode;

  assign live        = slot_ok && !in_replayed;
  assign replay      = slot_ok && in_replayed;
  assign start       = live && (mode_now == MODE_IDLE) && in_detect && det_en && !pending_now;
  assign acquire     = live && (mode_now == MODE_ACQUIRE);
  assign acquire_end = acquire && (count_now[3:0] == 4'd15);
  assign step        = (replay && (mode_now == MODE_REPLAY)) || (live && (mode_now == MODE_LIVE));
  assign skip        = step && skipping_now;
  assign skip_end    = skip && (count_now[3:0] == 4'd15);
  assign decode      = step && !skipping_now;

  // ---------------------------------------------------------------------------
  // Bit timing
  // ---------------------------------------------------------------------------

  // A half bit lasts M R = 2^(miller + chip) samples.
  logic [2:0] exponent;
  logic [6:0] half_mask;
  logic       clear;
  logic       half_end;
  logic       bit_end;
  logic       negate;
  logic       finish;

  assign exponent  = {1'b0, miller} + {1'b0, chip};
  assign half_mask = 7'((7'd1 << exponent) - 7'd1);
  assign clear     = (count_now & half_mask) == 7'd0;
  assign half_end  = (count_now == half_mask);
  assign bit_end   = (count_now == {half_mask[5:0], 1'b1});
  assign negate    = (miller != 2'd0) && count_now[{1'b0, chip}];
  assign finish    = decode && bit_end && (bit_count_now == last_bit);

  // ---------------------------------------------------------------------------
  // Next state of the slot
  // ---------------------------------------------------------------------------

  logic [2:0] mode_next;
  logic       skipping_next;
  logic [6:0] count_next;
  logic [5:0] bit_count_next;
  logic [3:0] shift_next;

  always_comb begin
    mode_next      = mode_now;
    skipping_next  = skipping_now;
    count_next     = count_now;
    bit_count_next = bit_count_now;
    shift_next     = shift_now;

    if (start) begin
      mode_next  = MODE_ACQUIRE;
      count_next = 7'd1;
    end

    // The slot goes to REPLAY at once, and the decision one cycle later
    // returns it to IDLE when the correlation is too weak.
    if (acquire) begin
      count_next = count_now + 7'd1;
      if (acquire_end) begin
        mode_next     = MODE_REPLAY;
        skipping_next = 1'b1;
        count_next    = 7'd0;
        shift_next    = weight_shift;
      end
    end

    if (skip) begin
      count_next = count_now + 7'd1;
      if (skip_end) begin
        skipping_next  = 1'b0;
        count_next     = 7'd0;
        bit_count_next = 6'd0;
      end
    end

    if (decode) begin
      count_next = bit_end ? 7'd0 : count_now + 7'd1;
      if (bit_end)
        bit_count_next = bit_count_now + 6'd1;
    end

    // Replay end and reply end
    if (replay && in_last && (mode_now == MODE_REPLAY))
      mode_next = finish ? MODE_IDLE : MODE_LIVE;
    else if (replay && in_last && (mode_now == MODE_DRAIN))
      mode_next = MODE_IDLE;
    else if (finish)
      mode_next = (mode_now == MODE_REPLAY) ? MODE_DRAIN : MODE_IDLE;
  end

  // ---------------------------------------------------------------------------
  // Preamble correlation
  // ---------------------------------------------------------------------------

  logic         chip_sign;
  logic [119:0] correlation_next;
  logic [17:0]  correlation_sum;

  assign chip_sign = start ? preamble[0] : preamble[count_now[3:0]];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      correlation_next[30*a +: 15]      = accumulate(start ? 15'd0 : correlation_now[30*a +: 15],
                                                     in_sample_i[10*a +: 10], chip_sign);
      correlation_next[30*a + 15 +: 15] = accumulate(start ? 15'd0 : correlation_now[30*a + 15 +: 15],
                                                     in_sample_q[10*a +: 10], chip_sign);
    end
  end

  // |x| is formed as (x xor s) + s, with the eight sign bits s added into
  // the same sum, so no separate negation sits in front of the tree.
  always_comb begin
    correlation_sum = '0;
    for (int c = 0; c < 8; c++)
      correlation_sum = correlation_sum
                      + 18'(correlation_next[15*c +: 15] ^ {15{correlation_next[15*c + 14]}})
                      + 18'(correlation_next[15*c + 14]);
  end

  function automatic logic [14:0] accumulate(input logic [14:0] total,
                                             input logic [9:0]  sample,
                                             input logic        positive);
    logic [14:0] extended;
    extended = 15'($signed(sample));
    return positive ? total + extended : total - extended;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot state registers
  // ---------------------------------------------------------------------------

  logic        decide_valid;
  logic [3:0]  decide_slot;
  logic [17:0] decide_sum;
  logic        accept;
  logic        reject;

  assign accept = decide_valid && ({2'b00, decide_sum} > valid_threshold);
  assign reject = decide_valid && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        mode[s]        <= MODE_IDLE;
        skipping[s]    <= 1'b0;
        count[s]       <= '0;
        bit_count[s]   <= '0;
        shift[s]       <= '0;
        correlation[s] <= '0;
        stamp[s]       <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_ok && (index == INDEX_BITS'(s))) begin
          mode[s]      <= mode_next;
          skipping[s]  <= skipping_next;
          count[s]     <= count_next;
          bit_count[s] <= bit_count_next;
          shift[s]     <= shift_next;
        end
        if ((start || acquire) && (index == INDEX_BITS'(s)))
          correlation[s] <= correlation_next;
        if (start && (index == INDEX_BITS'(s)))
          stamp[s] <= in_time;
        if (reject && (decide_slot == 4'(s)))
          mode[s] <= MODE_IDLE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay decision
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_slot  <= '0;
      decide_sum   <= '0;
      pre_req      <= 1'b0;
      pre_slot     <= '0;
    end else begin
      decide_valid <= acquire_end;
      if (acquire_end) begin
        decide_slot <= in_slot;
        decide_sum  <= correlation_sum;
      end
      pre_req <= accept;
      if (accept)
        pre_slot <= decide_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Weights and decode controls
  // ---------------------------------------------------------------------------

  logic [39:0] weight_i;
  logic [39:0] weight_q;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      weight_i[10*a +: 10] = weight(correlation_now[30*a +: 15], shift_now);
      weight_q[10*a +: 10] = weight(correlation_now[30*a + 15 +: 15], shift_now);
    end
  end

  function automatic logic [9:0] weight(input logic [14:0] value, input logic [3:0] amount);
    logic signed [14:0] shifted;
    shifted = $signed(value) >>> amount;
    if (shifted > 15'sd511)
      return 10'h1ff;
    else if (shifted < -15'sd512)
      return 10'h200;
    else
      return shifted[9:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid    <= 1'b0;
      decode_slot     <= '0;
      decode_negate   <= 1'b0;
      decode_clear    <= 1'b0;
      decode_half_end <= 1'b0;
      decode_bit_end  <= 1'b0;
      decode_sample_i <= '0;
      decode_sample_q <= '0;
      decode_weight_i <= '0;
      decode_weight_q <= '0;
      finish_valid    <= 1'b0;
      finish_slot     <= '0;
      finish_last_bit <= '0;
    end else begin
      decode_valid <= decode;
      finish_valid <= finish;
      if (decode) begin
        decode_slot     <= in_slot;
        decode_negate   <= negate;
        decode_clear    <= clear;
        decode_half_end <= half_end;
        decode_bit_end  <= bit_end;
        decode_sample_i <= in_sample_i;
        decode_sample_q <= in_sample_q;
        decode_weight_i <= weight_i;
        decode_weight_q <= weight_q;
      end
      if (finish) begin
        finish_slot     <= in_slot;
        finish_last_bit <= last_bit;
      end
    end
  end

endmodule
