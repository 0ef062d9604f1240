// ---------------------------------------------------------------------------
// pad_out.sv : output pad wrapper, 30 mA drive
// ---------------------------------------------------------------------------

module pad_out
  import bsr_pkg::*;
(
  input  logic core,
  output logic pad
);

  // Pad supplies are joined by the pad ring, not in the netlist.
  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
