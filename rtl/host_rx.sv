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

  // rx_valid resets high, so only a low pin can arm the receiver.
  logic       rx_valid;
  logic [3:0] rx_data;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n)
      rx_valid <= 1'b1;
    else
      rx_valid <= rx_valid_pin;
  end

  always_ff @(posedge host_clk) begin
    rx_data <= rx_data_pin;
  end

  // ---------------------------------------------------------------------------
  // Packet framing
  // ---------------------------------------------------------------------------

  // After a reset the receiver waits for an idle cycle, so the rest of a
  // packet that the reset cut short is never taken. Each nibble is held one
  // cycle until the next cycle shows whether it was the last one.
  logic       armed;
  logic       taken;
  logic       held;
  logic [3:0] held_data;

  assign taken = armed && rx_valid;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      held  <= 1'b0;
    end else begin
      armed <= armed || !rx_valid;
      held  <= taken;
    end
  end

  always_ff @(posedge host_clk) begin
    if (taken)
      held_data <= rx_data;
  end

  assign push       = held;
  assign push_entry = {!taken, held_data};

endmodule
