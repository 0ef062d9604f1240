// ---------------------------------------------------------------------------
// pad_in.sv : input pad wrapper
// ---------------------------------------------------------------------------

module pad_in
  import bsr_pkg::*;
(
  input  logic pad,
  output logic core
);

  // Pad supplies are joined by the pad ring, not in the netlist. The cell is
  // kept, since a pad whose input nothing reads yet (spare scan inputs) would
  // otherwise be removed from the ring.
  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad),
    .p2c (core)
  );

endmodule
