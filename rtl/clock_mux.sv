// ---------------------------------------------------------------------------
// clock_mux.sv : scan bypass clock select wrapper
// ---------------------------------------------------------------------------

module clock_mux
  import bsr_pkg::*;
(
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // The select changes only while every reset is asserted.
  (* keep *)
  sg13g2_mux2_2 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
