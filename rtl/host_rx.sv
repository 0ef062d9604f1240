// ---------------------------------------------------------------------------
// host_rx.sv : inbound nibble capture and packet end marking
// ---------------------------------------------------------------------------

module host_rx
  import bsr_pkg::*;
(
  input  logic       host_clk,
  input  logic       rst_n,
  input  logic       rx_valid_pin,
  input  logic [3:0] rx_data_pin,

  output logic       push,
  output logic [4:0] push_entry
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  // The pin registers have no reset, so they already hold the cycle before
  // the release, and a packet that starts in the first cycle after a reset
  // is recognised by its rising valid.
  logic       rx_valid;
  logic       rx_valid_last;
  logic [3:0] rx_data;

  always_ff @(posedge host_clk) begin
    rx_valid      <= rx_valid_pin;
    rx_valid_last <= rx_valid;
    rx_data       <= rx_data_pin;
  end

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------

  // A packet is taken only from its first nibble, so the rest of a packet
  // that a reset cut short is never taken. Each nibble is held one cycle
  // until the next cycle shows whether it was the last one.
  logic       taken;
  logic       held;
  logic [3:0] held_data;

  assign taken = rx_valid && (held || !rx_valid_last);

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= taken;
  end

  always_ff @(posedge host_clk) begin
    if (taken)
      held_data <= rx_data;
  end

  assign push       = held;
  assign push_entry = {!taken, held_data};

endmodule
