// ---------------------------------------------------------------------------
// reset_mux.sv : test mode reset bypass select wrapper
// ---------------------------------------------------------------------------

module reset_mux
  import bsr_pkg::*;
(
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_n
);

  // One kit mux, kept whole, so that holding test_mode low removes the pad
  // path from timing. A mux built from gates would keep a redundant term that
  // joins both inputs and leave the pad timed to every reset pin.
  (* keep *)
  sg13g2_mux2_2 u_cell (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
