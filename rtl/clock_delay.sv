// ---------------------------------------------------------------------------
// clock_delay.sv : delay cell matching a divider flop
// ---------------------------------------------------------------------------

module clock_delay
  import bsr_pkg::*;
(
  input  logic clk,
  output logic clk_out
);

  // Matched to the divider flops' clock-to-output at the clock_mux inputs,
  // within 0.01 ns at every corner on the placed chip. The larger
  // sg13g2_dlygate4sd2_1 ran 0.04 to 0.08 ns long, and the balance made at
  // the mux outputs then skewed the test-mode clocks by as much.
  (* keep *)
  sg13g2_dlygate4sd1_1 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
