// ---------------------------------------------------------------------------
// record_queue.sv : four-record queue of tag records
// ---------------------------------------------------------------------------

module record_queue
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [4:0]  push_nibbles,
  input  logic [3:0]  push_slot,
  input  logic [23:0] push_time,
  input  logic [63:0] push_bits,
  input  logic [31:0] push_phase,
  input  logic [63:0] push_mag,
  output logic        ready,
  output logic        queued,

  input  logic        pop,
  output logic        head_valid,
  output logic [4:0]  head_nibbles,
  output logic [3:0]  head_slot,
  output logic [23:0] head_time,
  output logic [63:0] head_bits,
  output logic [31:0] head_phase,
  output logic [63:0] head_mag
);

  localparam int WIDTH = 5 + 4 + 24 + 64 + 32 + 64;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Each record brings the nibble count of the length that decoded it, set
  // when its last bit was decided, so a REPLY_BITS write after that decision
  // changes neither its bits nor its packet's length.
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic             full;
  logic [WIDTH-1:0] entry [4];

  assign full  = count[2];
  assign ready = !full;

  always_ff @(posedge clk) begin
    if (push && !full)
      entry[write_ptr] <= {push_nibbles, push_slot, push_time, push_bits, push_phase, push_mag};
  end

  assign {head_nibbles, head_slot, head_time, head_bits, head_phase, head_mag} = entry[read_ptr];

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic take;

  assign take       = pop && head_valid;
  assign head_valid = (count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
      queued    <= 1'b0;
    end else begin
      queued <= push && !full;
      if (push && !full)
        write_ptr <= write_ptr + 2'd1;
      if (take)
        read_ptr <= read_ptr + 2'd1;
      count <= count + 3'(push && !full) - 3'(take);
    end
  end

endmodule
