// ---------------------------------------------------------------------------
// record_build.sv : tag record assembly with the shared phase CORDIC
// ---------------------------------------------------------------------------

module record_build
  import bsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    finish_valid,
  input  logic [3:0]              finish_slot,
  input  logic [5:0]              finish_last_bit,
  input  logic [SLOTS-1:0][119:0] correlation,
  input  logic [SLOTS-1:0][23:0]  stamp,
  input  logic [SLOTS-1:0][63:0]  bits,

  output logic [SLOTS-1:0]        record_pending,

  output logic                    rec_valid,
  input  logic                    rec_ready,
  output logic [3:0]              rec_slot,
  output logic [4:0]              rec_nibbles,
  output logic [23:0]             rec_time,
  output logic [63:0]             rec_bits,
  output logic [31:0]             rec_phase,
  output logic [63:0]             rec_mag
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  // ---------------------------------------------------------------------------
  // Finished slots in order
  // ---------------------------------------------------------------------------

  logic       empty;
  logic [3:0] head;
  logic       record_done;

  slot_queue u_record_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (finish_valid),
    .push_slot (finish_slot),
    .pop       (record_done),
    .empty     (empty),
    .head      (head)
  );

  // A finished record waits in the record registers until the queue takes
  // it, and its slot starts no new detection until then.
  logic handover;

  assign handover = rec_valid && rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (finish_valid && (finish_slot == 4'(s)))
          record_pending[s] <= 1'b1;
        else if (handover && (rec_slot == 4'(s)))
          record_pending[s] <= 1'b0;
      end
    end
  end

  // Each slot keeps the last bit of its own reply from the decision on,
  // because REPLY_BITS may be written while the record still waits here.
  logic [SLOTS-1:0][5:0] slot_last_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_last_bit <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (finish_valid && (finish_slot == 4'(s)))
          slot_last_bit[s] <= finish_last_bit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head slot
  // ---------------------------------------------------------------------------

  // The head slot is registered first, as a number and as a one-hot select,
  // and its correlation one cycle later. Neither the queue pointer nor the
  // slot multiplexer then lies on the path into the magnitude sum. The slot's
  // values hold still until its record is handed over, because the slot
  // starts no detection meanwhile.
  logic                  chosen;
  logic                  loaded;
  logic [3:0]            slot;
  logic [SLOTS-1:0]      slot_select;
  logic [INDEX_BITS-1:0] index;
  logic [119:0]          selected;
  logic [119:0]          slot_correlation;

  assign index = slot[INDEX_BITS-1:0];

  always_comb begin
    selected = '0;
    for (int s = 0; s < SLOTS; s++)
      selected |= correlation[s] & {120{slot_select[s]}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen      <= 1'b0;
      loaded      <= 1'b0;
      slot        <= '0;
      slot_select <= '0;
    end else begin
      if (record_done) begin
        chosen <= 1'b0;
        loaded <= 1'b0;
      end else if (!chosen) begin
        chosen <= !empty;
      end else begin
        loaded <= 1'b1;
      end
      if (!chosen) begin
        slot <= head;
        for (int s = 0; s < SLOTS; s++)
          slot_select[s] <= (head == 4'(s));
      end
    end
  end

  // Loaded on every cycle with no enable. The selected slot and its values
  // stay still from the cycle after the choice until the record is done, so
  // the register holds them unchanged, and no enable net fans out to its 120
  // flops (placement buffered that net into a chain 2.5 ns too slow).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_correlation <= '0;
    else
      slot_correlation <= selected;
  end

  // ---------------------------------------------------------------------------
  // Antenna sequence
  // ---------------------------------------------------------------------------

  logic        busy;
  logic [1:0]  antenna;
  logic        cordic_done;
  logic [7:0]  cordic_phase_out;
  logic        start;
  logic [1:0]  start_antenna;
  logic [29:0] vector;
  logic [63:0] magnitude;

  assign record_done   = cordic_done && (antenna == 2'd3);
  assign start         = busy ? (cordic_done && !record_done) : (loaded && (!rec_valid || rec_ready));
  assign start_antenna = busy ? antenna + 2'd1 : 2'd0;
  assign vector        = slot_correlation[30*start_antenna +: 30];

  // Each antenna has its own magnitude sum on the loaded correlation, so the
  // antenna multiplexer stays off the path into the record.
  always_comb begin
    for (int a = 0; a < 4; a++)
      magnitude[16*a +: 16] = 16'(absolute(slot_correlation[30*a +: 15]))
                            + 16'(absolute(slot_correlation[30*a + 15 +: 15]));
  end

  function automatic logic [14:0] absolute(input logic [14:0] value);
    return (value ^ {15{value[14]}}) + 15'(value[14]);
  endfunction

  cordic_phase u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .in_i  (vector[14:0]),
    .in_q  (vector[29:15]),
    .done  (cordic_done),
    .phase (cordic_phase_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      antenna <= '0;
    end else begin
      if (start) begin
        busy    <= 1'b1;
        antenna <= start_antenna;
      end else if (record_done) begin
        busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_slot    <= '0;
      rec_nibbles <= '0;
      rec_time    <= '0;
      rec_bits    <= '0;
      rec_phase   <= '0;
      rec_mag     <= '0;
    end else begin
      if (record_done)
        rec_valid <= 1'b1;
      else if (rec_ready)
        rec_valid <= 1'b0;
      // Fixed slices with an antenna compare, because a slice at a variable
      // offset becomes a shifted read past the ends of the field in a
      // flattened netlist, which some simulators return as zero.
      for (int a = 0; a < 4; a++) begin
        if (start && (start_antenna == 2'(a)))
          rec_mag[16*a +: 16] <= magnitude[16*a +: 16];
        if (cordic_done && (antenna == 2'(a)))
          rec_phase[8*a +: 8] <= cordic_phase_out;
      end
      if (record_done) begin
        rec_slot    <= slot;
        rec_nibbles <= 5'(slot_last_bit[index][5:2]) + 5'd1;
        rec_time    <= stamp[index];
        rec_bits    <= bits[index] << (6'd63 - slot_last_bit[index]);
      end
    end
  end

endmodule
