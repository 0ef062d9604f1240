// ---------------------------------------------------------------------------
// slot_queue.sv : first-in first-out queue of slot numbers
// ---------------------------------------------------------------------------

module slot_queue
  import bsr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       push,
  input  logic [3:0] push_slot,
  input  logic       pop,

  output logic       empty,
  output logic [3:0] head
);

  localparam int INDEX_BITS = $clog2(SLOTS);

  // Every slot is queued at most once, so SLOTS entries never overflow.
  logic [3:0]            entry [SLOTS];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0]   fill;

  assign empty = (fill == '0);
  assign head  = entry[read_index];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++)
        entry[s] <= '0;
    end else if (push) begin
      entry[write_index] <= push_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and fill
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      fill        <= '0;
    end else begin
      if (push)
        write_index <= advance(write_index);
      if (pop)
        read_index <= advance(read_index);
      if (push && !pop)
        fill <= fill + 1'b1;
      else if (pop && !push)
        fill <= fill - 1'b1;
    end
  end

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    if (int'(index) == SLOTS - 1)
      return '0;
    else
      return index + 1'b1;
  endfunction

endmodule
