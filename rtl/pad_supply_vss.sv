// ---------------------------------------------------------------------------
// pad_supply_vss.sv : core ground pad
// ---------------------------------------------------------------------------

module pad_supply_vss
  import bsr_pkg::*;
();

  (* keep *)
  sg13g2_IOPadVss u_cell ();

endmodule
