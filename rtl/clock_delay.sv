// ---------------------------------------------------------------------------
// clock_delay.sv : delay cell matching a divider flop
// ---------------------------------------------------------------------------

module clock_delay
  import bsr_pkg::*;
(
  input  logic clk,
  output logic clk_out
);

  // Sized to the clock-to-output of sg13g2_dfrbp_1 at the slow corner
  // (about 0.3 ns at the load of one clock_mux input).
  (* keep *)
  sg13g2_dlygate4sd2_1 u_cell (
    .A (clk),
    .X (clk_out)
  );

endmodule
