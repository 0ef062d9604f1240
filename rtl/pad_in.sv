// ---------------------------------------------------------------------------
// pad_in.sv : input pad wrapper
// ---------------------------------------------------------------------------

module pad_in
  import bsr_pkg::*;
(
  input  logic pad,
  output logic core
);

  // Pad supplies are joined by the pad ring, not in the netlist.
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
