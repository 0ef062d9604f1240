// ---------------------------------------------------------------------------
// preamble_buffer.sv : last 64 samples of each slot, replay
// ---------------------------------------------------------------------------

module preamble_buffer
  import bsr_pkg::*;
(
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        test_mode,

  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [19:0] write_sample,

  input  logic        request_valid,
  input  logic [3:0]  request_slot,

  output logic        read_valid,
  output logic        read_last,
  output logic [3:0]  read_slot,
  output logic [19:0] read_sample
);

  // Above 10 slots the writes alone would leave too few free macro cycles for
  // the replays to catch up, so a sample that shares its row with the slot's
  // next one waits in a stage register and both are written together.
  localparam bit PAIR_WRITES = SLOTS > 10;

  logic [3:0] access_slot;
  logic [5:0] access_sample;
  logic [1:0] position;
  logic       macro_write;

  // ---------------------------------------------------------------------------
  // Write counts
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][6:0] write_count;
  logic [15:0][6:0]      count_table;
  logic [6:0]            write_slot_count;
  logic [6:0]            request_slot_count;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      write_count <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (write_valid && (write_slot == 4'(slot)))
          write_count[slot] <= write_count[slot] + 7'd1;
    end
  end

  // Widened to 16 entries so that every slot number reads a value
  assign count_table        = (16 * 7)'(write_count);
  assign write_slot_count   = count_table[write_slot];
  assign request_slot_count = count_table[request_slot];

  // ---------------------------------------------------------------------------
  // Paired writes
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][19:0] stage;
  logic [SLOTS-1:0]       staged;
  logic [15:0][19:0]      stage_table;
  logic [15:0]            staged_flags;
  logic [19:0]            staged_sample;
  logic [1:0]             write_position;
  logic                   write_paired;
  logic                   write_staged;

  assign stage_table   = (16 * 20)'(stage);
  assign staged_flags  = 16'(staged);
  assign staged_sample = stage_table[write_slot];
  assign write_position = third_remainder(7'(write_slot) + 7'(write_slot_count[5:0]));
  assign write_paired  = PAIR_WRITES && staged_flags[write_slot];
  assign write_staged  = PAIR_WRITES && !write_paired && (write_position != 2'd2)
                      && (write_slot_count[5:0] != 6'd63);
  assign macro_write   = write_valid && !write_staged;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      stage  <= '0;
      staged <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++)
        if (write_valid && (write_slot == 4'(slot))) begin
          if (write_staged)
            stage[slot] <= write_sample;
          staged[slot] <= write_staged;
        end
    end
  end

  // ---------------------------------------------------------------------------
  // Held slots and replay pointers
  // ---------------------------------------------------------------------------

  // A request holds its slot and sets the slot's replay pointer 16 samples
  // back. The slot stays held until its last replayed sample is sent.
  logic [SLOTS-1:0]      held;
  logic [SLOTS-1:0][6:0] pointer;
  logic [15:0]           held_flags;
  logic                  take_request;

  assign held_flags   = 16'(held);
  assign take_request = request_valid && (request_slot < 4'(SLOTS)) && !held_flags[request_slot];

  // ---------------------------------------------------------------------------
  // Replay fetch
  // ---------------------------------------------------------------------------

  // In a cycle without a macro write, the next held slot after the last one
  // fetched that has unread samples gets one fetch: the rest of its row, but
  // nothing past its write count or the end of its region. A sample still in
  // its stage register is taken from there.
  logic [SLOTS-1:0] unread;
  logic             candidate;
  logic [3:0]       fetch_slot;
  logic [3:0]       turn;
  logic [6:0]       fetch_pointer;
  logic [6:0]       fetch_written;
  logic [6:0]       fetch_stored;
  logic             from_stage;
  logic [6:0]       region_left;
  logic [1:0]       length;
  logic             fetch;
  logic             read_row;
  logic [2:0]       fifo_fill;
  logic             fifo_room;
  logic             fetch_pending;
  logic [1:0]       fetch_length;
  logic [1:0]       fetch_position;
  logic             fetch_from_stage;
  logic [3:0]       pending_slot;
  logic [19:0]      pending_stage;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      unread[slot] = held[slot] && (pointer[slot] != write_count[slot]);
  end

  // Rotating priority from the slot after the last one fetched
  always_comb begin
    int slot;
    candidate  = 1'b0;
    fetch_slot = '0;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      slot = int'(turn) + step;
      if (slot >= SLOTS)
        slot = slot - SLOTS;
      if (unread[slot]) begin
        candidate  = 1'b1;
        fetch_slot = 4'(slot);
      end
    end
  end

  always_comb begin
    fetch_pointer = '0;
    fetch_written = '0;
    fetch_stored  = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (fetch_slot == 4'(slot)) begin
        fetch_pointer = pointer[slot];
        fetch_written = write_count[slot] - pointer[slot];
        fetch_stored  = write_count[slot] - pointer[slot] - 7'(staged[slot]);
      end
  end

  assign from_stage  = (fetch_stored == '0);
  assign region_left = 7'd64 - 7'(fetch_pointer[5:0]);

  always_comb begin
    length = 2'd3 - position;
    if (fetch_stored < 7'(length))
      length = fetch_stored[1:0];
    if (region_left < 7'(length))
      length = region_left[1:0];
    if (from_stage)
      length = 2'd1;
  end

  assign fifo_room = (fifo_fill + (fetch_pending ? 3'(fetch_length) : 3'd0)) <= 3'd3;
  assign fetch     = candidate && !macro_write && fifo_room;
  assign read_row  = fetch && !from_stage;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      turn             <= '0;
      fetch_pending    <= 1'b0;
      fetch_length     <= '0;
      fetch_position   <= '0;
      fetch_from_stage <= 1'b0;
      pending_slot     <= '0;
      pending_stage    <= '0;
    end else begin
      fetch_pending <= fetch;
      if (fetch) begin
        turn             <= (fetch_slot == 4'(SLOTS - 1)) ? '0 : fetch_slot + 4'd1;
        fetch_length     <= length;
        fetch_position   <= position;
        fetch_from_stage <= from_stage;
        pending_slot     <= fetch_slot;
        pending_stage    <= stage_table[fetch_slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay send
  // ---------------------------------------------------------------------------

  // A replayed sample is sent in a cycle without a tracker write, or in one
  // that writes a held slot, whose live output the combiner drops for it.
  // A slot's last sample is the one sent when no other sample of the slot is
  // on its way, every written one is fetched, and the slot is not written.
  logic [5:0][23:0] fifo;
  logic [3:0]       send_slot;
  logic             send;
  logic             send_last;
  logic             slot_waiting;
  logic [6:0]       send_written;

  assign send_slot = fifo[0][23:20];
  assign send      = (fifo_fill != '0) && (!write_valid || held_flags[write_slot]);

  always_comb begin
    slot_waiting = fetch_pending && (pending_slot == send_slot);
    for (int entry = 1; entry < 6; entry++)
      if ((3'(entry) < fifo_fill) && (fifo[entry][23:20] == send_slot))
        slot_waiting = 1'b1;
    send_written = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (send_slot == 4'(slot))
        send_written = write_count[slot] - pointer[slot];
  end

  assign send_last = send && !slot_waiting && (send_written == '0)
                  && !(write_valid && (write_slot == send_slot));

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      held    <= '0;
      pointer <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (take_request && (request_slot == 4'(slot))) begin
          held[slot]    <= 1'b1;
          pointer[slot] <= request_slot_count - 7'd16;
        end else if (send_last && (send_slot == 4'(slot))) begin
          held[slot] <= 1'b0;
        end
        if (fetch && (fetch_slot == 4'(slot)))
          pointer[slot] <= pointer[slot] + 7'(length);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row address and bit mask
  // ---------------------------------------------------------------------------

  // Sample k of slot s has the global index 64 s + k, which is 3 (21 s) plus
  // s + k, so only the small sum s + k is divided by 3. A paired write goes to
  // the row of the new sample, which also holds the staged one.
  logic [6:0]  partial_index;
  logic [7:0]  slot_row;
  logic [7:0]  row;
  logic [31:0] mask_new_a;
  logic [31:0] mask_new_b;
  logic [31:0] mask_a;
  logic [31:0] mask_b;

  assign access_slot   = macro_write ? write_slot : fetch_slot;
  assign access_sample = macro_write ? write_slot_count[5:0] : fetch_pointer[5:0];
  assign partial_index = 7'(access_slot) + 7'(access_sample);
  assign slot_row      = access_slot * 5'd21;
  assign row           = slot_row + 8'(third(partial_index));
  assign position      = third_remainder(partial_index);

  always_comb begin
    case (position)
      2'd0    : mask_new_a = 32'h000f_ffff;
      2'd1    : mask_new_a = 32'hfff0_0000;
      default : mask_new_a = 32'h0000_0000;
    endcase
    case (position)
      2'd0    : mask_new_b = 32'h0000_0000;
      2'd1    : mask_new_b = 32'h0000_00ff;
      default : mask_new_b = 32'h0fff_ff00;
    endcase
    mask_a = mask_new_a;
    mask_b = mask_new_b;
    if (write_paired && (position == 2'd1))
      mask_a = mask_a | 32'h000f_ffff;
    if (write_paired && (position == 2'd2)) begin
      mask_a = mask_a | 32'hfff0_0000;
      mask_b = mask_b | 32'h0000_00ff;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Every row position gets the new sample, or the staged one where it is
  // paired there, and the mask picks the positions written.
  logic [19:0] first_sample;
  logic [19:0] second_sample;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;
  logic        write_a;
  logic        write_b;

  assign first_sample  = (write_paired && (position == 2'd1)) ? staged_sample : write_sample;
  assign second_sample = (write_paired && (position == 2'd2)) ? staged_sample : write_sample;
  assign data_a        = {second_sample[11:0], first_sample};
  assign data_b        = {4'd0, write_sample, second_sample[19:12]};
  assign write_a       = macro_write && (mask_a != '0);
  assign write_b       = macro_write && (mask_b != '0);

  sram_256x32 u_bank_a (
    .clk        (clk_div2),
    .test_mode  (test_mode),
    .read       (read_row),
    .write      (write_a),
    .address    (row),
    .write_data (data_a),
    .write_mask (mask_a),
    .read_data  (read_data_a)
  );

  sram_256x32 u_bank_b (
    .clk        (clk_div2),
    .test_mode  (test_mode),
    .read       (read_row),
    .write      (write_b),
    .address    (row),
    .write_data (data_b),
    .write_mask (mask_b),
    .read_data  (read_data_b)
  );

  // ---------------------------------------------------------------------------
  // Replay FIFO
  // ---------------------------------------------------------------------------

  // Six samples with their slot, the head at entry 0. A fetch's samples enter
  // the cycle after it, from the row on the macro outputs or the stage copy.
  logic [2:0][19:0] fetched;
  logic [2:0]       fifo_base;

  always_comb begin
    if (fetch_from_stage) begin
      fetched = {3{pending_stage}};
    end else begin
      fetched[0] = read_data_a[19:0];
      fetched[1] = {read_data_b[7:0], read_data_a[31:20]};
      fetched[2] = read_data_b[27:8];
    end
  end

  assign fifo_base = fifo_fill - 3'(send);

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      fifo      <= '0;
      fifo_fill <= '0;
    end else begin
      if (send)
        fifo <= {24'd0, fifo[5:1]};
      for (int entry = 0; entry < 6; entry++)
        for (int k = 0; k < 3; k++)
          if (fetch_pending && (k < int'(fetch_length)) && (entry == int'(fifo_base) + k))
            fifo[entry] <= {pending_slot, fetched[(int'(fetch_position) + k) % 3]};
      fifo_fill <= fifo_base + (fetch_pending ? 3'(fetch_length) : 3'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_valid  <= 1'b0;
      read_last   <= 1'b0;
      read_slot   <= '0;
      read_sample <= '0;
    end else begin
      read_valid <= send;
      read_last  <= send_last;
      if (send) begin
        read_slot   <= send_slot;
        read_sample <= fifo[0][19:0];
      end
    end
  end

endmodule
