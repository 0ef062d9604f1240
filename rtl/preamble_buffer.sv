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
  output logic [19:0] read_sample
);

  logic       replay_active;
  logic [3:0] replay_slot;
  logic [6:0] replay_count;
  logic       replay_read;
  logic       replay_last;

  // ---------------------------------------------------------------------------
  // Write counts
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][6:0] write_count;
  logic [15:0][6:0]      count_table;
  logic [6:0]            write_slot_count;
  logic [6:0]            request_slot_count;
  logic [6:0]            replay_slot_count;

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
  assign replay_slot_count  = count_table[replay_slot];

  // ---------------------------------------------------------------------------
  // Replay queue
  // ---------------------------------------------------------------------------

  // Requests are kept in arrival order with their start count. A slot is busy
  // from its request until its last sample is read, and every slot is in the
  // queue at most once, so SLOTS entries never overflow.
  localparam int POINTER_BITS = $clog2(SLOTS);

  typedef struct packed {
    logic [3:0] slot;
    logic [6:0] start;
  } replay_entry_t;

  replay_entry_t [SLOTS-1:0] queue;
  replay_entry_t [15:0]      queue_table;
  replay_entry_t             queue_front;
  logic [POINTER_BITS-1:0]   queue_head;
  logic [POINTER_BITS-1:0]   queue_tail;
  logic [POINTER_BITS:0]     queue_fill;
  logic [SLOTS-1:0]          slot_busy;
  logic [15:0]               busy_flags;
  logic                      push;
  logic                      pop;


  assign busy_flags  = 16'(slot_busy);
  assign queue_table = (16 * $bits(replay_entry_t))'(queue);
  assign queue_front = queue_table[queue_head];
  assign push       = request_valid && (request_slot < 4'(SLOTS)) && !busy_flags[request_slot];
  assign pop  = !replay_active && (queue_fill != '0);

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      queue      <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
    end else begin
      if (push) begin
        queue[queue_tail].slot  <= request_slot;
        queue[queue_tail].start <= request_slot_count - 7'd16;
        queue_tail              <= (queue_tail == POINTER_BITS'(SLOTS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (pop)
        queue_head <= (queue_head == POINTER_BITS'(SLOTS - 1)) ? '0 : queue_head + 1'b1;
      queue_fill <= queue_fill + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Replay reader
  // ---------------------------------------------------------------------------

  // A read takes the macros only in a cycle without a write. The sample read
  // when the next count equals the write count of the slot is the last one.
  assign replay_read = replay_active && !write_valid;
  assign replay_last = (replay_count + 7'd1) == replay_slot_count;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      replay_active <= 1'b0;
      replay_slot   <= '0;
      replay_count  <= '0;
      slot_busy     <= '0;
    end else begin
      if (pop) begin
        replay_active <= 1'b1;
        replay_slot   <= queue_front.slot;
        replay_count  <= queue_front.start;
      end else if (replay_read) begin
        replay_count <= replay_count + 7'd1;
        if (replay_last)
          replay_active <= 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push && (request_slot == 4'(slot)))
          slot_busy[slot] <= 1'b1;
        else if (replay_read && replay_last && (replay_slot == 4'(slot)))
          slot_busy[slot] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row address and bit mask
  // ---------------------------------------------------------------------------

  // Sample k of slot s has the global index 64 s + k, which is 3 (21 s) plus
  // s + k, so only the small sum s + k is divided by 3.
  logic [3:0]  access_slot;
  logic [5:0]  access_sample;
  logic [6:0]  partial_index;
  logic [7:0]  slot_row;
  logic [7:0]  row;
  logic [1:0]  position;
  logic [31:0] mask_a;
  logic [31:0] mask_b;

  assign access_slot   = write_valid ? write_slot : replay_slot;
  assign access_sample = write_valid ? write_slot_count[5:0] : replay_count[5:0];
  assign partial_index = 7'(access_slot) + 7'(access_sample);
  assign slot_row      = access_slot * 5'd21;
  assign row           = slot_row + 8'(third(partial_index));
  assign position      = third_remainder(partial_index);

  always_comb begin
    case (position)
      2'd0    : mask_a = 32'h000f_ffff;
      2'd1    : mask_a = 32'hfff0_0000;
      default : mask_a = 32'h0000_0000;
    endcase
    case (position)
      2'd0    : mask_b = 32'h0000_0000;
      2'd1    : mask_b = 32'h0000_00ff;
      default : mask_b = 32'h0fff_ff00;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Both macros get the sample at every position it can take, and the mask
  // picks the one written.
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  assign data_a = {write_sample[11:0], write_sample};
  assign data_b = {4'd0, write_sample, write_sample[19:12]};

  sram_256x32 u_bank_a (
    .clk        (clk_div2),
    .test_mode  (test_mode),
    .read       (replay_read),
    .write      (write_valid && (position != 2'd2)),
    .address    (row),
    .write_data (data_a),
    .write_mask (mask_a),
    .read_data  (read_data_a)
  );

  sram_256x32 u_bank_b (
    .clk        (clk_div2),
    .test_mode  (test_mode),
    .read       (replay_read),
    .write      (write_valid && (position != 2'd0)),
    .address    (row),
    .write_data (data_b),
    .write_mask (mask_b),
    .read_data  (read_data_b)
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [1:0] read_position;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
      read_position <= '0;
    end else begin
      read_valid    <= replay_read;
      read_last     <= replay_read && replay_last;
      read_position <= position;
    end
  end

  always_comb begin
    case (read_position)
      2'd0    : read_sample = read_data_a[19:0];
      2'd1    : read_sample = {read_data_b[7:0], read_data_a[31:20]};
      default : read_sample = read_data_b[27:8];
    endcase
  end

endmodule
